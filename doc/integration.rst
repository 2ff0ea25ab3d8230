..
   ----------------------------------------------------------------------------
   integration.rst  Notes for chip integration
   ----------------------------------------------------------------------------

==============================
Phlox-IQ integration notes
==============================

Phlox-IQ is delivered as one hardened block, ``phlox_iq``. The delivered
configuration is release 1.5, the 24-entry derivative with its control
crossings and the APB reset's response mended, whose views ``make
e24-handoff`` writes. Section 14 is its release note, and sections 12 and
13 are those of the derivative and of release 1.4, on which it builds.
This note gives what the core's integrator needs beyond the interface
document, *Phlox-IQ interface*. Sections 1 to 9 describe release 1.0 and
hold for the later releases where their notes name no difference.
Releases 1.0 to 1.4 are superseded, since each answers a transfer set up
in *A* + 1 of an APB reset in *A* + 2, while the reset is active (section
14), and releases 1.0 to 1.3 also break the interface in the four crossing
cases of section 13. They are release 1.0 (run r17), release 1.1 with the
issue throttle as a functional ECO (section 10), release 1.2, the 1.25 GHz
grade (section 11), release 1.3, the 24-entry derivative (section 12), and
release 1.4 (section 13). Their views are written by ``make handoff``,
``make grade-handoff`` and ``make e24-handoff`` at commit 6f5f166, and
release 1.4's by ``make e24-handoff`` at commit 90ab319.

1. Views
========

Every view below comes from the final routed database of run r16, built by
the flow of commit cee8ed1 and signed off in run r17. None of them is
committed. They are rebuilt by ``make final`` and
``make handoff HANDOFF_RELEASE=1.0`` from a clean checkout, and release
1.1's by ``make handoff``.

================================  ==============================================================
View                              Contents
================================  ==============================================================
``phlox_iq.gds``                  layout, with the 16 payload SRAMs as empty cells named
                                  ``fakeregfile_32x46``, to be replaced at chip assembly
``phlox_iq.lef``                  abstract: size, signal pins on their edges and layers, VDD
                                  and VSS pins on M8 and M9 at the bump sites, obstructions
                                  on M1 to M9
``phlox_iq.slow.lib``             timing model at SS (0.63 V, 100 C)
``phlox_iq.typical.lib``          timing model at TT (0.70 V, 25 C), with the leakage
``phlox_iq.fast.lib``             timing model at FF (0.77 V, 0 C)
``phlox_iq.v``                    layout netlist, with the scan flops and chains
``phlox_iq.{slow,typical,fast}``  parasitics of the routed block for each corner (the kit has
``.spef``                         one set of extraction rules, so the three are equal)
``func.sdc``, ``shift.sdc``       the constraints of the two modes
``scan_chains.txt``               the order of the 16 scan chains
================================  ==============================================================

Each timing model is written in a session of its own with one corner
loaded, from the functional constraints without the driving cells, so that
the fast model carries fast clock-to-output times. The models hold no
dynamic power: the netlist and SPEF serve for that. The SRAM has a typical
view only, which every model uses with its arcs derated by 10%, so every
figure of the models is an estimate, as each model's comment states.

The two constraint files are generated from the mode constraints of the
repository, which are read on the final database with the parasitics of all
three corners and written back as plain SDC commands. A port delay counts
from the mean clock arrival at the registers, so every delay in these files
names as its ``-reference_pin`` the clock pin of the register of its clock
nearest that mean at all three corners. The header of each file names these
pins.
``make check-handoff-sdc`` reads each file alone on the hand-off netlist and
SPEF and compares it with the mode constraints read on the same views. The
clocks, the arrival at every input, the required time at every output and
the worst setup and hold slack of each port group must agree within 0.1 ps
at each corner, the commands held must be the same, and reading the file
must give no warning.

2. Outline, pins and supplies
=============================

The die is 112.86 by 225.72 um, twice as tall as wide. Dispatch and credit
pins are on the west edge (M4), issue pins on the east edge (M4), load tags,
flush and training on the south edge (M5), and APB, scan, ``pclk`` and
``presetn`` on the north edge (M5). ``clk`` and ``rst_n`` enter at the
southwest corner, on M5 at the south edge. Every pin shape lies wholly
inside the die, in the DEF and in the LEF alike (``tests/floorplan_check``
and ``make check-handoff-lef``).

Signals use M1 to M7. M8 and M9 carry a VDD and VSS mesh (M8 straps of 2 um
every 6 um for each rail, M9 straps of 4 um every 10 um). The grid was
designed for one 50 um bump array with VDD and VSS alternating, whose site
(*i*, *j*) lies at (6.43 + 50\ *i*, 12.86 + 50\ *j*) um from the die origin,
VDD where *i* + *j* is even. The array is centred on the die, and the core's
bump array must be placed so. The die holds 15 sites, 8 VDD and 7 VSS, and
at least 82% of each 20 um pad lies on the die. The SRAM pairs are centred on
their strips, and that spacing, with this bump array, is what the drop
figures below rest on.

The specification's static IR drop limit is 3% at 1.25 times the
power-virus power. The block is flat and takes the whole of it, 2.4% at the
power-virus power, for its own grid from the bumps to the cells. The drop
of the package and of the core's grid above the bumps comes on top, so the
level above must budget it separately. The block's own drop in run r17 is
1.72% (VDD) and 2.07% (VSS), at 145.0 mW in the power-virus window, with
each SRAM at its Liberty's 5.7 mW. At the specification's 1.2 mW for each
SRAM the grid reads 0.71% and 0.75%.

