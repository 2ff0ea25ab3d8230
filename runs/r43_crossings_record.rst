.. ----------------------------------------------------------------------------
.. r43_crossings_record.rst  Record run of release 1.4
.. ----------------------------------------------------------------------------

======================================
r43: record run of release 1.4
======================================

Run r43 is ``make e24-signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_THREADS=10`` in a clean clone of commit d924312 with a new build
folder. It built release 1.0's floorplan and the derivative's copy and
layout to GDS, with the same final DEF as run r42 (MD5
57bb17317ab31bdc00b9b7a1b1fa92b0), proved both equivalence legs
(EQUIVALENT), ran the whole sign-off of ``signoff/phlox_iq_e24.toml`` and
then the views, the port timing tables and the project's checks. The whole
target took 82 minutes, the sign-off 67 of them, and ended without an
error. ``signoff/pending`` was empty.

.. code-block:: text

   PASS  crossings    16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 40 of 45415 compare points rest on 20000
         random cycles (u_queue0.credit_count[0] ... and 37 more)
   PASS  mutants      2 of 2 items passed
         note: survivor 4 (all): rtl/phlox_control.sv:161: '|apb_reset_trail'
         stuck at 0, in the logic of u_control.toggle_hold
         note: survivor 15 (all): rtl/phlox_wakeup.sv:110: u_wakeup.divide_tag[3]
         inverted
         note: survivor 94 (control): rtl/phlox_payload_ram.sv:40:
         u_queue3.u_payload_hi.rd_en stuck at 1
   PASS  ir           2 of 2 items passed
         drop/VDD 1.6143 % (at most 2.4), drop/VSS 2.2297 % (at most 2.4)
   PASS  goals        4 of 4 items passed
         die_area_um2/min 29263 (at least 29262), die_area_um2/max 29263 (at most 29264)
   SIGNOFF PASS phlox_iq_e24: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The record check does not apply in a recording run. The run wrote the 19
figures of ``phlox_iq_e24`` in ``runs/signoff.csv`` anew, committed in
90ab319. Those that moved are listed below.

=========================  ==============  ==============
Figure                     Run r40         Run r43
=========================  ==============  ==============
setup slack (ns)           0.035544        0.020747
hold slack (ns)            0.011126        0.012207
power (mW)                 150.503         151.309
cells after synthesis      93,502          94,866
cell area (um2)            15,894.3        15,831.6
wire length (um)           962,226         989,069
timed endpoints            60,410          60,402
excepted endpoints         2,649           2,644
=========================  ==============  ==============

The project's checks that followed all passed: floorplan and scan (16
chains of 886 and 887 flops, 107 ``pclk`` flops leading chain 13), clock
window (321.9 to 361.2 ps, skew 39.3 ps), SLVT share 15.56%, utilization
61.8%, scan shift, four-state runs on the RTL and both netlists, BIST with
and without the injected fault, the workload, the entry check, the bump
model check, the hand-off LEF (2,078 pins equal to the DEF's, none out of
release 1.0's order) and both hand-off SDCs. The port timing tables keep
+66.7 ps or more at SS.

Mutant 4 showed that no case reached an APB reset of a single low edge with
the toggles set, the one input that needs the toggles' trailing hold. The
bench gained that case (commit a9de758), which fails on the mutant. The
earliest clock pin, 1.9 ps above the window's lower bound, is now the
thinnest margin.
