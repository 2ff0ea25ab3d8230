.. ----------------------------------------------------------------------------
.. r30_grade_record.rst  Sign-off of the grade from a clean checkout, recorded
.. ----------------------------------------------------------------------------

==================================================================
r30: the grade's sign-off from a clean checkout, with ``--record``
==================================================================

Run r30 is ``make grade-signoff SIGNOFF_FLAGS=--record`` in a clean clone
of commit 8f0bdf2 with a new build folder. The target built release 1.0's
layout to GDS (its final DEF equal to release 1.0's, MD5 695e262d...), the
grade's copy and layout to GDS (its routed DEF equal to run r29's byte for
byte), proved both equivalence legs, ran the whole sign-off of the grade's
configuration with ``--record``, wrote release 1.0's and the grade's views
and ran the project's checks on the grade's layout. The sign-off took 111
minutes, beside CI for the first 23 and beside other runs of the working
tree.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS phlox_iq_1g25: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

Its figures, now the grade's rows of ``runs/signoff.csv``: setup +35.7 ps
at SS (func), hold +11.2 ps at FF, power in the power-virus window 152.5 mW
(SRAMs 96.9 mW), static drop 1.81% on VDD and 2.19% on VSS, clock latency
336.1 ps and skew 20.3 ps, cell area 13,597 um2, 821,618 um of wire, 80,480
cells after synthesis, 6.0 micro-ops a cycle. Mutants left release 1.1's
two known survivors (the divide tag bit, the SRAM read enable stuck at 1
outside BIST).

The project's checks that followed passed but one: floorplan and scan,
clock window, SLVT share, utilization, the shift through all 16 chains,
both four-state runs, the final-netlist checks and the hand-off SDC checks
passed, and the LEF comparison failed:

.. code-block:: text

   handoff lef: against phlox_iq.lef: 2080 reference pins, 2080 pins, 2007 differ, 2007 differences
   lef: FAIL

The grade's floorplan had placed its pins anew from the grade's netlist, so
run r29's layout keeps release 1.0's outline, pin sides and layers but not
its pin positions and order: it is not a drop-in. The layout that run r30
signed off is therefore not release 1.2's. The flow now gives every pin
release 1.0's shape (commits f01ded1 and 691e357, runs r31 and r32).
