.. ----------------------------------------------------------------------------
.. r16_final_flow.rst  Flow of the write clock gates, centred pairs and grid
.. ----------------------------------------------------------------------------

============================================================
r16: flow with the write clock gates, centred pairs and grid
============================================================

Run r16 is the whole flow of commit cee8ed1, from synthesis to GDS, with
the three fixes that the study of r14 chose: the payload SRAMs' write clock
gates, each SRAM pair centred on its strip, and the grid with M5 pairs every
2.7 um, M6 pairs every 2.7 um and M6 and M7 over each SRAM at their densest
pitch. The ``clk`` and ``rst_n`` pins now lie wholly inside the die.

==============================  ===============  ===============
Figure                          r11              r16
==============================  ===============  ===============
cells after synthesis           81,701           80,829
clock gates                     168              184
setup after the ECO round, SS   +1.5 ps          +15.6 ps
hold after the ECO round, FF    +10.8 ps         +10.9 ps
router DRC markers              0                0
clock pins, SS                  342.0 to 373.1   331.8 to 350.9
SLVT share                      25.9%            25.8%
routed utilization              62.6%            61.8%
grid analysis drop, VDD         2.40%            1.73%
grid analysis drop, VSS         2.67%            2.07%
==============================  ===============  ===============

The drop figures of both columns are at the corrected count, r11's with its
ungated SRAMs. The write clock pins arrive 336 to 345 ps and the read clock
pins 346 to 350 ps, inside the window. The layer use after routing is below
45% on M5 to M7 in every region and at 37.5% on M6 over the SRAM column,
where the dense M6 pairs stand. Synthesis gave 872 fewer cells for the same
function with the 16 gates added. Equivalence of the routed netlist with the
RTL (``make equiv``), the final-netlist checks (``make netlist-checks``:
BIST of all 16 SRAMs with the injected fault found, the workload at 6.0 a
cycle, the shift through all 16 chains and the four-state run), the
floorplan and scan check, and the hand-off views and their checks
(``make handoff``, ``make check-handoff``) all passed on this layout.
