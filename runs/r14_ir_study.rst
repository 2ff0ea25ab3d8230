.. ----------------------------------------------------------------------------
.. r14_ir_study.rst  Static drop at the corrected SRAM count
.. ----------------------------------------------------------------------------

=====================================================
r14: static drop at the corrected SRAM count
=====================================================

With the corrected limits the sign-off counts each SRAM at its Liberty's
power alone (6.50 to 6.55 mW in the power-virus window) and nothing on top.
On r11's layout the window then draws 157.64 mW, and the sign-off's power
and IR checks read:

.. code-block:: text

   PASS  power   power_mw=157.64, macro_power_mw=104.16
   OPEN  ir      fail drop/VDD: 2.4029 % (at most 2.4), 16.8 mV at
                 u_queue0.u_payload_hi.u_macro (97.734, 76.656)
                 fail drop/VSS: 2.6671 % (at most 2.4), 18.7 mV at
                 u_queue5.u_payload_hi.u_macro (97.734, 20.016)

Run r14 is the study that chose the fix. Every case was solved by the grid
analysis (``make ir-analysis``, ``scripts/ir_grid.tcl``), which reproduces
the sign-off's figures to 0.01 mV on r11's layout with the same powers,
resistances and feed points. The router's own drop solver read 22.34 and
25.65 mV on the same inputs and was not used.

Diagnosis
=========

The drop at each rail's worst point, split by making layers ideal top down
(r11's layout and powers):

======================================================  ========  ========
Layers made ideal                                       VDD mV    VSS mV
======================================================  ========  ========
none                                                    16.82     18.67
M8, V8 and M9                                           5.61      5.72
and M5 to M7 with V5 to V7                              4.44      3.84
and V2 to V4 with M3 and M4                             3.54      3.08
======================================================  ========  ========

The mesh carries about 70% of the drop. Both worst points are high-half
SRAMs, at the east face of the column, in a cluster whose nearest bump of
the rail is 37 (VDD) and 42 um (VSS) away while a bump of the other rail
stands 11 to 16 um away. With each SRAM at the specification's 1.2 mW the
same grid reads 1.13% and 1.28%.

M8 and M9 are at their widest straps and densest pitch. The column's M7
carries less than the mesh: pairs at 1.8 um instead of 2.7 um over the
SRAMs changed nothing (16.81 and 18.67 mV), and over the issue channel too
took 0.6 mV off. The drop follows the current that the column draws, so
the study turned to where the SRAMs sit, what they draw, and the last
layers of their supply path.

Floorplan
=========

Each variant below is a whole flow run with the RTL of r11. Powers are r13's
by instance name, and an instance the run renamed takes the mean of its
cell.

=================================================  ========  ========  ===========
SRAM placement                                     VDD mV    VSS mV    setup ps
=================================================  ========  ========  ===========
clusters of four on strip-pair boundaries (r11)    16.82     18.67     +1.5
clusters of four halfway between bump rows         17.61     18.43     -27.1
pairs centred on their own strips                  16.02     18.41     -7.5
=================================================  ========  ========  ===========

Moving the clusters between a VDD and a VSS bump row balances the two
rails at one cluster and unbalances the next, because a cluster is 33.6 um
tall against a row pitch of 50 um. Pairs centred on their strips spread the
column's current evenly and were kept. Squeezing the eight pairs between
the first and last bump midpoints (a pitch of 21.4 um) raised the drop to
16.23 and 17.73 mV at the gated power below, so spreading, not bump
distance, governs. Moving the bump array's first site east by up to 4.4 um
left the feed points and the drop unchanged, and 2 um north changed VDD by
0.9 mV and VSS by nothing.

SRAM write clock
================

The macro's Liberty charges 1.345 pJ on each edge of each clock pin. In the
window the bench writes six of eight queues a cycle, so a write clock that
stops without a write saves a quarter of the write clock's power. The
payload wrapper now has its own ICG on the write clock, enabled by the
macro's write enable (BIST's in BIST mode) and by ``scan_en``. The read
clock is not gated: the read enable comes from select with 9.8 ps of setup
slack at the macro pin (r11), less than a gate needs.

With the gate, the sign-off counts each SRAM at 5.68 to 5.75 mW (91.45 mW
for the 16, against 104.16), and the window at 145.57 mW. The sign-off's
power and IR checks on the flow of the gate and the centred pairs read:

.. code-block:: text

   PASS  power   4 of 4 items passed
   FAIL  ir      drop/VDD passes at 2.248 % (15.7 mV at sram_clock29881)
                 fail drop/VSS: 2.4439 % (at most 2.4), 17.1 mV at
                 sram_clock29889 (102.438, 218.16)

The worst point moved from the SRAMs to the SRAM clock buffers. Each now
drives the read clock pin alone, 25 fF, and draws 21 uW, beside the top and
bottom pairs, and its current reaches an M5 strap only along M1 rails and
M2 followpins of up to 2.7 um. That is the hot spot over the clock buffers
that the specification asks to clear with straps and vias.

Grid
====

Each variant below rebuilt the grid on that layout and solved it with the
sign-off's powers of the gated design.

==========================================================  ========  ========
Grid change                                                 VDD mV    VSS mV
==========================================================  ========  ========
none (the sign-off's figures)                               15.74     17.11
M5 pairs halfway between the core pairs (2.7 um)            14.27     16.40
and M6 pairs at 2.7 um                                      14.02     15.91
M5 at 2.7 um and column M7 at 1.8 um                        13.81     15.91
M5 and M6 at 2.7 um, SRAM M7 at 2.2 um                      12.97     15.10
M5 at 2.7 um, SRAM M7 at 2.2 um                             13.06     15.39
M5 and M6 at 2.7 um, SRAM M7 at 2.2 um, SRAM M6 at 1.35 um  11.94     14.33
the same, spine band kept free of M5                        12.10     14.48
==========================================================  ========  ========

The halfway M5 pairs clear the clock buffer hot spot: the worst point
returns to the SRAMs. Over each macro, M6 and M7 pairs at the densest pitch
their rules allow (1.35 and 2.2 um) take another 1.9 mV, because each macro
draws 5.7 mW through an area of 6 by 17 um. The last line is the grid of
the final flow: the M5 pair that would fall in the fast bus spine's band is
left out, as the core pairs leave it.

Fix
===

All three went into one flow run (r16): pairs centred on their strips, the
SRAM write clock gate, and the grid of the last line above. Its figures are
in the record of r16.

The grid analysis reads 12.07 and 14.51 mV on the final layout with the
powers of the whole sign-off run r17, where the sign-off read 12.1 and
14.5 mV. It was seen to fail on a power table without the SRAMs (``macro
u_queue0.u_payload_hi.u_macro has no power in the table``) and on a bump
origin of (12.5, 12.5), whose two east VSS pads have no VSS strap under
them on the final grid.