3. Clocks
=========

``clk`` reaches every register and SRAM clock pin 331.8 to 350.9 ps after
the block's ``clk`` pin at SS, without derates (run r16, on the extracted
layout), which is inside the specification's window of 320 to 380 ps. The
mean is 341.4 ps and the spread 19.2 ps. ``pclk`` reaches its 111
registers 121.8 to 136.0 ps after its pin. The core matches its neighbours'
latency by driving the block's ``clk`` pin with the latency that the other
blocks' pins see, less the block's mean insertion. The port budgets count
from the mean clock arrival at the registers, so the core's own timing of
the ports uses the same reference.

4. Port timing
==============

The table compares the SS model of run r16 with the specification's budgets,
read at 10 ps transitions and 4 fF of load outside the block, the pin's own
capacitance added. The mean clock arrival at the registers in the model's
session is 319.5 ps for ``clk`` and 98.9 ps for ``pclk``. For an input, the
model allows the period less the mean arrival, the worst pin's setup time
and the 25 ps setup uncertainty. For an output, the worst pin's
clock-to-output, raised by the 5% late derate, is counted from the mean
arrival, and the period less the uncertainty remains. The model's arcs carry
no OCV derate, so the core must derate them like those of its own cells.

================  ==========  ============================  ===========  ==========
Port group        Budget ps   Model at SS, worst pin        Allowed ps   Margin ps
================  ==========  ============================  ===========  ==========
dispatch, input   340         setup 100.8, disp_pred_last   401.7        +61.7
                              [4]
load tags, input  465         setup -125.9, ld_tag[5]       628.4        +163.4
flush, input      425         setup 11.4, flush_rob[2]      491.1        +66.1
credits, output   340         631.8, credit_count[31]       478.1        +138.1
issue, output     380         662.8, iss_valid[3]           445.6        +65.6
training, output  425         608.1, train_valid[7]         503.0        +78.0
APB, input        5,000       setup 817.6, apb_paddr[11]    9,058.5      +4,058.5
APB, output       5,000       342.3, apb_prdata[28]         9,714.5      +4,714.5
================  ==========  ============================  ===========  ==========

The output figures are read from the model's tables by interpolation and
agree with a timing run of the model in a small wrapper netlist. The
model's margins are wider than the sign-off's, which applies the 5% derates
to the clock paths as well. Against a minimum input delay of 0 and the 8 ps
hold uncertainty, the SS model leaves +16.6 ps of hold on dispatch
(``disp_payload[86]``), +40.1 ps on flush, +74.9 ps on the load tags and
+38.4 ps on the APB inputs. Dispatch hold is the thinnest, so the core's
dispatch registers should launch no earlier than the mean arrival.

5. Resets
=========

``rst_n`` and ``presetn`` are asynchronous, active low and synchronized
inside. At power-up both must be asserted together, and ``presetn`` must
have acted for at least three ``pclk`` edges before ``rst_n`` is released,
because the port enables in the APB domain reach the core only after the
APB reset. The dispatching stage must share ``rst_n``, so that its credit
counters are at zero when the block returns ``ENTRIES`` credits 8 cycles
after its internal reset ends. The interface document gives what a reset of
one domain alone does.

6. Scan
=======

Full scan uses 16 chains, ``scan_in[k]`` to ``scan_out[k]``, of 751 flops
(chains 0 to 8) and 750 flops (chains 9 to 15). While shifting, ``scan_en``
is held high, which also opens every clock gate, and ``clk`` and ``pclk`` are
both driven at 100 MHz in phase. The functional inputs are held low, and the
functional outputs are strobed after the last shift edge. The ``pclk``
flops lead one chain and are followed by a lockup latch. The flops of
ASAP7's scan cell have only an inverted output, so a chain inverts its data
where its parity is 1.

The chain order is in ``scan_chains.txt``: a ``chain`` line gives each
chain's index, scan input and output, flop and latch count and parity, and
an ``element`` line each flop in shift order, with its cell, clock and
inversion.

7. Memory BIST
==============

BIST runs a march over all 32 words of all 16 SRAMs at once from the APB
registers of the interface document:

1. Write ``PORT_EN`` to 0 and wait until the dispatching stage has no slot
   in flight and every queue has returned its credits.
2. Write 1 to ``BIST_CTRL.START``.
3. Poll ``BIST_STATUS``. ``REFUSED`` means that the start found traffic or
   an enabled port; repeat from step 1. ``BUSY`` stays set while the march
   runs, about 325 cycles of ``clk``.
4. When ``DONE`` is set, ``FAIL`` holds one bit for each macro: bit
   16 + 2\ *q* is the low macro of queue *q*, bit 17 + 2\ *q* its high macro.
5. Write ``PORT_EN`` back to enable the ports.

A slot dispatched while BIST runs is dropped with its credit returned and
sets ``ERROR.BIST_DROP``. A core reset stops the march.

8. SRAM layout replacement
==========================

