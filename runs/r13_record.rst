.. ----------------------------------------------------------------------------
.. r13_record.rst  Whole sign-off of the final layout with --record
.. ----------------------------------------------------------------------------

====================================================
r13: whole sign-off of the final layout, recorded
====================================================

Run r13 is the whole sign-off run, with ``--record``, on the layout of r11
(flow of commit d9d838d), with the pending list of the release: the setup
and record rows gone, the IR rows at r11's figures. It is the run that
release 1.0 rests on.

.. code-block:: text

   PASS  slack        37 of 37 items passed
   OPEN  ir           fail drop/VDD: 2.8021 % (at most 2.4), 19.6 mV at
                      u_queue0.u_payload_hi.u_macro (97.734, 76.656)
                      fail drop/VSS: 3.11 % (at most 2.4), 21.8 mV at
                      u_queue5.u_payload_hi.u_macro (97.734, 20.016)
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed (29 of 30 and 19 of 20 caught)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: power_mw=176.84 setup_slack_ns=0.002642 hold_slack_ns=0.010962
            cell_area_um2=13732 wire_length_um=8.6108e+05
   SIGNOFF OPEN phlox_iq (not signed off): 27 passed; open: ir

Every figure equals r11's. ``runs/signoff.csv`` is the file that this run
wrote, and a later whole run must come within 2% of it. The IR drop is the
one open check; its cause and the attempts on it are in the records of r09
and r12 and in ``signoff/pending``.

``signoff run --release`` was not run. It compares with a recorded run,
which this run wrote, and it allows nothing open, so on this layout it
would fail on the IR drop; it would also have taken another 80 minutes.
