.. ----------------------------------------------------------------------------
.. r15_ir_before.rst  IR drop of the r07 grid at the corrected SRAM count
.. ----------------------------------------------------------------------------

=============================================================
r15: IR drop of the r07 grid at the corrected SRAM count
=============================================================

The maps from before and after the grid changes must come from the same
bump model and, since the limits were corrected, from the same count of the
SRAMs' power. Run r15 is the sign-off command's power and IR checks
(``--only power,ir``) on the routed layout of r07, whose grid is the one
before the changes, with the corrected limits and with feed points that
``scripts/bump_sources.tcl`` wrote from r07's DEF for the centred bump array
of the final grid. The configuration was the project's with that one file
of feed points in place of ``signoff/bumps.toml``. r07's design has no SRAM
write clock gate, so each SRAM counts its Liberty's 6.5 mW.

.. code-block:: text

   PASS  power   4 of 4 items passed
   OPEN  ir      fail drop/VDD: 6.854 % (at most 2.4), 48 mV at
                 u_queue3.u_payload_hi.u_macro (97.734, 149.328)
                 fail drop/VSS: 7.5476 % (at most 2.4), 52.8 mV at
                 u_queue1.u_payload_hi.u_macro (97.734, 92.688)
   figures: power_mw=156.37

The run ended SIGNOFF PARTIAL, as every ``--only`` run does; its IR items
were judged against the pending list of the time, which still held the IR
rows. ``tests/ir_maps/ir_maps.py`` drew ``doc/ir/*_before.png`` from this
run on the colour scale of the final maps, and the grid analysis split its
worst points for the specification's drop budget.