The 16 macros are ``u_queue``\ *q*\ ``.u_payload_lo.u_macro`` and
``u_queue``\ *q*\ ``.u_payload_hi.u_macro``. In the GDS each is an instance
of an empty cell named ``fakeregfile_32x46``. The low macros are placed
unmirrored (R0) and the high macros mirrored about the y axis (MY), back to
back in the SRAM column at x = 88.61 to 100.77 um, each pair centred on its
queue's strip. Each macro's write clock comes from a clock gate beside it,
``u_write_gate``, and its read clock from a buffer of its own. At chip assembly the empty
cell is replaced by the memory's layout of the same name and size
(6.08 by 16.8 um), whose pins must match the LEF used here: every signal pin
on the macro's west edge on M4, supply bars on M4 across the macro.

9. Known limitations
====================

Release 1.0's figures rest on the following, and the later releases' on
the same kinds of estimate.

- The timing models and every figure that involves the SRAMs rest on the
  macro's typical view, and the SRAMs' power on its Liberty's clock pin
  energy, which the sign-off counts above the specification's 1.2 mW.
- The drop figures hold for the bump array of section 2. Another origin of
  the array raised the worse rail's drop to 2.33% or more in the grid
  analysis (specification, Power grid).
- Setup at SS is met by 21.6 ps, on the flush input. Another placement of
  the same design moved the flush paths by up to about 25 ps in earlier
  runs.
- The SRAMs' read clocks run in every cycle, also in queues that issue
  nothing, because the read enable comes too late for a clock gate.

10. Release 1.1
===============

Release 1.1 adds the issue throttle through which the chip's power manager
limits issue below the power-virus level. Firmware writes the limit *n*
into ``THROTTLE.LIMIT``, and in every cycle *n* of the eight ports are kept
from granting, on a pattern that rotates over the ports. The register, the
rule and the crossing are given in the interface document, sections 3.9,
4.4, 4.5 and 6.4. The block was changed as a functional ECO on release
1.0's routed database, so its outline, pins and the placement of every
release 1.0 cell are unchanged (*Phlox-IQ Specification*, section 17).

The changes that reach the integrator are listed below.

==========================  ==================================================
Item                        Release 1.1 against release 1.0
==========================  ==================================================
ports                       unchanged, names, widths, sides and layers alike
LEF                         byte for byte release 1.0's
``THROTTLE`` (0x014)        new, RW, ``LIMIT`` in bits 2:0, reset value 0;
                            an unmapped address at release 1.0
``ID``                      0x5048_1402, ``VERSION`` 0x02
``presetn``                 every assertion must be sampled low at two
                            ``pclk`` edges or more, so that ``LIMIT``
                            returns to 0
latency and throughput      as release 1.0 at ``LIMIT`` 0, the power-on value;
                            at *n* > 0 as in the table below
starvation rule             its two cycles count only cycles in which the
                            port is enabled and not throttled
timing views                rewritten from the ECO's layout; the port
                            timing table below
scan                        16 chains of 751 and 752 flops; the ``pclk``
                            flops lead chain 10, ahead of its lockup latch
==========================  ==================================================

The requirements' bound of six cycles from dispatch to issue and their six
micro-ops a cycle hold only at ``LIMIT`` 0. At a nonzero limit the longest
time from dispatch to issue of an operand-ready micro-op that is the oldest
ready in its queue, and the throughput bound, are those of the
specification's section 16.5, repeated below. From ``LIMIT`` 3 on the bound
of six cycles holds on no port. Firmware that needs the release 1.0
guarantees must keep ``LIMIT`` at 0. The block's power figures and its
IR drop sign-off are at ``LIMIT`` 0, the worst case.

=================================  ====  ====  ====  ====  ====  ====  ====  ====
``LIMIT`` *n*                      0     1     2     3     4     5     6     7
=================================  ====  ====  ====  ====  ====  ====  ====  ====
ports 0, 1 and 4 to 7, cycles      4     5     6     7     8     9     10    11
port 2, cycles                     6     7     8     9     10    10    10    11
port 3, cycles                     5     6     7     8     9     9     10    11
throughput, micro-ops a cycle      6     6     6     5     4     3     2     1
=================================  ====  ====  ====  ====  ====  ====  ====  ====

The port timing of release 1.1's SS model is given below, computed as in
section 4 (``make port-timing``, from the views of run r22). The mean clock
arrival at the registers is 319.6 ps for ``clk`` and 100.4 ps for
``pclk``.

================  ==========  ============================  ===========  ==========
Port group        Budget ps   Model at SS, worst pin        Allowed ps   Margin ps
================  ==========  ============================  ===========  ==========
dispatch, input   340         setup 100.8, disp_pred_last   401.6        +61.6
                              [4]
load tags, input  465         setup -125.9, ld_tag[5]       628.3        +163.3
flush, input      425         setup 11.4, flush_rob[2]      491.0        +66.0
credits, output   340         631.9, credit_count[31]       478.1        +138.1
issue, output     380         662.8, iss_valid[3]           445.7        +65.7
training, output  425         611.8, train_valid[7]         499.2        +74.2
APB, input        5,000       setup 1,104.2, apb_paddr[9]   8,770.4      +3,770.4
APB, output       5,000       342.1, apb_prdata[28]         9,716.2      +4,716.2
================  ==========  ============================  ===========  ==========

