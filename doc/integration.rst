..
   ----------------------------------------------------------------------------
   integration.rst  Notes for chip integration
   ----------------------------------------------------------------------------

==============================
Phlox-IQ integration notes
==============================

Phlox-IQ is delivered as one hardened block, ``phlox_iq``, with the views
that ``make handoff`` writes into ``build/handoff``. This note gives what the
core's integrator needs beyond the interface document, *Phlox-IQ interface*.
The block is not signed off: section 9 lists what is open.

1. Views
========

Every view below comes from the final routed database of run r11, built by
the flow of commit d9d838d. None of them is committed. They are rebuilt by
``make final`` and ``make handoff`` from a clean checkout.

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
southwest corner.

Signals use M1 to M7. M8 and M9 carry a VDD and VSS mesh (M8 straps of 2 um
every 6 um for each rail, M9 straps of 4 um every 10 um). The grid was
designed for one 50 um bump array with VDD and VSS alternating, whose site
(*i*, *j*) lies at (6.43 + 50\ *i*, 12.86 + 50\ *j*) um from the die origin,
VDD where *i* + *j* is even. The array is centred on the die, and the core's
bump array must be placed so. The die holds 15 sites, 8 VDD and 7 VSS, and
at least 82% of each 20 um pad lies on the die.

The specification's static IR drop limit is 3% at 1.25 times the
power-virus power. The block is flat and takes the whole of it, 2.4% at the
power-virus power, for its own grid from the bumps to the cells. The drop
of the package and of the core's grid above the bumps comes on top, so the
level above must budget it separately.

3. Clocks
=========

``clk`` reaches every register and SRAM clock pin 342.0 to 373.1 ps after
the block's ``clk`` pin at SS, without derates (run r11, on the extracted
layout), which is inside the specification's window of 320 to 380 ps. The
mean is 355.2 ps and the spread 31.1 ps. ``pclk`` reaches its 111
registers 118.8 to 125.8 ps after its pin. The core matches its neighbours'
latency by driving the block's ``clk`` pin with the latency that the other
blocks' pins see, less the block's mean insertion. The port budgets count
from the mean clock arrival at the registers, so the core's own timing of
the ports uses the same reference.

4. Port timing
==============

The table compares the SS model of run r11 with the specification's budgets,
read at 10 ps transitions and 4 fF of load outside the block. The mean
clock arrival at the registers in the model's session is 333.4 ps for
``clk`` and 89.7 ps for ``pclk``. For an input, the model allows the period
less the mean arrival, the worst pin's setup time and the 25 ps setup
uncertainty. For an output, the worst pin's clock-to-output, raised by the
5% late derate, is counted from the mean arrival, and the period less the
uncertainty remains. The model's arcs carry no OCV derate, so the core must
derate them like those of its own cells.

================  ==========  ============================  ===========  ==========
Port group        Budget ps   Model at SS, worst pin        Allowed ps   Margin ps
================  ==========  ============================  ===========  ==========
dispatch, input   340         setup 85.1, disp_dst_tag[3]   403.5        +63.5
load tags, input  465         setup -130.4, ld_tag[3]       619.0        +154.0
flush, input      425         setup 12.9, flush_rob[2]      475.7        +50.7
credits, output   340         646.5, credit_count[1]        476.6        +136.6
issue, output     380         635.3, iss_src1_tag[47]       488.3        +108.3
training, output  425         594.6, train_rob[26]          531.1        +106.1
APB, input        5,000       setup 817.8, apb_paddr[11]    9,067.5      +4,067.5
APB, output       5,000       333.1, apb_prdata[22]         9,714.9      +4,714.9
================  ==========  ============================  ===========  ==========

The model's margins are wider than the sign-off's, which applies the 5%
derates to the clock paths as well. The flush input has the least room in
the sign-off, as section 9 shows. Against a minimum input delay of 0 and the
8 ps hold uncertainty, the SS model leaves +13.4 ps of hold on dispatch
(``disp_payload[434]``), +50.8 ps on flush, +64.7 ps on the load tags and
+32.5 ps on the APB inputs. Dispatch hold is the thinnest, so the core's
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
   runs, about 5,900 cycles of ``clk``.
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
back in the SRAM column at x = 88.6 to 100.8 um. At chip assembly the empty
cell is replaced by the memory's layout of the same name and size
(6.08 by 16.8 um), whose pins must match the LEF used here: every signal pin
on the macro's west edge on M4, supply bars on M4 across the macro.

9. Known limitations
====================

The block is not signed off. The open items are listed in
``signoff/pending`` and in the README, with their figures.

- Static IR drop of run r11 is 2.80% (VDD) and 3.11% (VSS) against 2.4%,
  at the mirrored SRAMs. The sign-off counts each SRAM at 7.55 mW (6.35 mW
  from the macro's Liberty and the specification's 1.2 mW added); at 1.2 mW
  for each SRAM the same grid reads 1.20% and 1.26% (run r09).
- Setup at SS is met by 2.6 ps, on the flush input. Another placement of
  the same design moves that figure by up to about 25 ps.
- The pins of ``clk`` and ``rst_n`` are centred on the south edge of the
  die, so half of each pin shape (0.12 um) lies outside it. The core's
  wires must reach them from the south.
- The timing models and every figure that involves the SRAMs rest on the
  macro's typical view.
- The SRAMs' write clocks run in every cycle, also in queues that write
  nothing; the specification's power virus writes six of the eight queues.
