.. ----------------------------------------------------------------------------
.. r47_apb_response_release.rst  Release run of release 1.5
.. ----------------------------------------------------------------------------

======================================
r47: release run of release 1.5
======================================

Run r47 is ``make e24-signoff SIGNOFF_FLAGS=--release THREADS=8
SIGNOFF_THREADS=10`` in a clean clone of commit 9455f04, the release
commit, with a new build folder. It rebuilt the same final DEF as runs r45
and r46 (MD5 51b550248c6fef0a66e9bea1d971721f), proved both equivalence
legs again, ran the whole sign-off of ``signoff/phlox_iq_e24.toml`` against
the release bars and the record of run r46, and then the views, the port
timing tables and the project's checks. The whole target took 73 minutes
and ended without an error.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         note: survivor 15 (all): rtl/phlox_wakeup.sv:110: u_wakeup.divide_tag[3]
         inverted
         note: survivor 94 (control): rtl/phlox_payload_ram.sv:40:
         u_queue3.u_payload_hi.rd_en stuck at 1
   PASS  record       19 of 19 items passed
   SIGNOFF PASS phlox_iq_e24: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every figure equals run r46's: setup +44.6 ps at SS, hold +11.2 ps at FF,
151.9 mW, drop 1.61% on VDD and 2.22% on VSS. The views equal run r46's
file for file, except the GDS, whose dates differ, and the port timing
tables are the same. Every project check passed, as in run r46.

Beside it, ``make ci`` in a clean clone of the same commit with an empty
``HOME`` passed 11 of 11 steps in 1,321 s.