Two rows moved by more than a picosecond. The APB inputs now also feed the
``THROTTLE`` decode and the copied read-data cones, whose cells the ECO
placed in free sites, so their setup time grew by 230 to 360 ps. The training outputs
came 3.7 ps later at ``train_valid[7]`` and up to 10.4 ps later on other
bits (``train_rob[62]``), because their registers share clock leaves with
new throttle flops, and the added load delays those leaves. Hold against a
minimum input delay of 0 is +16.6 ps on dispatch (``disp_payload[86]``),
+40.2 ps on flush, +75.0 ps on the load tags and +48.4 ps on the APB
inputs. ``clk`` reaches every register and SRAM clock pin 332.1 to 351.0 ps
after its pin at SS (release 1.0: 331.8 to 350.9 ps), and ``pclk`` its 115
registers 122.2 to 137.7 ps after its pin.

11. Release 1.2, the 1.25 GHz grade
===================================

Release 1.2 is release 1.1's function laid out again from synthesis and
closed at 800 ps (1.25 GHz), for a core whose neighbouring blocks run at the
same grade. It is a drop-in for release 1.1's slot: the outline, pins, pin
order, layers, bump array and power grid are release 1.0's, and its LEF
equals release 1.0's (*Phlox-IQ Specification*, section 18). ``make
grade-handoff`` writes its views into ``build/grade_1g25/handoff_1.0``, to
which ``build/handoff_1.2`` links: the same set as in section 1, from the
grade's final database, each timing model and SPEF in a session of its own
with one corner loaded, from the grade's constraints at 800 ps.

==========================  ==================================================
Item                        Release 1.2 against release 1.1
==========================  ==================================================
``clk``                     800 ps; ``pclk`` and the shift clocks stay at
                            10 ns
ports                       unchanged, names, widths, sides and layers alike
LEF                         equal to release 1.0's (checked)
register map, ``ID``        unchanged, ``VERSION`` 0x02
latency and throughput      unchanged in cycles, at every ``LIMIT``
port budgets                each the 1.18 GHz figure times 800/847, rounded
                            up to the ps: the table below
write windows               ``PORT_EN`` from *w* + 2 to *w* + 4 as before;
                            a ``LIMIT`` write governs from *w* + 17 to
                            *w* + 19 (*w* + 16 to *w* + 18 at 847 ps)
timing views                written from the grade's layout and constraints
scan                        16 chains of 751 and 752 flops; the 114
                            ``pclk`` flops lead chain 0, ahead of its lockup
                            latch (chain 10 at release 1.1); the chain
                            order is new
power and drop              152.6 mW in the power-virus window (145.1 at
                            release 1.1); drop 1.84% VDD, 2.19% VSS; both
                            measured on release 1.2's layout (run r34)
==========================  ==================================================

The port budgets of the grade, counted from the mean clock arrival at the
registers as before, and what remains inside the block:

================  ==========  ==========  ================================
Port group        1.18 GHz    1.25 GHz    Inside the block at 1.25 GHz
================  ==========  ==========  ================================
dispatch, input   340 ps      322 ps      453 ps
load tags, input  465 ps      440 ps      335 ps
flush, input      425 ps      402 ps      373 ps
credits, output   340 ps      322 ps      453 ps
issue, output     380 ps      359 ps      416 ps
training, output  425 ps      402 ps      373 ps
APB, both         5 ns        5 ns        4,975 ps
================  ==========  ==========  ================================

The port timing of release 1.2's SS model is given below, computed as in
section 4 but at 800 ps and the grade's budgets (``make
grade-port-timing``, from the views of release 1.2's layout, run r32's).
The mean clock arrival at the registers in the model's session is 312.1 ps
for ``clk`` and 88.6 ps for ``pclk``.

================  ==========  ============================  ===========  ==========
Port group        Budget ps   Model at SS, worst pin        Allowed ps   Margin ps
================  ==========  ============================  ===========  ==========
dispatch, input   322         setup 62.5, disp_pred_last    400.4        +78.4
                              [4]
load tags, input  440         setup -128.8, ld_tag[9]       591.7        +151.7
flush, input      402         setup -15.6, flush_rob[0]     478.5        +76.5
credits, output   322         616.3, credit_count[16]       440.0        +118.0
issue, output     359         625.7, iss_dst_valid[0]       430.1        +71.1
training, output  402         569.1, train_rob[57]          489.5        +87.5
APB, input        5,000       setup 850.1, apb_paddr[9]     9,036.3      +4,036.3
APB, output       5,000       302.2, apb_prdata[27]         9,746.3      +4,746.3
================  ==========  ============================  ===========  ==========

