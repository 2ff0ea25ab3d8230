.. ----------------------------------------------------------------------------
.. r41_e24_release.rst  Release run of the 24-entry derivative
.. ----------------------------------------------------------------------------

==============================================================
r41: release run of the 24-entry derivative
==============================================================

Run r41 is ``make e24-signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=10``
in a clean clone with a new build folder, six threads for the layout. The
clone was made of commit 922784c and its build made by ``make e24-final``
(release 1.0's floorplan, the derivative's copy and layout to GDS) while
run r40 was in its last hour. After run r40 the clone was fast-forwarded to
commit 6f5f166, which changed only ``runs/signoff.csv`` and
``signoff/pending``, no input of a layout stage. ``git status`` was clean,
and the target found every flow stage up to date; both equivalence legs
were proved again (EQUIVALENT). The final DEF equals runs r38 to r40 (MD5
025e7894db0cdaaa4727bba44fcfa95f).

The whole target took 6,885 s (115 minutes) and ended with exit status 0.
The sign-off took 105 minutes, 43 of them in the two single-threaded timing
audits after every other check had ended.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS phlox_iq_e24: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check held the outline (``die_area_um2`` 29,262.6 um2, items
``die_area_um2/min`` and ``/max``), the throughput and the SRAM power. The
record check compared the figures with run r40's rows and found them within
their bounds, 19 of 19. The figures equal run r40's: setup +35.5 ps at SS,
hold +11.1 ps at FF, 150.5 mW, cell area 15,894 um2, 962,226 um of wire.
The rtl check again rests 40 of 45,421 compare points, the credit counters,
on random cycles, and mutants 13 and 94 survive as in runs r38 and r40.

The target then wrote the views and both port timing tables. The LEF,
Liberty models, netlist, SDCs and scan order equal run r40's file for file,
and the tables are the same. The project's checks that followed all passed:

.. code-block:: text

   floorplan check: PASS scan chains: 16 chains of 886 to 887 flops, 0 faults
   clk: insertion 374.5 ps (limit 380), skew 21.4 ps (limit 60), window 320 to 380 ps
   clock window: PASS
   SLVT share 16.05% (limit 32%)            slvt share: PASS
   utilization: 62.0% against 62% within 2 points   PASS
   scan shift: PASS, 16 chains
   xprop rtl: PASS      xprop netlist: PASS
   netlist bench: PASS (final netlist, BIST of all 16 SRAMs with and without the fault, workload)
   entry check: PASS
   bump model: PASS, e24/bumps.toml equals the model of build/e24/flow/final/phlox_iq.def
   handoff lef: against phlox_iq.def: 2078 layout pins, 2078 pins, 0 differ, 0 differences, supply pins VDD VSS left out
   handoff lef: order against phlox_iq.def: 2078 reference pins, 2078 pins, 0 differ, 0 differences
   handoff sdc: PASS

Two clean CI runs of commit 6f5f166 beside this run's busiest hour passed
in 1,832 s and 1,875 s, over CI's aim of 30 minutes. A third, beside its
last hour, passed in 1,228 s.
