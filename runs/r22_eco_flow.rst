.. ----------------------------------------------------------------------------
.. r22_eco_flow.rst  ECO stages of release 1.1 to GDS
.. ----------------------------------------------------------------------------

======================================
r22: ECO stages of release 1.1 to GDS
======================================

Run r22 is ``make throttle-final`` at commit 2e640e8, on release 1.0's
final database as ``make final`` rebuilt it (the flow's figures equal those
of r16). It made the layout of release 1.1. Later commits up to the release
change only the bench, the checks and the documents, and rebuild the same
DEF (MD5 b1204316...).

The patched RTL synthesized to 80,456 cells and 12,029 registers. The cone
step found the 20 new registers and 33 changed ones (``apb_prdata`` and
``apb_pslverr``), and copied 201 cells. The patch stage then placed them
with every release cell locked.

.. code-block:: text

   eco: 2541 flops have less than 150 ps of slack at their outputs
   eco: port 0 enable moves 1 loads behind eco_queue_enable_0
   eco scan: 4 pclk flops lead chain 10, which hands 2 flops on
   eco scan: 16 chains of 751 to 752 flops
   eco: new cells legalized at most 6.2 um from their start
   cells added:    244 (20 flops, 201 copied, 16 at the queue enables)
   cells removed:  109
   eco round: 104055 release cells and 101352 release nets held,
              218 nets on clock leaves with new sinks free

The functional round resized 3 of the new cells and added 1 buffer and 25
hold buffers. The shift round added 1 cell. Routing was incremental, and
the router left no DRC marker and no antenna fault. The stages took about
4 minutes at 6 threads, the GDS included.

The table compares the ECO's layout with release 1.0's. The setup, hold and
cell figures are the sign-off's, from its checks of size, structure,
crossings, frozen, electrical rules and slack on this layout; the rest come
from the project's checks (``make throttle-checks``).

==================================  ==================  ==================
Figure                              release 1.0 (r17)   release 1.1 (r22)
==================================  ==================  ==================
cells added                         n/a                 271
cells removed                       n/a                 109
cells resized, moved                n/a                 0, 0
nets rerouted                       n/a                 658
setup, SS                           +21.6 ps            +23.8 ps
hold, FF                            +9.9 ps             +9.7 ps
hold in shift, FF                   n/a                 +11.3 ps
clock pins, SS                      331.8 to 350.9 ps   332.1 to 351.0 ps
SLVT share                          25.8%               25.79%
routed utilization                  61.8%               61.9%
scan chains                         750 and 751 flops   751 and 752 flops
==================================  ==================  ==================

Hold fell by 0.19 ps on the same path as in release 1.0, from
``disp_payload[204]`` to ``u_dispatch.slot_payload[2][20]``. Its data and
capture clock arrive within 0.1 ps of release 1.0's. The difference is the
input delay's reference. Port delays count from the register nearest the
mean clock arrival, and the 20 new flops with the load they add to their
leaves moved that mean, so the reference changed from
``u_queue3.g_entry[8].dst_tag_q[0]`` (194.2 ps at FF) to
``u_queue0.iss_payload[60]`` (194.1 ps). The layout of the path is release
1.0's, so it was left as it is. Setup rose by 2.2 ps on the flush input.

The frozen check passed with the 109 swept cells as exceptions, and
equivalence with the patched RTL was proved in both legs. The clock check
names the new sinks: the 16 ``clk`` flops arrive at 340.2 to 351.0 ps and
the 4 ``pclk`` flops at 134.9 to 137.7 ps. The hand-off LEF equals release
1.0's byte for byte. Every project check on the layout passed: the
floorplan and scan check, the clock window, the SLVT share, utilization,
the scan shift through all 16 chains, the four-state runs on the patched
RTL and netlist, and the final-netlist checks (BIST of all 16 SRAMs with and
without the injected fault, the workload at 6.0 a cycle, the shift, the
four-state run).