Every port group keeps a margin of 71.1 ps or more in the model, which,
like release 1.1's, carries no OCV derate. Hold against a minimum input
delay of 0, with 8 ps of uncertainty, is +6.8 ps on dispatch
(``disp_payload[72]``), +43.0 ps on flush (``flush_valid``), +59.0 ps on the
load tags (``ld_tag[15]``) and +33.4 ps on the APB inputs
(``apb_pwdata[7]``). The dispatch inputs' hold margin is thin: the top
should give them a minimum input delay of 0 or more, and no negative one,
in its own timing (the sign-off's hold at FF inside the block is +9.2 ps on
the same pin, run r34). ``clk`` reaches every register and SRAM clock pin
323.1 to 355.9 ps after its pin at SS, skew 32.8 ps (release 1.1: 332.1 to
351.0 ps), and ``pclk`` its 115 registers 114.0 to 126.1 ps after its pin
(the project's clock window check, run r32).

Release 1.2's layout (run r32), whose views these are, passed its whole
sign-off (run r34) and the release run from a clean checkout (run r35),
and its LEF equals release 1.0's: release 1.2 is signed off. The
throttle of release 1.1 is the chip's means of keeping issue below the
power-virus level at the faster clock. Everything that this section does
not name is as in release 1.1: the register map, the reset rules, the scan
interface, the BIST and the SRAM replacement.

12. Release 1.3, the 24-entry derivative
========================================

Release 1.3 is release 1.1's function with 24 entries a queue at 847 ps,
for a core variant with a larger out-of-order window (*Phlox-IQ
Specification*, section 19). It is laid out anew in an outline of its own,
so it is not a drop-in for the slot of releases 1.0 to 1.2. It was signed
off by its release run from a clean checkout (run r41, SIGNOFF PASS); its
record run (run r40) passed 28 checks and failed on a stale pending row
alone. It is superseded by release 1.4 (section 13), which keeps its slot,
pins and bumps.

The views are the set of section 1, written from the final database of the
release run's clean checkout, commit 6f5f166, whose final DEF equals
that of runs r38 to r40 (MD5 025e7894...). Each timing model and SPEF comes
from a session of its own with one corner loaded, from the functional
constraints at 847 ps without the driving cells.

================================  ==============================================================
View                              Release 1.3
================================  ==============================================================
``phlox_iq.gds``                  the derivative's layout, the 16 SRAMs as empty
                                  ``fakeregfile_32x46`` cells
``phlox_iq.lef``                  the derivative's own abstract, ``SIZE 120.96 BY 241.92``; its
                                  2,078 signal pins equal the routed DEF's shape for shape and
                                  keep release 1.0's edges and order (``make
                                  e24-check-handoff-lef``)
``phlox_iq.{slow,typical,fast}``  timing models at SS, TT and FF, and the parasitics of each
``.lib``, ``.spef``               corner
``phlox_iq.v``                    layout netlist with the scan flops and chains
``func.sdc``, ``shift.sdc``       both modes in plain commands, each read alone on the views
                                  by ``make check-handoff-sdc``
``scan_chains.txt``               the order of the 16 chains
================================  ==============================================================

The changes that reach the integrator are listed below.

==========================  ==================================================
Item                        Release 1.3 against release 1.1
==========================  ==================================================
outline                     120.96 by 241.92 um, 29,262.64 um2 (release 1.1:
                            112.86 by 225.72 um)
LEF                         the derivative's own; pins as below
ports                       unchanged in names, widths, edges, layers and
                            order; each pin's place along its edge is
                            release 1.0's scaled by 1.0718 and put on the
                            nearest track
``ID``                      0x5048_1802 (``ENTRIES`` 24, ``VERSION`` 0x02)
credits                     24 a queue after a core reset, returned as one
                            count 8 cycles after the internal reset ends
register map                unchanged but ``ID``
latency and throughput      unchanged in cycles, at every ``LIMIT``
port budgets                release 1.0's (section 4)
clock window                353.2 to 374.5 ps at SS, about 22 ps later than
                            release 1.0's
scan                        16 chains of 886 and 887 flops; the 114 ``pclk``
                            flops lead chain 14, ahead of its lockup latch;
                            the chain order is new
SRAMs                       the same 16 macros, in pairs centred on their
                            strips, in the column at x = 96.72 to 108.88 um
power and drop              150.5 mW in the power-virus window; drop 1.61%
                            VDD, 2.20% VSS
==========================  ==================================================

The pins lie as follows on the derivative's die, in um from its southwest
corner.

==================================  ======  ========  ========================
Group                               Pins    Edge      Span along the edge
==================================  ======  ========  ========================
``disp_``                           804     west      y = 69.0 to 152.8
``credit_``                         40      west      y = 38.8 to 215.8
``iss_``                            1,008   east      y = 4.9 to 222.5
``ld_``                             27      south     x = 37.6 to 51.8
``flush_``                          9       south     x = 37.4 to 76.3
``train_``                          72      south     x = 37.7 to 80.2
``clk``, ``rst_n``                  2       south     x = 2.12 and 3.18
``apb_``                            81      north     x = 2.4 to 120.2
``scan_``                           33      north     x = 0.8 to 60.3
``pclk``, ``presetn``               2       north     x = 101.00 and 103.07
==================================  ======  ========  ========================

The supply bumps are release 1.0's 50 um checkerboard of 20 um pads,
centred on the die. Site (*i*, *j*) lies at (10.48 + 50\ *i*, 20.96 +
50\ *j*) um from the die origin, with *i* = 0 to 2 and *j* = 0 to 4, so the
first site is (10.48, 20.96) um and carries VDD, and a site is VDD where
*i* + *j* is even. That gives 8 VDD and 7 VSS sites, every pad wholly on
the die, and the die centre (60.48, 120.96) um is a VSS site. The LEF gives
the sites as M9 pins. The core's bump array must be placed so, because the
drop figures rest on it.

The port timing of the derivative's own SS and FF models (``make
e24-port-timing``, from the views of run r41, equal to run r40's) is given below, computed as
in section 4 at release 1.0's budgets. The mean clock arrival at the
registers in each model's session is 340.7 ps for ``clk`` and 70.6 ps for
``pclk`` at SS, and 211.1 ps and 47.0 ps at FF.

================  ==========  ============================  ===========  ==========
Port group        Budget ps   Model at SS, worst pin        Allowed ps   Margin ps
================  ==========  ============================  ===========  ==========
dispatch, input   340         setup 46.1, disp_pred_last    435.2        +95.2
                              [3]
