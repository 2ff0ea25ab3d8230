.. ----------------------------------------------------------------------------
.. r35_grade_release.rst  Release run of release 1.2 from a clean checkout
.. ----------------------------------------------------------------------------

==============================================================
r35: release run of release 1.2 from a clean checkout
==============================================================

Run r35 is ``make grade-signoff SIGNOFF_FLAGS=--release`` in a clean clone
with a new build folder. The clone was made of commit 722319c and its
build made by ``make final``, ``make grade-final`` and ``make grade-equiv``
(release 1.0's layout to GDS, the grade's copy and layout to GDS, both
equivalence legs: EQUIVALENT), in 24 minutes beside run r34. After run r34
the clone was fast-forwarded to commit 6595170, which changed only
``runs/signoff.csv`` and ``signoff/pending``, no input of a layout stage;
``git status`` was clean, and the target found every flow stage up to date
(no stage ran again; the equivalence legs were proved again). The grade's
final DEF equals the working tree's of run r32 (MD5 d55b56dc...).

The target then ran the whole sign-off with ``--release`` (121 minutes on
four threads), wrote release 1.0's and the grade's views, the grade's port
timing table, and ran the project's checks on the grade's layout; the
whole target took 137 minutes and ended with exit status 0.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    14 of 14 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS phlox_iq_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 17 figures with run r34's rows and found each
equal (setup +26.765 ps, hold +9.202 ps, 152.62 mW, cell area 13,572 um2,
835,713 um of wire); nothing is open in ``signoff/pending``.

The project's checks on the grade's layout, from the target's log:

.. code-block:: text

   floorplan check: 10 passed, 0 failed (16 chains of 751 to 752 flops,
                    signals M2-M7, clocks M4-M7)
   clk: insertion 355.9 ps (limit 380), skew 32.8 ps (limit 60), window 320 to 380 ps
   clock window: PASS
   SLVT share 16.09% (limit 32%)                slvt share: PASS
   utilization: 61.9% against 62% within 2 points   PASS
   scan shift: PASS, 16 chains
   xprop rtl: PASS      xprop netlist: PASS
   netlist: PASS (final netlist, BIST of all 16 SRAMs, workload)
   handoff lef: against phlox_iq.lef: 2080 reference pins, 2080 pins, 0 differ, 0 differences
   handoff sdc: PASS (both modes)

The views that the run wrote (GDS, LEF, netlist, Liberty and SPEF at SS,
TT and FF, the functional SDC and the scan chain order) equal those of the
working tree's run r32 file for file, by ``scripts/view_hashes.py`` (the GDS
with its header dates set to zero), and the port timing table equals the
one in the integration notes, section 11.

What it decided: release 1.2 is signed off. From a clean checkout the
grade's make target gives SIGNOFF PASS for ``phlox_iq_1g25`` with
``--release``, 29 checks and the record 19 of 19, its views come from that
layout with the LEF equal to release 1.0's, and every project check passes
on it.
