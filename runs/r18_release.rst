.. ----------------------------------------------------------------------------
.. r18_release.rst  Release run from a clean checkout
.. ----------------------------------------------------------------------------

=========================================
r18: release run from a clean checkout
=========================================

Run r18 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 7038b2a, with a new build folder. The target rebuilt the layout from
synthesis to GDS, proved the routed netlist equal to the RTL in both legs,
ran ``signoff run --release`` and then the project's checks, the IR maps
and the final-netlist checks.

The rebuilt layout equals r16's: the sign-off's figures are those of r17 to
the last digit, and the record check compared all of them with
``runs/signoff.csv``. The verdict lines of the release run:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   figures: power_mw=145 setup_slack_ns=0.021592 hold_slack_ns=0.009867
            cell_area_um2=13550 wire_length_um=8.3606e+05
   SIGNOFF PASS phlox_iq: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

Every check of r17 passed again, and the record check with them.
The project's checks that followed all passed: the four-state runs on the
RTL and the netlist, the SLVT share (25.8%), the clock window (331.8 to
350.9 ps), the utilization (61.8%), the IR maps, and the final-netlist
checks (BIST of all 16 SRAMs with and without the injected fault, the
workload at 6.0 a cycle, the shift through all 16 chains and the
four-state run). The target ended without an error. The hand-off views and
their checks were run on r16's database in the working tree, which this
run rebuilt unchanged (run r16).
