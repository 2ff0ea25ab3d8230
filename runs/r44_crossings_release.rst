.. ----------------------------------------------------------------------------
.. r44_crossings_release.rst  Release run of release 1.4
.. ----------------------------------------------------------------------------

======================================
r44: release run of release 1.4
======================================

Run r44 is ``make e24-signoff SIGNOFF_FLAGS=--release THREADS=6
SIGNOFF_THREADS=10`` in a clean clone with a new build folder. The clone
was made of commit a9de758 and its build made by ``make e24-final`` and
``make e24-equiv`` while run r43 was in its last hour. It was then
fast-forwarded to commit 90ab319, the release commit, which changed only
``runs/signoff.csv``, no input of a layout stage. ``git status`` was clean,
the target found every flow stage up to date, and both equivalence legs
were proved again (EQUIVALENT). The final DEF equals runs r42 and r43 (MD5
57bb17317ab31bdc00b9b7a1b1fa92b0).

The whole target took 74 minutes and ended without an error. The sign-off
took 68 minutes, about 35 of them in the two single-threaded timing audits
after every other check had ended.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 15 (all): rtl/phlox_wakeup.sv:110: u_wakeup.divide_tag[3] inverted
         note: survivor 94 (control): rtl/phlox_payload_ram.sv:40:
         u_queue3.u_payload_hi.rd_en stuck at 1
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS phlox_iq_e24: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every figure equals run r43's: setup +20.7 ps at SS, hold +12.2 ps at FF,
151.3 mW, drop 1.61% and 2.23%, 94,866 cells after synthesis. The mutant
draw caught 29 of 30 over all modules (run r43: 28) and 19 of 20 in control
logic: the bench's new case of an APB reset of one low edge caught mutant
4, and the two survivors are release 1.3's, which change no port.

The views followed, and the LEF and the netlist equal run r43's byte for
byte, as do the port timing tables. Every project check passed: floorplan
and scan, clock window (321.9 to 361.2 ps, skew 39.3 ps), SLVT share,
utilization, scan shift, four-state runs, BIST with and without the fault,
the workload, the entry check, the bump model check, the hand-off LEF and
both hand-off SDCs.

``make ci`` in a clean clone of 90ab319 with an empty ``HOME`` ran beside
this run's last hour: 11 of 11 steps passed in 1,470 s.

Not run: ``make signoff``, ``throttle-signoff``, ``grade-signoff`` and
``release-rebuild-check`` of the superseded releases.
