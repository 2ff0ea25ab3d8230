..
   ----------------------------------------------------------------------------
   verification.rst  Testbench, reference model and checks
   ----------------------------------------------------------------------------

===========================
Phlox-IQ verification
===========================

The block is verified by a self-checking top-level testbench (``tb/``) that
compares every port of the design, cycle by cycle, with a cycle-level
reference model (``model/phlox_iq_model.sv``). Both were written from the
specification, *Phlox-IQ specification* and *Phlox-IQ interface*, and not
from the RTL. The same bench runs in Verilator, where the sign-off command
runs it, and in the four-state simulator.

1. Runs
=======

The bench has twelve runs, chosen by plusargs. All twelve take about 5.4 s
together in Verilator.

==============================  ==============================================================
run                             contents
==============================  ==============================================================
``+test=workload``              the queues are filled, then every port issues, every tag bus
                                toggles, all 16 SRAMs are read and six queues' SRAMs written
                                each cycle between ``virus_start_ns`` and ``virus_end_ns``;
                                then six operand-ready micro-ops a cycle over 1,200 cycles
                                give ``uops_per_cycle``
``+test=random +seed=1``        random dependencies over every queue pair and latency class
``+test=random +seed=2``        the same with flushes and port enable changes mixed in
``+test=flush``                 flushes against D0, D1, S, R and I in every queue, for both
                                wrap bits of the flush index, younger and not, with equal
                                and unequal wrap bits; four queues filled to every entry and
                                flushed in each of those cases; flushes against pending
                                multiply and divide broadcasts, a full reorder buffer flushed
                                from the last retired index, 110 flushes at six-wide dispatch
``+test=core_reset``            core reset alone in mid-traffic, the sender released -1, 0,
                                +1 and +3 cycles from the block, dispatch in the first
                                cycle that credits allow
``+test=apb_reset``             APB reset alone in mid-traffic and mid-handshake, an access
                                in the first cycle after it
``+test=apb``                   every register, counters read against a count (each issue
                                counter passes 512), port enables written mid-traffic,
                                unmapped addresses, APB reads during a core reset
``+test=bist +sram_fault=3H``   BIST of all 16 macros with a stuck-at fault in one, refused
                                starts, a dispatch in each cycle around the start
``+test=late``                  late wake and training: source broadcasts -2 to +2 cycles
                                apart in D1 and in the array, equal tags, absent sources
``+test=muldiv``                multiply and divide latency, slot reservation and the
                                starvation rule, divider busy, a divide flushed in its
                                grant cycle, in R and while pending
``+test=latency``               dispatch to issue in 4 cycles, a dependent in every queue
                                pair the next cycle, every entry woken from every bus slot
                                by each source, tag 0 reused
``+test=directed``              two ready entries in one queue, credit return on drops, a
                                slot conflict at every slot pair, a full-queue drop in every
                                queue, the same-group bypass, a load and an ALU tag equal
==============================  ==============================================================

Every run asserts that each dispatched reorder-buffer index issues exactly
once and never after its flush, that credits are conserved for every queue
in every cycle, that no dependent issues before its producer's result is
available for its latency class, and that the bench's load unit sends no tag
of a flushed load after the flush cycle.

2. Results
==========

The sign-off command ran the bench, coverage, mutants and the gate-level
runs on the RTL with the SRAM write clock gates and the layout of run r16
(run r17). The table gives its
results.

===========================  ========================================================
check                        result
===========================  ========================================================
bench                        16 of 16 items passed, every run BENCH PASS
coverage                     passed: 100% of lines and branches (90% needed)
mutants                      passed: 29 of 30 mutants caught over all modules and
                             19 of 20 in control logic; survivors listed below
gatesim                      24 of 24 items passed: every run on the synthesized
                             and the final netlist, from three random starts and
                             from all ones, including BIST of the 16 macros and
                             the workload
workload figures             ``uops_per_cycle`` 6.0, ``virus_start_ns`` 134,
                             ``virus_end_ns`` 190
===========================  ========================================================

The project's own checks ran on the routed netlist of r16
(``make netlist-checks``), in the four-state simulator. The results are
below.

===========================  ========================================================
check                        result
===========================  ========================================================
BIST, fault injected         3 marches accepted, 10 starts refused; all 16 macros
                             written and read over 32 of 32 words, done; only the
                             faulty macro (``u_queue3.u_payload_hi``) fails
BIST, no fault               all 16 macros done, none fails
workload                     ``uops_per_cycle`` 6.0, virus window 135 to 191 ns
scan shift                   16 chains of 750 and 751 flops, 0 errors
four-state run               707 core and 58 APB cycles, 144 issues, no control
                             output unknown after either reset
===========================  ========================================================

The four-state simulator places the virus window one cycle later than
Verilator (135 to 191 ns against 134 to 190 ns) on the RTL and the netlist
alike. Each of these checks was seen to fail on a broken copy of the
netlist (``NETLIST_BREAK=1``: one SRAM's write enable tied low, two scan
inputs swapped, one valid input left unknown), on a missing file and on a
time-out.

The hand-off and floorplan checks added with this release were seen to fail
as listed below.

=====================================  ====================================================
check                                  seen to fail on
=====================================  ====================================================
pin shapes in the DEF                  r11's layout, where ``clk`` and ``rst_n`` stood
(``tests/floorplan_check``)            0.12 um outside the die, and ``-inject outside``
pins in the hand-off LEF               r11's LEF, and ``HANDOFF_LEF_BREAK=outside``
(``make check-handoff-lef``)
hand-off SDCs                          ``HANDOFF_SDC_BREAK=drop`` (one input delay left
(``make check-handoff-sdc``)           out), ``source`` (the helper sourced again) and
                                       ``unmatched`` (a port that does not exist)
grid analysis (``make ir-analysis``)   a power table without the SRAMs, and a bump origin
                                       whose pads have no strap of their rail under them
=====================================  ====================================================

3. Known weaknesses
===================

- Three mutants of the last draws were not caught and are not proved
  equivalent by the sign-off command, two of them in the draws of r11 and
  r17. A
  divide tag bit inverted in the first stage of the divider pipeline flips
  back before it is used 18 cycles later, and an SRAM read enable stuck at 1
  outside BIST reaches no output, so both change no port; this rests on
  reasoning only. A counter snapshot that keeps
  following the count while the acknowledge is high returns a value within
  the range the specification allows, but breaks the crossing rule that the
  snapshot is held while it crosses; no function test can see it.
- A write clock gate whose enable stuck at 1 would clock its SRAM in every
  cycle, which costs power but changes no port, so no function test can see
  it; only the sign-off's power figure would. This rests on reasoning, since
  no mutant of the draws fell there.
- The flushed-divide cases run only in ``+test=muldiv``; random traffic
  seldom flushes a divide in its grant cycle.
- The bench does not probe the fast bus. A broadcast is seen only through
  the consumers that it wakes and through slot reservation.
- The two survivors above and the port enable timing (checked within a
  window of 2 to 5 cycles after an APB write) are the only places where the
  bench accepts more than one cycle.
