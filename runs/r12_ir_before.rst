.. ----------------------------------------------------------------------------
.. r12_ir_before.rst  IR drop of the r07 grid from the centred bump array
.. ----------------------------------------------------------------------------

============================================================
r12: IR drop of the r07 grid fed from the centred bump array
============================================================

The maps from before and after the grid changes must be fed from the same
bump model. Run r12 is the sign-off command's power and IR checks
(``--only power,ir``) on the routed layout of r07, whose grid is the one
before the changes, with feed points that ``scripts/bump_sources.tcl``
wrote from r07's DEF for the centred bump array of the final grid. The
configuration was that of the project with this one file of feed points
in place of ``signoff/bumps.toml``.

.. code-block:: text

   PASS  power   4 of 4 items passed
   OPEN  ir      fail drop/VDD: 8.0064 % (at most 2.4), 56 mV at
                 u_queue3.u_payload_hi.u_macro (97.734, 149.328)
                 fail drop/VSS: 8.8233 % (at most 2.4), 61.8 mV at
                 u_queue1.u_payload_hi.u_macro (97.734, 92.688)
   figures: power_mw=175.57

The maps in ``doc/ir`` are drawn by ``tests/ir_maps/ir_maps.py`` on one
colour scale, 0 to 65 mV, from this run (``*_before.png``) and from the
whole sign-off run of r11's layout (``*_after.png``).

=====================================  ===========  ===========  ==========
Grid                                   VDD          VSS          Power mW
=====================================  ===========  ===========  ==========
r07 grid, centred array (r12)          8.01%        8.82%        175.57
r11 grid, centred array (r11)          2.80%        3.11%        see r11
=====================================  ===========  ===========  ==========

The drop by component before and after is given in the record of r09 and
in the specification's power grid section.
