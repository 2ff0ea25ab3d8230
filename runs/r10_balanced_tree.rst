.. ----------------------------------------------------------------------------
.. r10_balanced_tree.rst  SRAM clock pins in the tree, SLVT flush cone
.. ----------------------------------------------------------------------------

==========================================================
r10: SRAM clock pins balanced in the tree, SLVT flush cone
==========================================================

Run r10 is the flow of commit 7899957: the grid of r09, with the clock tree
and flush changes below. It was judged by the flow's own reports and the
project's clock window check, and not by a sign-off run, because the window
check failed.

Diagnosis
=========

In r08 the flush paths missed by 23.1 ps at sign-off. The 425 ps budget of
the flush input counts from the register nearest the mean clock arrival,
taken late, while the younger-than flops capture on the early arrival. The
tree had left those flops among its earliest sinks (``u_queue3.younger[3]``
at 341.6 ps against a mean near 359 ps), so with the 5% derates 61 ps of
the path went to the clock. The SRAM clock buffers, hung beside the nearest
leaf after balancing, put the SRAM pins at the late end of the tree (up to
380.1 ps), and the flush compare was mostly LVT and RVT.

Fix
===

Each SRAM's clock buffer is now placed before the tree, so the tree builder
balances it as one sink, and the skew bound of the tree builder falls from
40 to 20 ps, so that it spends no skew on purpose. The flush fan-out cone up
to the next registers (2,102 cells) is SLVT, which leaves the share at 25.8%.
On r08's grid this took the flush miss from -23.1 to -1.2 ps at sign-off.

Tried and not kept, each a full run from the tree through the ECO round on
r08's grid, against -2.7 ps for the fix above:

=================================================================  =============
Change                                                             Flow setup ps
=================================================================  =============
buffered flush trunk up the spine, one branch a strip, kept        -30.7
the same with double-width wires and port buffers at the pins      -24.0
delay buffers on the leaf nets of the earliest younger flops       +7.4, latest
                                                                   pin 378 ps
=================================================================  =============

Each stage of the designed trunk took 32 to 50 ps, no faster than the
repair's inverter chain, and the delay buffers left 2 ps of the clock window.

Result
======

On the new grid the flow's setup after the ECO round is +5.7 ps with no
failing endpoint, and hold +11.0 ps. The clock window check failed: the
whole tree came out about 22 ps later than on r08's grid.

.. code-block:: text

   clk: insertion 395.5 ps (limit 380), skew 32.9 ps (limit 60)
   1978 of 11931 clk pins outside the window
   clock window: FAIL

The trunk was shortened by one buffer in r11.
