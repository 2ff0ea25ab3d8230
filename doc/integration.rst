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

1. Views
========

The views below come from the final routed database of the same run.

============================  ====================================================
view                          contents
============================  ====================================================
``phlox_iq.gds``              layout, with the 16 payload SRAMs as empty cells of
                              the macro's name, to be replaced by the memory
                              layout at chip assembly
``phlox_iq.lef``              abstract of the block
``phlox_iq.slow.lib``         timing model at SS (0.63 V, 100 C)
``phlox_iq.fast.lib``         timing model at FF
``phlox_iq.v``                layout netlist, with scan
``phlox_iq.slow.spef``        parasitics of the routed block, maximum RC
``phlox_iq.fast.spef``        parasitics of the routed block, minimum RC
``func.sdc``, ``shift.sdc``   the constraints of the two modes
============================  ====================================================

Each timing model is written in its own session with one corner loaded, and
from constraints without the driving cells that name the slow library, so
that the fast view carries fast clock-to-output times.

2. Outline, pins and supplies
=============================

The die is 112.86 by 225.72 um, twice as tall as wide. Dispatch and credit
pins are on the west edge, issue pins on the east edge, load tags, flush and
training on the south edge, and APB, scan, ``pclk`` and ``presetn`` on the
north edge. ``clk`` and ``rst_n`` enter at the southwest corner.

Signals use M1 to M7. M8 and M9 hold a mesh of VDD and VSS straps 1.6 um
wide, alternating every 5 um, so that two straps of each rail lie under any
20 um bump pad. The block expects the package's VDD and VSS bumps as one
50 um array from the die origin, the first site at (12.5, 12.5) um, with VDD
where the two site indices add up to an even number and VSS where odd. The
static IR drop limit of the specification is 3% at 1.25 times the
power-virus power for this level; a level above it adds its own drop, so the
limit must be shared between the levels.

3. Clocks and resets
====================

``clk`` must reach the block's clock pin with the latency that the core's
other blocks see at their pins. The block's own insertion from its ``clk``
pin to every register and SRAM clock pin is 320 to 380 ps at SS. ``pclk`` is
asynchronous to ``clk``.

``rst_n`` and ``presetn`` are asynchronous, active low and synchronized
inside. At power-up both must be asserted together, and ``presetn`` must have
acted for at least three ``pclk`` edges before ``rst_n`` is released, because
the port enables in the APB domain reach the core only after the APB reset.
The dispatching stage must share ``rst_n``, so that its credit counters are
at zero when the block returns ``ENTRIES`` credits 8 cycles after its
internal reset ends.

4. Test
=======

Full scan uses 16 chains, ``scan_in[k]`` to ``scan_out[k]``, balanced to
within one flop, with ``scan_en`` held high while shifting. Both clocks are
driven at 100 MHz in phase during shift. The ``pclk`` flops lead one chain
and are followed by a lockup latch. The chain order is written by the flow
(``build/flow/stitch/scan_chains.txt``) for the test program. The functional
inputs are held low while shifting.

Memory BIST is started by an APB write with every port disabled and the
queues empty, and reports done and a fail bit for each of the 16 macros.
