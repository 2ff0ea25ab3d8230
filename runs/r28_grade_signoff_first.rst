.. ----------------------------------------------------------------------------
.. r28_grade_signoff_first.rst  First whole sign-off of the 1.25 GHz grade
.. ----------------------------------------------------------------------------

====================================================
r28: first whole sign-off of the 1.25 GHz grade
====================================================

Run r28 is ``signoff run signoff/phlox_iq_1g25.toml -j 4 --record`` in the
working tree, on run r27's layout (commit 7e064b3's flow, final DEF and GDS
from ``make grade-final``). It was stopped after 106 minutes, once its one
failure was known and mended, so that the mended layout's own run could
start; the checks that had not ended (DRC, the SDC audits, clocks, IR drop,
gate-level runs, mutants, goals and the record) were not judged, and no
figure was recorded. The verdict lines that it printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 40 of 38953 compare points rest on 20000
                 random cycles (u_queue0.credit_count[0], ... and 37 more)
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed

Setup and hold passed in both modes at SS and FF (``slack``), and the
locked bench passed every run at 800 ps (``bench``).

The failure's cause: the placement stage puts a buffer on each scan port
after the chains are stitched, and release 1.0's setup repair keeps them.
At high effort the repair of the same stage took all 16 ``scan_in``
buffers out (it removed 3,542 buffers in all). Hold repair in the shift
round later put a buffer behind 15 of the 16 ports, but ``scan_in[0]``
stayed wired straight to the scan input of its first flop, which the
sign-off's rule of a buffer at every switching port fails. Commit ca9b71f
lets a grade hold those buffers, and the grade's settings hold them (run
r29).

The ``rtl`` check passed with a note: 40 of its 38,953 compare points,
the credit counters of the queues, were judged by 20,000 random cycles
rather than proved. Those are the cones that high-effort repair rebuilt
most. The project's own equivalence (``make grade-equiv``) proved them.
