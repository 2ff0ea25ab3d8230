.. ----------------------------------------------------------------------------
.. r17_signoff.rst  Whole sign-off of the final layout, recorded
.. ----------------------------------------------------------------------------

====================================================
r17: whole sign-off of the final layout, recorded
====================================================

Run r17 is the whole sign-off run, with ``--record``, on the layout of r16
(flow of commit cee8ed1), under the corrected limits and with an empty
pending list. It ended SIGNOFF PASS and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           drop/VDD: 1.7247 % (at most 2.4), 12.1 mV at
                      u_queue0.u_payload_hi.u_macro (97.734, 71.088)
                      drop/VSS: 2.0723 % (at most 2.4), 14.5 mV at
                      u_queue5.u_payload_hi.u_macro (97.734, 14.448)
   PASS  mutants      29 of 30 caught, 19 of 20 in control logic
   PASS  goals        macro_power_mw 91.476 (at least 19.2)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: power_mw=145 setup_slack_ns=0.021592 hold_slack_ns=0.009867
            clock_latency_ns=0.340 clock_skew_ns=0.0197 cell_area_um2=13550
   SIGNOFF PASS phlox_iq: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

Every check passed: lock, placement, design, size, structure, grid, LVS,
crossings, macros, equivalence, parasitics, electrical rules, slack in both
modes at three corners, the RTL check, coverage (100% of lines and
branches), the bench, power, IR drop, routing, the gate-level runs, DRC,
mutants, exceptions, clocks, constrained endpoints, SDC and the goals. The
drop stands 0.33 points (14%) below the limit on VSS and 0.68 points on
VDD. The two mutants that survive are those of r13 (see the verification
document).
