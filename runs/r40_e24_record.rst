.. ----------------------------------------------------------------------------
.. r40_e24_record.rst  Record run of the 24-entry derivative
.. ----------------------------------------------------------------------------

==============================================================
r40: record run of the 24-entry derivative
==============================================================

Run r40 is ``make e24-signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10``
in a clean clone of commit d847bbe with a new build folder, six threads for
the layout. The clone built release 1.0's floorplan and the derivative's
layout to GDS from its committed files. Its final DEF equals runs r38 and
r39 (MD5 025e7894db0cdaaa4727bba44fcfa95f), so the layout that it judged
is the one whose whole sign-off passed in run r38. Both equivalence legs
ended EQUIVALENT at 24 entries.

A first start of the run stood in a folder without the locked copy beside
it, so its lock check read N/A. It was stopped ten minutes into the
sign-off, and the clone was moved next to the lock. The layout stages were
then up to date, and the sign-off ran again in full (about 118 minutes).
The two timing audits, one for each mode and each on one thread, took the last 75
minutes of it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 157 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  structure    7 of 7 items passed, 197 s
   PASS  crossings    14 of 14 items passed, 415 s
   PASS  macros       7 of 7 items passed, 531 s
   PASS  equiv        6 of 6 items passed, 595 s
   PASS  lvs          7 of 7 items passed, 906 s
   PASS  electrical   13 of 13 items passed, 1297 s
   PASS  slack        36 of 36 items passed, 1312 s
   PASS  bench        16 of 16 items passed, 1476 s
   PASS  coverage     3 of 3 items passed, 1487 s
   PASS  rtl          7 of 7 items passed, 1912 s
   PASS  drc          3 of 3 items passed, 2749 s
   PASS  gatesim      24 of 24 items passed, 2767 s
   PASS  mutants      2 of 2 items passed, 3018 s
   PASS  power        4 of 4 items passed, 3120 s
   PASS  ir           2 of 2 items passed, 3379 s
   PASS  clocks       16 of 16 items passed, 7092 s
   PASS  sdc          21 of 21 items passed, 7096 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row phlox_iq_e24:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL phlox_iq_e24 (not signed off): 28 passed; failed: record;
                not applicable: frozen, antenna, rebuilt, levels, faults

The run wrote the derivative's 17 rows of ``runs/signoff.csv``. Its verdict
is SIGNOFF FAIL, and the one failure is the pending row itself: the
sign-off fails a pending row under which nothing fails, and the record item
had stood in ``signoff/pending`` since run r38. The row should have been
removed before the record run, not after it. It was removed with the rows'
commit (6f5f166), and the release run (run r41) judges the record against
these rows. The record run was not repeated with the row removed, since a
whole sign-off takes two hours and its 28 other checks passed on a layout
equal to run r38's. So no record run of the derivative ended SIGNOFF PASS.

The goals check read the outline's goal back: ``die_area_um2`` 29,262.6
um2 against 29,262.0 to 29,264.5, beside the throughput and the SRAM power.
The figures equal run r38's.

================================  ================  ==========================
Figure                            Target            Run r40
================================  ================  ==========================
setup, functional mode, SS        slack at least 0  +35.5 ps (0.035544 ns)
hold, FF                          slack at least 0  +11.1 ps (0.011126 ns)
power-virus power                 n/a               150.5 mW
16 SRAMs                          at least 19.2 mW  92.0 mW
static drop                       at most 2.4%      1.61% VDD, 2.20% VSS
die area                          29,262.0 to       29,262.6 um2
                                  29,264.5 um2
cell area                         n/a               15,894.3 um2
wire                              n/a               962,226 um
mutants                           26 of 30, 14 of   29 of 30, 19 of 20
                                  20
================================  ================  ==========================

The survivors are mutant 13 (``u_wakeup.divide_tag[3]`` inverted) and
mutant 94 (``u_queue3.u_payload_hi.rd_en`` stuck at 1), as in run r38. The
target then wrote the views, both port timing tables and every project
check, which passed: floorplan and scan, the clock window (353.2 to 374.5
ps, skew 21.4 ps), SLVT share 16.05%, utilization 62.0%, the shift through
all 16 chains, both four-state runs, BIST of all 16 SRAMs with and without
the fault, the workload, the entry check, the bump model check and both
hand-off SDCs. The hand-off LEF check of commit 81279fc, run by hand on
these views, passed against the routed DEF and release 1.0's pin order and
failed with ``-break defpin`` and ``-break order``, as it must.
