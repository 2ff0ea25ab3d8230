.. ----------------------------------------------------------------------------
.. r45_apb_response_layout.rst  Release 1.5's response change and layout
.. ----------------------------------------------------------------------------

===================================================
r45: the APB reset's response mended and laid out
===================================================

Run r45 is release 1.5's layout: the derivative's copy with the response
patch, from synthesis to GDS in the working tree (``make e24-final``,
8 threads, about 6 minutes), with both equivalence legs, the crossing and
response cases, the project's layout checks and a partial sign-off on it.

**Defect.** The bench's new response case (commit 083c4bf) fails on
release 1.4's RTL and passes on the mended copy:

.. code-block:: text

   crossing_cases: apb_reset failed on 'APB reset response'
   crossing_cases: PASS, every run as expected (fail) on .../build/e24/release_1.4

   ERROR cycle 4370: APB reset response: PORT_EN write set up in A + 1,
     presetn low at 4 edges (E = A + 4): apb_pready 1 in A + 2, inside the
     internal reset (A + 2 to A + 5)
   ERROR cycle 6047: APB reset response: DISPATCHED read set up in A - 3,
     presetn low at 3 edges (E = A + 3): apb_pready 1 in A + 2, inside the
     internal reset (A + 2 to A + 4)

The cause was the APB slave's ``apb_pready``, a register that the
synchronized reset clears only at the edge that ends *A* + 2, so a response
set up at the edge that ends *A* + 1 showed during *A* + 2. The change masks
``apb_pready`` and ``apb_pslverr`` with the synchronized reset
(*Phlox-IQ Specification*, section 21). On release 1.3's RTL the apb_reset
run reports both its older case and the new one. The check was seen to fail
both ways: ``-expect fail`` on the mended copy reported the run, and
``-expect pass`` on release 1.4's RTL failed.

**Layouts.** Two layouts were made. The first, with release 1.0's clock
settings, failed the clock window check: the tree builder needed a leaf
level more for the new netlist's registers, and the pins came 32 ps later
on average than release 1.4's. A trace of the tree at SS gave about 33 ps
for each BUFx24 stage of the trunk, so the second layout has a trunk of two
stages (``e24/settings/cts.tcl``). It was made twice, with the same final
DEF.

=======  ===============================  ========  =======  ===============  ==========
Layout   Clock trunk                      Setup ps  Hold ps  ``clk`` pins ps  DEF MD5
=======  ===============================  ========  =======  ===============  ==========
1        three BUFx24 stages              +27.1     +11.0    354.8 to 382.4   8ff6aa1a
2        two BUFx24 stages                +36.8     +10.9    334.7 to 363.5   51b55024
=======  ===============================  ========  =======  ===============  ==========

The slack is the flow's, of the functional ECO round, and the pins are the
clock window check's at SS (limit 320 to 380 ps). On layout 2:

.. code-block:: text

   clk: insertion 363.5 ps (limit 380), skew 28.8 ps (limit 60), window 320 to 380 ps
   0 of 14108 clk pins outside the window
   PASS  crossings    16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   equivalence, both legs: EQUIVALENT (exit 0)

The partial sign-off also passed lock, size, design and structure. Its
clocks check was stopped unfinished after 20 minutes, when the record run
(run r46) had started and would judge it, and its bench check, run on
layout 1 with the same RTL, passed 16 of 16. The project's floorplan, scan,
SLVT, utilization (61.9%), four-state and final-netlist checks passed.
Synthesis gave 93,601 cells against release 1.4's 94,866, which is
synthesis's own choice for an RTL change of two gates. The routed DEF's
pins are release 1.4's.

Not run here: the whole sign-off, which runs r46 and r47 made from clean
checkouts of the committed layout.
