.. ----------------------------------------------------------------------------
.. r24_eco_release.rst  Release run of release 1.1 from a clean checkout
.. ----------------------------------------------------------------------------

====================================================
r24: release run of release 1.1 from a clean checkout
====================================================

Run r24 is ``make throttle-signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 3d1aa4d, with a new build folder. The target rebuilt
release 1.0's layout from synthesis to GDS, made the patched copy, ran the
ECO stages to GDS, proved the ECO's netlists equal to the patched RTL in
both legs, and ran ``signoff run --release`` on the ECO's configuration.

Both rebuilt DEFs equal those of the working tree byte for byte (release
1.0's final DEF and the ECO's, MD5 b1204316...), so the sign-off's figures
are those of r23 to the last digit, and the record check compared all of
them with ``runs/signoff.csv``. The verdict lines of the release run:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=80456 cell_area_um2=13569 wire_length_um=8.3979e+05
            power_mw=145.06 setup_slack_ns=0.023771 hold_slack_ns=0.00968
   SIGNOFF PASS phlox_iq_throttle: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

Every check of r23 passed again, and the record check with them. The bench
of this commit fills every queue entry in the idle-lane case, and mutants
caught 29 of 30 (19 of 20 in control logic); the two survivors are release
1.0's known ones. The sign-off took 128 minutes, with CI beside it for the
first 26. The project's checks that followed passed but one: the
LEF comparison failed because the target had not written the hand-off
views (``build/handoff`` was missing). The target now writes both
releases' views before the checks (``mk/eco.mk``). In the same clone,
``make handoff`` for both releases, the LEF comparison (2,080 pins, 0
differences) and ``make check-handoff`` then passed, run by hand.