load tags, input  465         setup -116.1, ld_valid[2]     597.4        +132.4
flush, input      425         setup -26.8, flush_rob[4]     508.1        +83.1
credits, output   340         670.0, credit_count[27]       459.2        +119.2
issue, output     380         640.7, iss_rob[14]            490.0        +110.0
training, output  425         634.6, train_rob[56]          496.4        +71.4
APB, input        5,000       setup 829.1, apb_paddr[11]    9,075.3      +4,075.3
APB, output       5,000       359.9, apb_prdata[20]         9,667.7      +4,667.7
================  ==========  ============================  ===========  ==========

================  ==========  ============================  ===========  ==========
Port group        Budget ps   Model at FF, worst pin        Allowed ps   Margin ps
================  ==========  ============================  ===========  ==========
dispatch, input   340         setup 6.0, disp_pred_last[5]  604.9        +264.9
load tags, input  465         setup -107.3, ld_valid[2]     718.2        +253.2
flush, input      425         setup -12.5, flush_rob[4]     623.4        +198.4
credits, output   340         365.1, credit_count[27]       649.7        +309.7
issue, output     380         376.0, iss_valid[0]           638.3        +258.3
training, output  425         371.8, train_valid[7]         642.7        +217.7
APB, input        5,000       setup 394.9, apb_paddr[11]    9,533.1      +4,533.1
APB, output       5,000       178.5, apb_prdata[26]         9,834.6      +4,834.6
================  ==========  ============================  ===========  ==========

Setup is judged at SS, where every port group keeps 71.4 ps or more. Hold
against a minimum input delay of 0, with 8 ps of uncertainty, is given
below for both models.

================  ==================================  ==================================
Input group       SS model, worst pin                 FF model, worst pin
================  ==================================  ==================================
dispatch          +10.4 ps, ``disp_payload[445]``     +11.9 ps, ``disp_payload[522]``
flush             +51.1 ps, ``flush_rob[6]``          +34.0 ps, ``flush_rob[6]``
load tags         +89.3 ps, ``ld_tag[19]``            +31.0 ps, ``ld_tag[4]``
APB               +34.5 ps, ``apb_pwdata[6]``         +10.6 ps, ``apb_pwdata[6]``
================  ==================================  ==================================

``clk`` reaches every register and SRAM clock pin 353.2 to 374.5 ps after
its pin at SS, mean 365.0 ps and skew 21.4 ps (the project's clock window
check, run r41). Release 1.0's window is 331.8 to 350.9 ps, mean 341.4 ps
(section 3), so the derivative's pins come about 22 ps later and its mean
23.6 ps later. ``pclk`` reaches its 115 registers 104.1 to 112.4 ps after
its pin. The block's power-virus power is 150.5 mW, of which the SRAMs
draw 92.0 mW, and its own static drop is 1.61% on VDD and 2.20% on VSS
against 2.4% (run r40).

Two margins are thin and are kept as margins. Later changes must not
spend them.

- The latest clock pin stands at 374.5 ps, 5.5 ps inside the
  specification's 380 ps, and the whole window is about 22 ps later than
  release 1.0's (runs r38 and r41).
- Hold at FF inside the block is +11.1 ps (run r40), and the dispatch inputs'
  hold in the derivative's own models is +10.4 ps at SS and +11.9 ps at FF,
  the APB inputs' +10.6 ps at FF.

The core's integration differs from release 1.1's in the following.

- The derivative needs a slot of its own, 120.96 by 241.92 um, planned
  from its LEF, with the bump array of this section.
- The core's clock tree must balance the block's ``clk`` pin against a
  mean insertion of 365.0 ps, 23.6 ps longer than release 1.0's 341.4 ps,
  by driving that pin earlier, so that the port budgets keep their
  reference.
- The dispatching stage's credit counters must start at 24 for each queue
  after a core reset and hold up to 24 (``credit_count`` stays 5 bits a
  queue), and firmware that reads the entry count must take it from
  ``ID`` bits 15:8.
- The dispatch and APB inputs must keep a minimum input delay of 0 or
  more in the core's timing, since their hold margins are the thinnest.

Everything else is as in release 1.1: the register map but ``ID``, the
throttle and its guarantees, the reset rules, the scan interface, the BIST
sequence and the SRAM replacement with the same cell and pins.

13. Release 1.4, the control crossings
======================================

Release 1.4 is release 1.3 with the clock crossings of the APB control
mended (*Phlox-IQ Specification*, section 20), and release 1.5 (section 14)
supersedes it. It meets *Phlox-IQ Interface* as written in the four cases
that releases 1.0 to 1.3 break: a second ``ERROR`` clear of one bit or a
second BIST start written within one idle ``pclk`` cycle of the first is
acted on, the first transfers after an APB reset alone see the core's true
``BIST_STATUS`` and ``ERROR``, a transfer to a core register during a core
reset ends with the error also right after an APB reset, and a counter
read never takes a snapshot while it changes. It is a drop-in for release
1.3's slot: the outline, the pins (the routed DEF's ``PINS`` section is
release 1.3's byte for byte), the bump array and the register map are
release 1.3's, and ``ID`` still reads 0x5048_1802. It is signed off: the
whole sign-off with ``--record`` (run r43) and the release run from a clean
checkout (run r44) both ended SIGNOFF PASS. ``make e24-handoff`` at
commit 90ab319 writes its views into ``build/e24/handoff_1.0``, to which
``build/handoff_1.4`` links.

