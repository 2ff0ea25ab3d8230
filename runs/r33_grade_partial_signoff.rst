.. ----------------------------------------------------------------------------
.. r33_grade_partial_signoff.rst  Partial sign-off of release 1.2's layout
.. ----------------------------------------------------------------------------

===============================================
r33: partial sign-off of release 1.2's layout
===============================================

Run r33 judged run r32's layout, release 1.2's, with two partial runs of
the grade's configuration in the working tree at commit 0bc41ac's flow
(the layout's DEF, GDS and netlists from ``make grade-final``), each with
an ``--out`` of its own:

- ``--only placement,size,structure,grid,macros,lvs,drc,routing,parasitics,electrical,slack,corners,clocks,power,ir,equiv,sdc,constrained,exceptions,crossings``
- ``--only gatesim,rtl``

The function checks (lock, design, bench, coverage, mutants) of the same
design passed in CI at commit 6bcec7e. The first run was stopped before
the session's end, with these checks finished:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed

The first run's checks ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` had not finished when it was stopped after 68 minutes (in
run r30 they took 110), so they were not judged on this layout; on run
r29's layout, from the same constraints, they passed (run r30).

From the sign-off's own reports of this run: setup +26.8 ps at SS and hold
+9.2 ps at FF in the functional mode (+724.5 ps and +11.6 ps in shift), and
a static drop of 1.84% on VDD and 2.19% on VSS in the power-virus window,
against 2.4%. The ``rtl`` check again judged 40 of its 38,953 compare
points, the credit counters, by random cycles rather than by proof; the
project's two equivalence legs proved them (run r32).

No figure was recorded: the grade's rows in ``runs/signoff.csv`` remain run
r30's, of run r29's layout, and ``signoff/pending`` lists the record item.
A whole sign-off of this layout, its ``--record`` and the release run are
the next runs of the grade.
