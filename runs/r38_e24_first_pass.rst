.. ----------------------------------------------------------------------------
.. r38_e24_first_pass.rst  The derivative's first full pass and sign-off
.. ----------------------------------------------------------------------------

===================================================================
r38: the derivative's first full pass, its outline and its sign-off
===================================================================

Run r38 took run r37's placement through the clock tree, routing on M1 to
M7, both ECO rounds and the GDS (``make e24-final``, 6 threads, about 13
minutes), and then ran the whole sign-off of that layout: ``signoff run
signoff/phlox_iq_e24.toml -j 6`` in the working tree, without
``--record``, in 122 minutes. The layout was made before commit f098909,
from sources that differed from it only in the comment that now derives
the outline; run r39 rebuilt it from the commit with the same DEF.

**Clock tree.** The clock window gated the first tree, and it passed with
release 1.0's tree settings. The flow's report and the project's check on
the extracted layout give:

=====================================  ==============  ==================
Figure                                 Flow, at CTS    Clock window check
=====================================  ==============  ==================
clk pins (registers and SRAMs)         14,119          14,103
earliest                               351.6 ps        353.2 ps
latest                                 372.1 ps        374.5 ps
spread (skew)                          20.5 ps         21.4 ps
outside 320 to 380 ps                  0               0
=====================================  ==============  ==================

The latest pin came at 374.5 ps against the plan's 373 ps, 5.5 ps inside
the window. Release 1.2's trim of early leaves was not needed.

**Routing and repair.** The flow's figures after each stage:

===================  ==========  ==========  ===========
Stage                Setup WNS   Hold WNS    DRC markers
===================  ==========  ==========  ===========
placement (r37)      -0.4 ps     +22.3 ps    n/a
clock tree           +12.0 ps    +10.0 ps    n/a
routing              +39.2 ps    +7.9 ps     0
functional ECO       +39.2 ps    +11.0 ps    0
shift ECO            +769.5 ps   +11.7 ps    0
===================  ==========  ==========  ===========

M3 is the busiest layer, at 88% to 91% in the dispatch and entry columns.

**Outline.** The utilization check on the final DEF:

.. code-block:: text

   utilization: phlox_iq.def, routed (114843 of 114843 signal nets wired)
     core                        28483.5 um2
     standard cells              15894.3 um2
     taps                          128.1 um2
     macros (16)                  1634.3 um2
     utilization                    62.0 %

The 17,656.7 um2 of cells, taps and SRAMs need a core of 28,478.5 um2 at
62%. Of the 2:1 outlines on the placement grid, 447 rows (120.69 um) give
62.3%, 448 rows (120.96 um) 62.0% and 449 rows (121.23 um) 61.7%, so the
outline is fixed at the first pass's own: 120.96 by 241.92 um, a die of
29,262.64 um2. Run r39 laid the block out again from the committed
settings and gave the same final DEF (MD5 025e7894...).

**Whole sign-off.** The verdict lines:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1287 s
   PASS  slack        36 of 36 items passed, 2270 s
   PASS  power        4 of 4 items passed, 3148 s
   PASS  ir           2 of 2 items passed, 4207 s
   PASS  gatesim      24 of 24 items passed, 4244 s
   PASS  drc          3 of 3 items passed, 4681 s
   PASS  mutants      2 of 2 items passed, 4849 s
   PASS  clocks       16 of 16 items passed, 7275 s
   PASS  sdc          21 of 21 items passed, 7279 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for phlox_iq_e24: run once with --record, and commit it
   figures: ... synth_cells=93502 die_area_um2=29263 core_area_um2=28483 cell_area_um2=15894
            wire_length_um=9.6223e+05 power_mw=150.5 period_ns=0.847 setup_slack_ns=0.035544
            hold_slack_ns=0.011126 timed_endpoints=60410 ...
   SIGNOFF FAIL phlox_iq_e24 (not signed off): 28 passed; failed: record; not applicable:
            frozen, antenna, rebuilt, levels, faults

Every check that judges the layout passed. The one failure is the record
check, which has no row of the derivative to compare against, since no run
has written one; ``signoff/pending`` lists it under ``phlox_iq_e24`` with
this run, and a sign-off run of only that check now reads it as open. The
record run and the release run are left to the closure of release 1.3.

=====================================  ==================  ====================
Figure                                 Target              Run r38
=====================================  ==================  ====================
setup, SS                              slack >= 0          +35.5 ps (flush_rob[4]
                                                           to u_queue4.iss_valid)
hold, SS, TT and FF                    slack >= 0          +29.0, +17.8, +11.1 ps
hold, shift mode, FF                   slack >= 0          +11.1 ps
virus power                            n/a                 150.5 mW
16 SRAMs                               at least 19.2 mW    92.0 mW
static drop, VDD and VSS               at most 2.4%        1.61%, 2.20%
slew and capacitance                   Liberty's limits    no pin over
mutants                                85%, 70% control    29 of 30, 19 of 20
coverage                               90%                 100% lines, branches
=====================================  ==================  ====================

The worst drop is on VSS at the south SRAM pair (``u_queue5``), 15.4 mV,
where the plan expected the weakest feed, about 43 um from its nearest VSS
site. ``make e24-ir-analysis`` reproduces the sign-off's drop from its
instance powers and compares bump origins:

.. code-block:: text

   as built                150.5     92.0      1.61% (11.2 mV)  2.19% (15.4 mV)
   first site 10.48 30.96  150.5     92.0      1.63% (11.4 mV)  2.55% (17.9 mV)
   first site 10.48 10.96  150.5     92.0      1.60% (11.2 mV)  2.36% (16.5 mV)
   first site 5.48 20.96   150.5     92.0      1.63% (11.4 mV)  2.19% (15.4 mV)

The centred array is as good as any of the other origins on VSS, and better
than the west one on VDD, so it stays. The mesh carries 12.7 of the 15.4 mV on
VSS. The maps are ``doc/ir/VDD_e24.png`` and ``doc/ir/VSS_e24.png``.
No grid change was made, so there is no later map yet.

The sign-off's ``rtl`` check rests 40 of 45,421 compare points (the credit
counters) on 20,000 random cycles, as in release 1.2. Both of the project's
equivalence legs prove them (run r39).

**Project checks.** ``make e24-checks`` on the same layout in run r39's
clone passed every check: floorplan and scan (10 of 10, 16 chains of 886
and 887 flops, the 114 ``pclk`` flops leading chain 14 ahead of its
lockup latch), the clock window above, SLVT 16.05% of cells, utilization
62.0%, the shift through all 16 chains, the four-state runs on the RTL and
the synthesized netlist, the final-netlist checks (BIST of all 16 SRAMs with
and without the injected fault, the workload at 6.0 a cycle in 1,712
cycles, scan and four-state), the entry check, the bump model check and
both hand-off SDCs.
