.. ----------------------------------------------------------------------------
.. r37_e24_placement.rst  The derivative's first placement and its loop
.. ----------------------------------------------------------------------------

=====================================================
r37: the derivative's first placement and its loop
=====================================================

Run r37 placed run r36's netlist in the first pass's outline (120.96 by
241.92 um, derived in the derivative's floorplan settings) with scan flops,
clock gates, the threshold plan and repair settings of release 1.2, and
timed it at SS with 5% OCV, 25 ps of setup uncertainty and ideal clocks.
Placement and repair took 2 minutes.

.. code-block:: text

   figure                          value
   setup WNS ps                     -0.4
   setup TNS ps                     -0.4
   hold WNS ps                      22.3
   setup violations                    1
   cell area um2                 15175.8

One endpoint fails, in the flush input class: ``flush_rob[5]`` to
``u_south.train_valid[7]``, -0.4 ps. No other class fails. The loop is not
among the failing paths.

**The loop at 24 entries.** The worst ready-to-ready path of the report's
sample runs from ``u_queue4.fast_ready[8]`` to ``u_queue5.fast_ready[18]``.
The plan put the loop at about 750 ps of logic, with about 47 ps of clock
terms and 14 ps of setup, so about 35 ps to spare. The table gives the path
by step.

==============================================  ======================  ==========
Step                                            Cells                   At (ps)
==============================================  ======================  ==========
clock to output of ``fast_ready``               SDFHx2, SLVT            72.9
age-matrix select (fanout 19)                   OR3, OR2x6, INV         155.4
grant                                           AO222, OR4, OR3         299.9
tag multiplexer                                 OA222, AND4, AND3x4     387.6
fast bus, 33 loads on its last buffer           two INVx5, BUFx5        496.0
tag compare                                     XOR2                    562.3
compare reduction                               two AO221, OR5          706.4
ready update                                    AND4, NAND2, AO21       759.3
library setup                                                           +28.0
uncertainty                                                             +25.0
slack                                                                   +34.6
==============================================  ======================  ==========

The measured slack is within 0.4 ps of the estimate. The first pass went on
to the clock tree and routing with these settings, and no RTL change for
timing was needed.
