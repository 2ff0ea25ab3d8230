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

.. code-block:: text

   PASS  lock, placement, design, size, grid, structure, crossings, lvs,
         equiv, macros, parasitics, coverage, corners, rtl, bench, routing,
         power, gatesim, drc, mutants
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad
         between: scan_in[3]
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.070702 ns (at least 0),
              u_control.u_apb.read_select[3]$_DFFE_PP_/QN to
              u_control.u_counters.snapshot[0]$_SDFFE_PP0P_/D;
              52 of 25105 endpoints miss, by 0.7941 ns in all
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 8.7586 % (at most 2.4), 61.3 mV at
              u_queue3.u_payload_hi.u_macro (97.734, 149.328)
         fail drop/VSS: 9.4374 % (at most 2.4), 66.1 mV at
              u_queue1.u_payload_hi.u_macro (97.734, 92.688)

The clocks, sdc, constrained, exceptions and goals checks passed as well.
The run's last lines:

.. code-block:: text

   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for phlox_iq
   figures: ... power_mw=175.57 period_ns=0.847 setup_slack_ns=-0.070702
            hold_slack_ns=0.011769 ...
   SIGNOFF FAIL phlox_iq (not signed off): 25 passed; failed: ir, slack,
            electrical, record

Its clock figures: mean latency 341 ps, skew 28.1 ps, port register spread
15.8 ps. The power of the workload's power-virus window is 175.6 mW, about
twice the plan's estimate of 60 to 90 mW.

The IR maps after the grid change are ``doc/ir/VDD_after.png`` and
``doc/ir/VSS_after.png``. This run is the first fed from the bumps, so its
figures are not comparable with the maps of r05, which were fed from every
M9 strap. The SRAMs are still the worst points, but the logic itself now
reaches 42 mV (6.0%) on the east side of the die, far from the bumps of its
rail. Meeting 2.4% needs a far stronger M8 and M9 mesh (wider straps and more
M7 to M8 vias) and a lower path from the mesh into each mirrored SRAM; no
run has tried that yet.

A scan input was also left without a port buffer (``scan_in[3]``), which
r08 fixes.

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
