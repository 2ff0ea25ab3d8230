.. ----------------------------------------------------------------------------
.. r46_apb_response_record.rst  Record run of release 1.5
.. ----------------------------------------------------------------------------

======================================
r46: record run of release 1.5
======================================

Run r46 is ``make e24-signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_THREADS=10`` in a clean clone of commit 44423b7 with a new build
folder. It built release 1.0's floorplan and the derivative's copy and
layout to GDS, with the same final DEF as run r45 (MD5
51b550248c6fef0a66e9bea1d971721f), proved both equivalence legs
(EQUIVALENT), ran the whole sign-off of ``signoff/phlox_iq_e24.toml`` and
then the views, the port timing tables and the project's checks. The whole
target took 78 minutes and ended without an error. ``signoff/pending`` was
empty.

.. code-block:: text

   PASS  crossings    16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 40 of 45415 compare points rest on 20000
         random cycles (u_queue0.credit_count[0] ... and 37 more)
   PASS  mutants      2 of 2 items passed
         note: survivor 15 (all): rtl/phlox_wakeup.sv:110: u_wakeup.divide_tag[3]
         inverted
         note: survivor 94 (control): rtl/phlox_payload_ram.sv:40:
         u_queue3.u_payload_hi.rd_en stuck at 1
   PASS  ir           2 of 2 items passed
         drop/VDD 1.6144 % (at most 2.4), drop/VSS 2.2201 % (at most 2.4)
   PASS  goals        4 of 4 items passed
         die_area_um2/min 29263 (at least 29262), die_area_um2/max 29263 (at most 29264)
   SIGNOFF PASS phlox_iq_e24: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The record check does not apply in a recording run. The run wrote the 19
figures of ``phlox_iq_e24`` in ``runs/signoff.csv`` anew, committed in
9455f04. Those that moved are listed below.

=========================  ==============  ==============
Figure                     Run r43         Run r46
=========================  ==============  ==============
setup slack (ns)           0.020747        0.044568
hold slack (ns)            0.012207        0.011243
power (mW)                 151.309         151.934
cells after synthesis      94,866          93,585
cell area (um2)            15,831.6        15,860.2
wire length (um)           989,069         970,566
=========================  ==============  ==============

The project's checks that followed all passed: floorplan and scan (16
chains of 886 and 887 flops, 107 ``pclk`` flops leading chain 13), clock
window (334.7 to 363.5 ps, skew 28.8 ps), SLVT share 17.65%, utilization
61.9%, scan shift, four-state runs on the RTL and both netlists, BIST with
and without the injected fault, the workload, the entry check, the bump
model check, the hand-off LEF (2,078 pins equal to the DEF's, none out of
release 1.0's order) and both hand-off SDCs. The port timing tables keep
+90.3 ps or more at SS.

Hold at the dispatch inputs against a minimum input delay of 0 fell to
+11.2 ps in the SS model and +9.6 ps in the FF model (release 1.4: +26.5
and +20.5 ps), the thinnest margin of this layout. No mutant of this draw
fell in the response mask, so the draw does not show that the bench
catches a mask stuck at its inactive value. The response case does, on
release 1.4's RTL, where the mask is absent.