The views are the set of section 1, written from the final database of the
release run's clean checkout, commit 90ab319, whose final DEF equals that of
runs r42 and r43 (MD5 57bb1731...). Each timing model and SPEF comes from a
session of its own with one corner loaded, from the functional constraints
at 847 ps without the driving cells. Every view but the LEF and the bump
pins is new, because the layout was made again from synthesis.

The changes that reach the integrator are listed below.

==========================  ==================================================
Item                        Release 1.4 against release 1.3
==========================  ==================================================
``ERROR`` clears, BIST      every write acts, however close to the one
starts                      before it, within the windows of interface 4.4
status after an APB reset   true from the first transfer served
error during a core reset   also right after an APB reset
counter read across a core  the snapshot or the error, never a mixed word
reset
outline, LEF, pins, bumps   unchanged
register map, ``ID``        unchanged, 0x5048_1802
latency, throughput,        unchanged
throttle
scan                        16 chains of 886 and 887 flops; the 107 ``pclk``
                            flops lead chain 13; the chain order is new
clock window                321.9 to 361.2 ps at SS, mean 341.0 ps, 24.0 ps
                            earlier than release 1.3's
power and drop              151.3 mW in the power-virus window; drop 1.61%
                            VDD, 2.23% VSS
==========================  ==================================================

The port timing of release 1.4's own SS and FF models (``make
e24-port-timing``, from the views of run r43) is given below, computed as
in section 4 at release 1.0's budgets. The mean clock arrival at the
registers in each model's session is 319.1 ps for ``clk`` and 85.6 ps for
``pclk`` at SS, and 200.2 ps and 54.0 ps at FF.

================  ==========  ============================  ===========  ==========
Port group        Budget ps   Model at SS, worst pin        Allowed ps   Margin ps
================  ==========  ============================  ===========  ==========
dispatch, input   340         setup 85.6, disp_pred_last    417.3        +77.3
                              [3]
load tags, input  465         setup -92.3, ld_tag[11]       595.2        +130.2
flush, input      425         setup 11.2, flush_rob[4]      491.7        +66.7
credits, output   340         638.0, credit_count[3]        471.2        +131.2
issue, output     380         626.4, iss_valid[0]           483.4        +103.4
training, output  425         596.0, train_rob[36]          515.3        +90.3
APB, input        5,000       setup 767.5, apb_paddr[5]     9,121.9      +4,121.9
APB, output       5,000       258.7, apb_prdata[2]          9,789.0      +4,789.0
================  ==========  ============================  ===========  ==========

================  ==========  ============================  ===========  ==========
Port group        Budget ps   Model at FF, worst pin        Allowed ps   Margin ps
================  ==========  ============================  ===========  ==========
dispatch, input   340         setup 24.4, disp_pred_last    597.4        +257.4
                              [3]
load tags, input  465         setup -88.6, ld_tag[1]        710.4        +245.4
flush, input      425         setup 7.9, flush_rob[5]       613.9        +188.9
credits, output   340         355.5, credit_count[15]       648.9        +308.9
issue, output     380         369.3, iss_valid[2]           634.4        +254.4
training, output  425         377.3, train_rob[36]          626.0        +201.0
APB, input        5,000       setup 364.2, apb_paddr[5]     9,556.8      +4,556.8
APB, output       5,000       134.0, apb_prdata[2]          9,888.3      +4,888.3
================  ==========  ============================  ===========  ==========

Setup is judged at SS, where every port group keeps 66.7 ps or more. Hold
against a minimum input delay of 0, with 8 ps of uncertainty, is given
below for both models.

================  ==================================  ==================================
Input group       SS model, worst pin                 FF model, worst pin
================  ==================================  ==================================
dispatch          +26.5 ps, ``disp_payload[175]``     +20.5 ps, ``disp_payload[175]``
flush             +73.6 ps, ``flush_rob[6]``          +39.8 ps, ``flush_rob[3]``
load tags         +87.2 ps, ``ld_tag[3]``             +35.0 ps, ``ld_tag[16]``
APB               +40.2 ps, ``apb_pwdata[4]``         +14.2 ps, ``apb_pwdata[4]``
================  ==================================  ==================================

``clk`` reaches every register and SRAM clock pin 321.9 to 361.2 ps after
its pin at SS, mean 341.0 ps and skew 39.3 ps (the project's clock window
check, run r43), 24.0 ps earlier on average than release 1.3's 365.0 ps.
The earliest pin is 1.9 ps inside the specification's 320 ps. ``pclk``
reaches its 108 registers 108.9 to 118.0 ps after its pin. Hold at FF
inside the block is +12.2 ps (run r43). These are the margins that later
changes must not spend, in place of release 1.3's.

The core's integration is release 1.3's (section 12), with these views,
except that the core's clock tree must balance the block's ``clk`` pin
against a mean insertion of 341.0 ps instead of 365.0 ps. Firmware may
write ``ERROR`` and ``BIST_CTRL`` back to back.


14. Release 1.5, the APB reset's response
=========================================

