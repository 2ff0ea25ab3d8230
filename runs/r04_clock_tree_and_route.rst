.. ----------------------------------------------------------------------------
.. r04_clock_tree_and_route.rst  First clock tree, routing and GDS
.. ----------------------------------------------------------------------------

=============================================
r04: first clock tree, routing, ECO and GDS
=============================================

The placement of r03 was taken through the clock tree, global and detailed
routing, one ECO repair round and the GDS merge (flow of commit 177468e).

Clock. The clock enters at the southwest corner and runs on four LVT trunk
buffers on M5 to M7 to a root at the core centre, and the tree is balanced
from there with a skew bound of 40 ps. The SRAM clock pins were taken off the
clock net before the tree was built and each was given a buffer fed from the
nearest leaf net of the register tree. An earlier trial with the stock tree
had a skew of 265 ps and latencies of 159 to 424 ps, the SRAM pins latest.

The figures below are from the flow's clock report at SS and FF.

=====================================  ==================
figure                                 value
=====================================  ==================
clk latency at SS, every sink          322 to 359 ps
clk latency at FF                      193 to 223 ps
pclk sinks, buffers, skew              111, 9, 2 ps
hold buffers added at the tree         3,368
=====================================  ==================

Routing. Global routing left 31 gcell edges over the derated capacity, each
with free tracks, so no real overflow. M3 was the busiest layer (82% of its
capacity in the dispatch column and 88% in the entry array). Detailed routing
first left 2 markers, both on the clk and rst_n pins, which were off the M5
tracks; the pins were snapped to tracks and the next run had none.

The table gives the timing at SS with the flow's own extraction.

=================  ==========  ==========
figure             route       ECO round
=================  ==========  ==========
setup WNS          -74.8 ps    -70.0 ps
setup TNS          -15.6 ns    -15.9 ns
hold WNS           +5.0 ps     +8.0 ps
router DRC         0           0
antenna            0           0
utilization        60%         60%
SLVT share         n/a         25.0%
=================  ==========  ==========

The worst paths are still the flush paths of r03 (``flush_rob`` to
``u_queue7.pending[14]``, -70 ps). The loop paths are at -33 to +11 ps.

About 5,900 hold buffers were added in all (3,368 at the tree, 1,439 at
route, 1,160 in the ECO), most on scan-shift paths into the scan inputs,
because scan_en is left free in the flow. This run was not checked by the
sign-off command.
