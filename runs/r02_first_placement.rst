.. ----------------------------------------------------------------------------
.. r02_first_placement.rst  First placement on the planned floorplan
.. ----------------------------------------------------------------------------

====================================
r02: first placement, ideal clocks
====================================

The netlist of r01 was placed on a 112.86 x 225.72 um die (core 110.70 x
223.56 um) with the planned strips, SRAM column and pins, scan flops swapped in
and stitched into 16 chains, and the loop's threshold plan applied. No timing
repair ran after placement.

The figures below are from the placement reports at SS with ideal clocks.

=========================  ===========
figure                     value
=========================  ===========
setup WNS                  -155.0 ps
setup TNS                  -44.3 ns
failing endpoints          764
hold WNS                   -11.1 ps
utilization                53.7%
loop paths (0, 4 to 5, 7)  +44 to +88 ps
=========================  ===========

The worst paths were not in the wakeup and select loop:

- ``u_control.u_counters.count[2][1]`` to ``count[2][31]``, -155.0 ps. The 32
  bit event counters add up to six a cycle through a chain of OR gates.
- ``flush_rob[0]`` to ``u_queue2.pending[17]``, -137.6 ps. The younger-than
  compare of the flush index was mapped as a ripple chain of OA331 and OA332
  cells, 290 ps after the 425 ps input delay and a 150 ps buffer tree.
- ``flush_rob[2]`` to ``u_wakeup.divide_busy``, -128.3 ps. The flush is
  compared with the index of the granted divide, which is selected by the
  grant, so the compare waits for select.

The fix is in the RTL: a log-depth younger-than compare, the divide's flush
test taken from the per-entry kill match, and the counter add split. The
region densities were 38 to 62%, below the 65% that the plan feared for the
entry array, because the outline was sized for 62% after routing.
