.. ----------------------------------------------------------------------------
.. r23_eco_signoff.rst  Whole sign-off of release 1.1, recorded
.. ----------------------------------------------------------------------------

==============================================
r23: whole sign-off of release 1.1, recorded
==============================================

Run r23 is ``make throttle-signoff SIGNOFF_FLAGS=--record`` in the working
tree at commit 3d0f1b1, on the layout of run r22. The target found release
1.0's layout and the ECO's stages current, proved the ECO's netlists equal
to the patched RTL in both legs, and ran the whole sign-off of
``signoff/phlox_iq_throttle.toml``. It ended SIGNOFF PASS and wrote the
rows of ``phlox_iq_throttle`` into ``runs/signoff.csv``, beside release
1.0's, which stay as they were.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 109 changes
   PASS  slack        36 of 36 items passed
   PASS  ir           drop/VDD: 1.7247 % (at most 2.4), 12.1 mV at
                      u_queue0.u_payload_hi.u_macro (97.734, 71.088)
                      drop/VSS: 2.0723 % (at most 2.4), 14.5 mV at
                      u_queue5.u_payload_hi.u_macro (97.734, 14.448)
   PASS  mutants      28 of 30 caught, 19 of 20 in control logic
   PASS  goals        6 of 6 items passed
           note: cells_removed = 109, with no bound
           note: cells_resized = 0, with no bound
           note: nets_rerouted = 658, with no bound
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=80456 cell_area_um2=13569 wire_length_um=8.3979e+05
            power_mw=145.06 setup_slack_ns=0.023771 hold_slack_ns=0.00968
   SIGNOFF PASS phlox_iq_throttle: 29 passed; not applicable: antenna,
            rebuilt, levels, faults, record

Every check passed, the frozen table's keeps among them: ports, pins, pin
order, outline and the placement of every release 1.0 cell but the 109
swept. The goals held 271 cells added against at most 500, and none moved.
The table compares the ECO's figures with release 1.0's sign-off (r17).

==============================  ===============  ===============
Figure                          r17 (1.0)        r23 (1.1)
==============================  ===============  ===============
setup, SS                       +21.6 ps         +23.8 ps
hold, FF                        +9.9 ps          +9.7 ps
drop, VDD                       1.72%            1.72%
drop, VSS                       2.07%            2.07%
power, workload window          145.0 mW         145.1 mW
clock skew                      19.7 ps          19.7 ps
cell area                       13,550 um2       13,569 um2
wire length                     836,062 um       839,791 um
coverage, lines and branches    100%            100%
mutants caught                  29 of 30         28 of 30
==============================  ===============  ===============

The drop is unchanged, because the power-virus run is at ``LIMIT`` 0 and
the new cells draw little. The hold figure is 0.19 ps lower on the same
path as in release 1.0, for the reason that run r22 gives. Three mutants
survived. Two are release 1.0's known survivors (a divide tag bit and an
SRAM read enable). The third, a fast-bus valid stuck at 1 in one entry of
queue 7, survived because the bench of this commit held only one waiting
micro-op in each queue. Commit 8f905de fills every entry for that case,
and the function checks of that commit caught 29 of 30.

The run took 128 minutes, with CI and a second function run beside it for
the first 40.
