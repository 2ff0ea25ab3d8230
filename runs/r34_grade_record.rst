.. ----------------------------------------------------------------------------
.. r34_grade_record.rst  Whole sign-off of release 1.2's layout, recorded
.. ----------------------------------------------------------------------------

======================================================================
r34: whole sign-off of release 1.2's layout, with ``--record``
======================================================================

Run r34 is the whole sign-off run of the grade's configuration on run r32's
layout, release 1.2's, with ``--record``:

.. code-block:: text

   signoff run signoff/phlox_iq_1g25.toml -j 4 --record --out build/signoff/phlox_iq_1g25

It ran in the working tree at commit 722319c, whose flow had built the
layout (its final DEF, MD5 d55b56dc..., equals the one that a clean clone
built again in run r35), with the record item taken out of
``signoff/pending`` beforehand, since a whole run judges it. The rows it
wrote and the emptied pending list are commit 6595170. The run took 124
minutes on four threads; its own process peaked at 9.9 GB, the machine at
20.8 GB while a clean clone ran the flows of run r35 beside it in the first
25 minutes. The four checks that read the timing modes in full (clocks,
exceptions, constrained, sdc) ended last, at 124 minutes; their timing
sessions of the two modes at SS, one thread each, ran about 70 minutes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS phlox_iq_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from the sign-off's report:

==================================  ==================  =================
figure                              r34 (layout r32)    r30 (layout r29)
==================================  ==================  =================
setup, func, SS                     +26.8 ps            +35.7 ps
setup, func, TT and FF              +113.1, +154.6 ps   n/a
hold, func, SS, TT and FF           +25.4, +16.3,       +11.2 ps at FF
                                    +9.2 ps
setup and hold, shift, worst        +724.5 ps, +11.6    n/a
                                    ps (FF)
power-virus power (TT)              152.6 mW            152.5 mW
of which SRAMs, clock network,      96.9, 7.6, 2.3 mW   96.9, 7.6, 2.3 mW
leakage
static drop, VDD and VSS            1.84%, 2.19%        1.81%, 2.19%
clock latency (mean, SS), skew      333.3 ps, 24.6 ps   336.1 ps, 20.3 ps
port skew, clk at SS                13.6 ps (at most    n/a
                                    40)
clock slew, worst (TT)              25.1 ps             n/a
cell area (sign-off)                13,572 um2          13,597 um2
wire length                         835,713 um          821,618 um
cells after synthesis, sized        80,480; 79,812      80,480
cells                               without buffers
==================================  ==================  =================

The worst setup path at SS starts at ``flush_rob[0]`` and ends at
``u_queue6.younger[12]``; the worst hold path at FF runs from
``disp_payload[72]`` to ``u_dispatch.slot_payload[0][72]``, the same pin
that gives the dispatch input its thin hold margin in the SS model
(+6.8 ps, integration notes, section 11).

The ``rtl`` check again rests 40 of its 38,953 compare points, the credit
counters of the queues, on 64 random runs of 20,000 cycles rather than on a
proof; the project's two equivalence legs prove them (run r35, as in run
r32). Mutants caught 29 of 30 and 19 of 20 in control logic; the two
survivors are release 1.0's known two (the divide tag bit
``u_wakeup.divide_tag[3]`` inverted, and the SRAM read enable stuck at 1
outside BIST). The DRC deck ran on 56 of the die's 276 windows, its
default draw, as in every earlier sign-off run.

What it decided: release 1.2's own layout, with release 1.0's pins, passes
the whole sign-off; its figures replace run r30's under ``phlox_iq_1g25`` in
``runs/signoff.csv``, and ``signoff/pending`` is empty. The release run
from a clean checkout (run r35) compares against these rows.