Release 1.5 is the delivered configuration. It is release 1.4 with the APB
slave's response masked while the APB reset is active (*Phlox-IQ
Specification*, section 21), so ``apb_pready`` is low in every cycle from
*A* + 2 to *E* + 1, as *Phlox-IQ Interface*, section 6.2, requires.
Releases 1.0 to 1.4 answer a transfer whose setup phase is in *A* + 1 in
*A* + 2, and the reset then discards it. A transfer that the master holds
through the reset is served after it. It is a drop-in for release 1.4's
slot: the outline, the pins (the routed DEF's ``PINS`` section is release
1.4's byte for byte), the bump array and the register map are release
1.4's, and ``ID`` still reads 0x5048_1802. It is signed off: the whole
sign-off with ``--record`` (run r46) and the release run from a clean
checkout (run r47) both ended SIGNOFF PASS. ``make e24-handoff`` writes its
views into ``build/e24/handoff_1.0``, to which ``build/handoff_1.5``
links.

The views are the set of section 1, written from the final database of the
release run's clean checkout, commit 9455f04, whose final DEF equals that of
runs r45 and r46 (MD5 51b55024...). Each timing model and SPEF comes from a
session of its own with one corner loaded, from the functional constraints
at 847 ps without the driving cells. Every view but the LEF and the bump
pins is new, because the layout was made again from synthesis.

The changes that reach the integrator are listed below.

==========================  ==================================================
Item                        Release 1.5 against release 1.4
==========================  ==================================================
APB during an APB reset     ``apb_pready`` and ``apb_pslverr`` low from
                            *A* + 2 to *E* + 1; a held transfer is served
                            after the reset
outline, LEF, pins, bumps   unchanged
register map, ``ID``        unchanged, 0x5048_1802
latency, throughput,        unchanged
throttle, crossings
scan                        16 chains of 886 and 887 flops; the 107 ``pclk``
                            flops lead chain 13; the chain order is new
clock window                334.7 to 363.5 ps at SS, mean 353.4 ps, 12.4 ps
                            later than release 1.4's
power and drop              151.9 mW in the power-virus window; drop 1.61%
                            VDD, 2.22% VSS
==========================  ==================================================

The port timing of release 1.5's own SS and FF models (``make
e24-port-timing``, from the views of run r46) is given below, computed as
in section 4 at release 1.0's budgets. The mean clock arrival at the
registers in each model's session is 329.3 ps for ``clk`` and 67.4 ps for
``pclk`` at SS, and 205.3 ps and 43.9 ps at FF.

================  ==========  ============================  ===========  ==========
Port group        Budget ps   Model at SS, worst pin        Allowed ps   Margin ps
================  ==========  ============================  ===========  ==========
dispatch, input   340         setup 62.4, disp_dst_tag[38]  430.3        +90.3
load tags, input  465         setup -115.7, ld_tag[1]       608.4        +143.4
flush, input      425         setup -24.4, flush_rob[1]     517.1        +92.1
credits, output   340         664.9, credit_count[31]       453.2        +113.2
issue, output     380         644.2, iss_dst_tag[45]        474.9        +94.9
training, output  425         591.8, train_rob[62]          529.9        +104.9
APB, input        5,000       setup 831.9, apb_paddr[11]    9,075.7      +4,075.7
APB, output       5,000       293.4, apb_prdata[30]         9,734.3      +4,734.3
================  ==========  ============================  ===========  ==========

================  ==========  ============================  ===========  ==========
Port group        Budget ps   Model at FF, worst pin        Allowed ps   Margin ps
================  ==========  ============================  ===========  ==========
dispatch, input   340         setup 14.1, disp_pred_last    602.6        +262.6
                              [5]
load tags, input  465         setup -102.1, ld_tag[1]       718.8        +253.8
flush, input      425         setup -10.4, flush_rob[1]     627.1        +202.1
credits, output   340         359.8, credit_count[31]       649.5        +309.5
issue, output     380         381.1, iss_valid[3]           627.1        +247.1
training, output  425         352.1, train_rob[62]          657.6        +232.6
APB, input        5,000       setup 391.5, apb_paddr[8]     9,539.6      +4,539.6
APB, output       5,000       146.0, apb_pready             9,865.6      +4,865.6
================  ==========  ============================  ===========  ==========

Setup is judged at SS, where every port group keeps 90.3 ps or more. Hold
against a minimum input delay of 0, with 8 ps of uncertainty, is given
below for both models.

================  ==================================  ==================================
Input group       SS model, worst pin                 FF model, worst pin
================  ==================================  ==================================
dispatch          +11.2 ps, ``disp_payload[69]``      +9.6 ps, ``disp_payload[69]``
flush             +62.9 ps, ``flush_rob[6]``          +34.8 ps, ``flush_rob[6]``
load tags         +81.3 ps, ``ld_tag[9]``             +29.3 ps, ``ld_tag[13]``
APB               +32.4 ps, ``apb_pwdata[5]``         +10.4 ps, ``apb_pwdata[5]``
================  ==================================  ==================================

``clk`` reaches every register and SRAM clock pin 334.7 to 363.5 ps after
its pin at SS, mean 353.4 ps and skew 28.8 ps (the project's clock window
check, run r46). ``pclk`` reaches its 108 registers 93.6 to 99.9 ps after
its pin. Hold at FF inside the block is +11.2 ps (run r46). Dispatch input
hold keeps +9.6 ps in the FF model, the thinnest of these margins, which
later changes must not spend.

The core's integration is release 1.4's (section 13), with these views,
except that the core's clock tree must balance the block's ``clk`` pin
against a mean insertion of 353.4 ps instead of 341.0 ps. An APB transfer
that overlaps the start of an APB reset either completes by *A* + 1, with
its effect, or shows no response until the reset ends and is served after
it if the master still holds it.
