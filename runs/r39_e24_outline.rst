.. ----------------------------------------------------------------------------
.. r39_e24_outline.rst  The derivative laid out in its fixed outline
.. ----------------------------------------------------------------------------

==================================================
r39: the derivative laid out in its fixed outline
==================================================

Run r38's routed area fixed the outline at 448 rows, 120.96 by 241.92 um,
the outline that run r38 had been laid out in (its record gives the
derivation). Commit f098909 wrote that derivation into the derivative's
floorplan settings, and run r39 is ``make e24-final`` in a clean clone of
commit 5b05a2b, which laid the block out again from the committed settings,
followed by ``make e24-equiv``, ``make e24-handoff``, ``make
e24-port-timing`` and ``make e24-checks``.

The final DEF equals run r38's byte for byte, so run r38's whole sign-off
run judged the layout in the fixed outline:

.. code-block:: text

   025e7894db0cdaaa4727bba44fcfa95f  build/e24/flow/final/phlox_iq.def   (r38, working tree)
   025e7894db0cdaaa4727bba44fcfa95f  build/e24/flow/final/phlox_iq.def   (r39, clean clone)

The stages took 4 s (floorplan), 48 s (global placement), 69 s (placement
and repair), 247 s (clock tree), 94 s (routing), 51 s and 45 s (the two ECO
rounds) and 136 s (GDS), about 13 minutes with synthesis, at 6 threads.

Both equivalence legs prove the layout equal to release 1.1's RTL
elaborated at 24 entries:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...   (RTL against synthesis)
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...   (synthesis against layout)

The derivative's views were written (``build/handoff_1.3``). Its LEF has
the outline ``SIZE 120.96 BY 241.92`` and 2,080 pins. The port timing table
of its SS model at 847 ps and release 1.0's budgets:

.. code-block:: text

   Port group        Budget ps   Model at SS, worst pin        Allowed ps   Margin ps
   dispatch, input   340         setup 46.1, disp_pred_last[3] 435.2        +95.2
   load tags, input  465         setup -116.1, ld_valid[2]     597.4        +132.4
   flush, input      425         setup -26.8, flush_rob[4]     508.1        +83.1
   credits, output   340         670.0, credit_count[27]       459.2        +119.2
   issue, output     380         640.7, iss_rob[14]            490.0        +110.0
   training, output  425         634.6, train_rob[56]          496.4        +71.4
   Hold, minimum input delay 0, uncertainty 8 ps: +10.4 ps on dispatch (disp_payload[445]), ...

The project's checks on this layout are listed in run r38's record.

A later commit gave the derivative a clock tree settings file of its own,
which sets release 1.0's values for this die, and a make settings file that
keeps the clock trim off. ``make e24-final`` in the working tree then ran
every stage again and gave the same DEF (MD5 025e7894...).
