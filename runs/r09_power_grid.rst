.. ----------------------------------------------------------------------------
.. r09_power_grid.rst  Power grid rebuilt from the IR budget
.. ----------------------------------------------------------------------------

================================================
r09: power grid rebuilt from the IR drop budget
================================================

Run r09 is the flow of commit 1580ee8 with a new power grid and the bump
array centred on the die, and a whole sign-off run on its layout. The RTL,
constraints, placement and clock tree scripts are those of r08.

Diagnosis
=========

The sign-off's static drop of r07 was 8.76% (61.3 mV) on VDD and 9.44% on
VSS, against 2.4%. The grid of r07's layout was solved again with the
sign-off's instance powers of r07, its layer resistances and its bump feed
points, which gave the same worst drop (61.3 mV). Solving it again with the
layers above a given level made ideal, top down, split that drop at the
worst point, the VDD pins of ``u_queue3.u_payload_hi``.

=====================================================  ========
Layers made ideal                                      VDD mV
=====================================================  ========
none                                                   61.3
M8, M9 and V8                                          18.9
and M5 to M7 with V5 to V7                             7.2
and V2 to V4 with M3 and M4                            3.6
=====================================================  ========

The mesh took 42.4 mV, the M5 to M7 straps 11.7 mV, the via stacks
including the SRAM pin vias 3.6 mV and the rails 3.6 mV. Each SRAM had 22
to 44 V4 cuts a rail on its M4 bars.

Fix
===

The mesh straps were widened to the widest the rules allow (M8 2 um every
6 um, M9 4 um every 10 um), each SRAM got M5 pairs every 1.6 um over its
bars (about 200 V4 cuts a rail), extra M7 pairs cover the SRAM column and
the issue channel, and the bump feed points cover the M9 straps under each
pad. Four bump array origins were compared on the new grid, and the array
centred on the die was taken. The specification's power grid section gives
the structure and the budget. The same regrid solve of r07's layout gave
these figures before the routed run.

===================================  ===========  ===========
Grid and bumps                       VDD          VSS
===================================  ===========  ===========
r07 grid, r07 bumps (sign-off)       8.76%        9.44%
r07 grid, centred array              8.01%        8.78%
wide mesh and SRAM M5, centred       2.93%        3.26%
and column M7 pairs (r09 grid)       2.79%        3.06%
r09 grid, SRAMs at 1.2 mW each       1.20%        1.26%
===================================  ===========  ===========

The drop of the new grid splits as follows at its worst VDD point (the
mirrored SRAM of ALU0), with the same method: 12.9 mV in the mesh, 1.9 mV
in the M5 to M7 straps, 1.2 mV in the via stacks and 3.6 mV in the rails,
19.5 mV in all. The last line of the table above counts each SRAM at 1.2 mW,
as the specification does, in place of the 7.55 mW that the sign-off
counts (its Liberty's 6.35 mW and the 1.2 mW added).

Sign-off
========

The whole sign-off run on r09's layout ended SIGNOFF OPEN: 26 checks
passed, and slack, IR drop and the figure record were open.

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.01211 ns, flush_rob[1] to
                 u_queue3.younger[3]$_DFF_P_/D; 21 of 25105 endpoints miss
   PASS  power   4 of 4 items passed
   OPEN  ir      fail drop/VDD: 2.7929 % (at most 2.4), 19.5 mV at
                 u_queue0.u_payload_hi.u_macro (97.734, 76.656)
                 fail drop/VSS: 3.2113 % (at most 2.4), 22.5 mV at
                 sram_clock27276 (103.302, 27)
   figures: power_mw=175.83 setup_slack_ns=-0.01211 hold_slack_ns=0.010962
            clock_latency_ns=0.354 clock_skew_ns=0.0329

The grid took the drop from 8.76% and 9.44% (r07) to 2.79% and 3.21%, and
the timing improved at the same time: the flow's setup after the ECO round
went from -28.5 ps (r08) to -8.5 ps, with 0 router DRC markers. The VSS
worst point is the clock buffer beside an SRAM in the issue channel, where
the east bump column carries two VSS bumps and three VDD bumps.

What was not done: the SRAM write clocks are not gated when a queue writes
nothing. The virus window writes six of the eight queues, so gating would
save 4 x 3.17 mW, 7% of the window's power, which does not close the gap;
the RTL is frozen and was not changed for it. The flow's grid analysis used
to compare the grids and origins is not part of the committed flow.
