.. ----------------------------------------------------------------------------
.. r07_sram_grid_signoff.rst  SRAM grid change and the second whole sign-off
.. ----------------------------------------------------------------------------

==================================================
r07: SRAM supply straps and the second sign-off
==================================================

r06 was rebuilt with each payload SRAM given its own supply straps (commit
5cb531f): two VDD and VSS pairs on M5, a pair every 2.7 um on M6 and two
pairs on M7 over every macro, tied to the M8 mesh above it. The vias from
the macros' M4 bars went from 11 of each rail on every macro to 20 to 22 on
most, and every macro now reaches M8 directly. The whole sign-off command ran
on this layout with the IR check fed from the 15 bumps of the alternating
50 um array.

The flow's figures at SS were:

=================  ================  ================
figure             functional ECO    shift ECO
=================  ================  ================
setup WNS          -17.8 ps          (shift mode)
hold WNS           +11.0 ps          +12.3 ps
router DRC         0                 0
=================  ================  ================

The sign-off's results, from the run's log:

@R07RESULTS@

The remaining setup miss of this run is a side effect of r06: the shift-mode
hold round put delay cells on the crossing from ``u_control.u_apb`` into the
counter snapshot and the synchronizers, and broke their functional bound of
one core period. While shifting, the data inputs of those registers capture
nothing, so r08 drops that hold check in the shift constraints only. The
flush paths, which missed in every earlier run, passed here with the
sign-off's extraction.

Project checks on this layout: routed utilization 62.2% (passes at 62% within
2 points), SLVT share 24.7%, clock insertion 383.4 ps against 380 ps with
15 of 11,931 clock pins past the window (all SRAM write clock pins) and skew
39.2 ps.
