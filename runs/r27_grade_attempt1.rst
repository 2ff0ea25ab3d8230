.. ----------------------------------------------------------------------------
.. r27_grade_attempt1.rst  The 1.25 GHz grade's first attempt, closed
.. ----------------------------------------------------------------------------

====================================================
r27: the 1.25 GHz grade's first attempt, closed
====================================================

Run r27 is ``make grade-final`` at commit 7e064b3, with the grade's first
settings (``grade_1g25/settings/place.tcl`` and the stage hook in
``tools/``), all from what run r25's paths showed:

- the threshold plan's cone starts at every register class that failed in
  r25 (``fast_ready``, ``slow_ready``, ``late``, ``fast_early``,
  ``younger``, ``credit_count``, ``iss_valid``, the ready table's
  ``recent_valid``, the dispatch flags, ``train_valid``, ``divide_busy``),
  so the fast bus, the ready table's set logic, the flush compare and the
  credit counters rank for SLVT with the loop, at release 1.0's budget of
  22% and cap of 32%;
- setup repair may move a cell to another flavour, in either direction,
  with the share checked against the cap after every repair;
- the layout tool's effort is high in every stage, which adds to setup
  repair and places again around new logic.

Beside it ran the same settings at the tool's normal effort, in a copy of
the build folder: it ended its functional round at +3.9 ps (SLVT 16.0%), so
the high effort is worth about 19 ps here and the stages take about twice
as long (cts 301 s against 139 s).

============================  ===========================  ==========================
Figure                        r25, release 1.0's settings  r27, the grade's settings
============================  ===========================  ==========================
setup after placement         -65.3 ps                     +19.2 ps
setup after the tree          -93.5 ps                     +1.0 ps
setup, last functional round  -25.7 ps, 142 endpoints      +23.1 ps, none
hold, last functional round   +4.3 ps                      +12.1 ps
gap run, SS, failing          105, worst -19.2 ps          none, worst +30.9 ps
SLVT share                    26.4%                        16.9%
clock pins, SS, routed        331 later than 380 ps; mean  332.6 to 363.4 ps, mean
                              369.3, spread 34.7           346.3, spread 30.8
clock buffers                 1,722                        1,558
standard cell area            n/a                          13,653 um2
routed utilization            n/a                          61.8%
router DRC markers, antennas  0, 0                         0, 0
============================  ===========================  ==========================

Setup repair gave back SLVT where slack allowed: the share fell from 27.2%
after the plan to 14.0% after placement and ended at 16.9%. Cell area is
84 um2 (0.6%) over release 1.1's 13,569 um2. The repair rebuilt 15,038
cones of logic after the tree and 1,865 more in later stages; both
equivalence legs then proved the layout equal to release 1.1's patched RTL
(``make grade-equiv``: the synthesized netlist against the RTL, and the
final netlist against the synthesized one, each EQUIVALENT).

The worst path of each class on the routed database, from the gap run
(``gap_r27/class_worst.txt``), against release 1.1's database at 800 ps:

==================================  =================  =================
Class                               release 1.1 (r25)  r27
==================================  =================  =================
loop into ``fast_ready``            -27.0 ps           +41.4 ps
SRAM read address and enable        -24.7 ps           +49.3 ps
ready table ``recent_valid``        -17.7 ps           +51.9 ps
slow update ``slow_ready``          -11.1 ps           +56.6 ps
dispatch flags                      -12.5 ps           +30.9 ps
flush into ``younger``              -7.2 ps            +32.8 ps
whole block, setup                  -27.0 ps           +30.9 ps
==================================  =================  =================

The project's checks on the layout passed: utilization 61.8% (62% within
2 points), SLVT 16.89% (at most 32%), the floorplan and scan check (10 of
10), and the clock window (0 of 11,947 ``clk`` pins outside 320 to 380
ps). Hold repair added 5,420 buffers over all stages. No RTL change was needed, so the grade's RTL is release 1.1's.
