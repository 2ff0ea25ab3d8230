.. ----------------------------------------------------------------------------
.. r31_grade_pins.rst  The grade with release 1.0's pins, and its clock trim
.. ----------------------------------------------------------------------------

====================================================================
r31 and r32: the grade with release 1.0's pins, and its clock trim
====================================================================

Run r30 found the grade's abstract unequal to release 1.0's: the floorplan
had placed the pins anew from the grade's netlist. From commit 691e357 the
grade's floorplan gives every pin the layer, shape and status that it has
in release 1.0's floorplan DEF, which make builds first (``pin template:
2078 pins as in build/../flow/floorplan/phlox_iq.def``); the PINS section
of the grade's floorplan DEF then equals release 1.0's.

**Run r31** is ``make grade-route`` at that commit. Every stage ran again
from the floorplan. The last functional round ended at +16.0 ps setup and
+11.3 ps hold, but the tree, built from other pin positions than in run
r29, reached 20 register clock pins at 319.4 ps at SS, under the window's
320 ps (spread 36.5 ps).

**Run r32** is ``make grade-final`` at commit 70af42c. The grade's
functional ECO round now takes ``grade_1g25/flow/grade_clock_trim.tcl`` as
its edits: before its repair, every ``clk`` register pin that arrives before
323 ps at SS has its leaf buffer moved to the RVT flavour of the same cell,
in place (``clock trim: 131 clk pins before 323.0 ps, 14 leaf buffers to
RVT``). The round's repair then held hold. This is release 1.2's layout.

============================  ==========================  ==========================
Figure                        r29                         r32
============================  ==========================  ==========================
pins                          placed anew; 2,007 of       release 1.0's; LEF equal
                              2,080 differ from release   to release 1.0's
                              1.0's
setup, last functional round  +31.8 ps                    +16.5 ps
hold, last functional round   +11.0 ps                    +11.3 ps
gap run, SS, failing          none, worst +24.8 ps        none, worst +22.6 ps
SLVT share                    18.2%                       16.1%
clock pins, SS (own check)    328.4 to 347.7 ps, skew     323.1 to 355.9 ps, skew
                              19.4 ps                     32.8 ps
standard cell area            13,718 um2                  13,693 um2
routed utilization            62.0%                       61.9%
============================  ==========================  ==========================

The worst path of each class on the routed database (gap run,
``gap_r32/class_worst.txt``): the loop into ``fast_ready`` +23.4 ps, the
SRAM read address +41.3 ps, the ready table +30.1 ps, the slow update
+39.0 ps, the dispatch flags +31.0 ps, the flush input +22.6 ps.

Both equivalence legs proved run r32's netlists equal to release 1.1's
patched RTL (``make grade-equiv``, each EQUIVALENT). ``make grade-checks``
passed every check on run r32's layout: floorplan and scan (10 of 10),
the clock window (0 of 11,947 ``clk`` pins outside 320 to 380 ps), SLVT
16.09%, utilization 61.9%, the shift through all 16 chains, both
four-state runs, the final-netlist checks (BIST of all 16 SRAMs with and
without the injected fault, the workload, the shift, the four-state run),
the hand-off SDC checks and the LEF comparison with release 1.0's (2,080
pins, 0 differences). The floorplan and scan check first reported a break
of chain 5 after 291 flops where the shift passed: high-effort repair had
put a ``CKINVDCx20`` on that scan link, which the check's chain trace did
not pass. The trace now passes clock inverters, as its scan-enable trace
already did (commit 0bc41ac), and the chain is whole.

Run r32's layout has no whole sign-off run: one takes about two hours
here, which the session's time did not allow after run r30. Run r33 is
the partial sign-off that was run on it.
