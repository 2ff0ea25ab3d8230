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

- Two mutants survive the draws of every release, one in each draw, and
  the sign-off command proves neither equivalent within its time. Neither
  changes a port, so neither can be caught by a better test. Run r38's
  report names them as follows, and the records of releases 1.0 to 1.2 name
  the same two by kind.

  ======================  ================================================================
  draw                    survivor and why no test sees it
  ======================  ================================================================
  all modules, mutant 13  ``u_wakeup.divide_tag[3]`` inverted at its register's output
                          (``phlox_wakeup.sv``, the divide's destination tag). The
                          inverted output also feeds the register's hold multiplexer, so
                          the stored bit toggles in every cycle while the tag is held.
                          The tag is captured at the end of stage 1 and read only in the
                          broadcast cycle, stage 19. After 17 toggles the inverted
                          output shows the captured bit again, so the fast bus carries
                          the right tag.
                          A proof needs 19 cycles of depth and is not reached in the
                          sign-off's minute.
  control, mutant 94      ``u_queue3.u_payload_hi.rd_en`` stuck at 1 in ``bist_mode ?
                          bist_rd_en : rd_en`` (``phlox_payload_ram.sv``). The macro then
                          reads in every functional cycle, but its data reaches
                          ``iss_payload`` only through a register clocked in the cycle
                          after a grant, when the read enable is 1 in both designs. Only
                          the SRAMs' read power rises, which no function test can see,
                          and the sign-off did not set the mutant aside as an idle read.
  ======================  ================================================================

  Both rest on reasoning, on the mutated netlist that the sign-off writes
  (the XOR of the tag bit feeds the broadcast's AND and the hold
  multiplexer alike) and on the bench's passing runs, not on a proof. A
  counter snapshot that keeps following the count while the acknowledge is
  high survived an earlier draw of release 1.0 (run r11). It returns a value
  within the range the specification allows, but breaks the crossing rule
  that the snapshot is held while it crosses, and no function test can see
  it.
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

4. Release 1.1
==============

Release 1.1's bench and model are patches in ``eco/``, applied with the
RTL's to a copy of the sources, so that release 1.0's bench stays as it is.
The reference model gains the ``THROTTLE`` register, the crossing of
``LIMIT`` with its window and the throttle rule, and the bench judges the
candidates of every write's window as it does for ``PORT_EN``. The twelve
runs keep their names, and each of release 1.0's runs is followed by throttle
cases, listed below. All twelve take about 12 s together in Verilator.

==============================  ==============================================================
run                             throttle cases after release 1.0's
==============================  ==============================================================
``+test=random``                random traffic at random ``LIMIT`` 1 to 7, with port enables
                                changed and, with ``+seed=2``, flushes
``+test=flush``                 random traffic with flushes at ``LIMIT`` above 0
``+test=core_reset``            core reset alone at ``LIMIT`` 5 in mid-traffic, four reset
                                lengths, a read and a write during the reset, and a write
                                whose window reaches past the first grant after it
``+test=apb_reset``             APB reset alone at ``LIMIT`` 5 in mid-traffic, a write
                                attempted during it, a read in the first cycle after it,
                                then a write that governs as usual
``+test=apb``                   ``THROTTLE`` read and written with its upper bits set;
                                steps of +1, +4 and -1 from every ``LIMIT`` in mid-traffic,
                                each write's address and direction left on the bus after it
``+test=bist``                  a BIST start with ``PORT_EN`` 0x01 and ``LIMIT`` 7 refused
                                three times, and accepted with every port disabled
``+test=late``                  random traffic with many dependents at ``LIMIT`` above 0
``+test=muldiv``                the starvation rule on port 2 against eight multiplies at
                                every ``LIMIT`` and eight phases, and traffic rich in
                                multiplies and divides
``+test=latency``               the longest dispatch-to-issue time of each port at every
                                ``LIMIT`` and phase, against the specification's bound
``+test=directed``              every ``LIMIT`` 0 to 7 under saturating operand-ready
                                traffic to all eight queues, alone and with three
                                ``PORT_EN`` masks; idle load lanes carrying a waiting
                                micro-op's tag in every queue
==============================  ==============================================================

Under saturating traffic the bench asserts, for every cycle from the gate's
release, that no port grants in a throttled cycle, that a port with a
requester grants in every unthrottled cycle in which it is enabled, that
exactly *n* ports are throttled, and that each port grants 8 − *n* times in
every window of eight cycles. The sweep measured 8.0, 7.0 and so on down
to 1.0 micro-ops a cycle at ``LIMIT`` 0 to 7. The latency cases measured
each port's longest time equal to the specification's bound at every
``LIMIT``, so the bench reaches the worst case that the specification
derives. ``+test=workload`` is unchanged and gives 6.0 micro-ops a cycle.

The results of the ECO's sign-off run (run r23) are given below. The bench
of that run held one waiting micro-op in each queue for the idle-lane case.
The function checks of commit 8f905de, which fills every entry, gave the
figures in parentheses.

===========================  ========================================================
check                        result
===========================  ========================================================
bench                        16 of 16 items passed, every run BENCH PASS
coverage                     passed: 100% of 588 lines and 204 branches (90% needed)
mutants                      passed: 28 of 30 mutants caught over all modules (29 of
                             30) and 19 of 20 in control logic (19 of 20)
gatesim                      24 of 24 items passed: every run on the synthesized
                             and the final netlist, from three random starts and
                             from all ones
workload figures             ``uops_per_cycle`` 6.0, ``virus_start_ns`` 134,
                             ``virus_end_ns`` 190, as in release 1.0
===========================  ========================================================

The two mutants that survive the bench of commit 8f905de are release 1.0's
known survivors (section 3): the divide tag bit in the divider pipeline and
the SRAM read enable stuck at 1 outside BIST.

The project's checks on the ECO's layout (``make throttle-checks``, run
r22) passed, as listed below.

===========================  ========================================================
check                        result
===========================  ========================================================
floorplan and scan           passes: utilization 61.9%, pins inside the die, 16
                             chains of 751 and 752 flops
clock window                 332.1 to 351.0 ps, skew 18.9 ps; the 16 new ``clk``
                             flops at 340.2 to 351.0 ps
SLVT share                   25.79%
scan shift                   16 chains, 0 errors
four-state run               on the patched RTL and its netlist: 707 core and 58 APB
                             cycles, 144 issues, no control output unknown
final-netlist checks         BIST of all 16 SRAMs with and without the injected
                             fault, the workload at 6.0 a cycle, the shift through
                             all 16 chains, the four-state run
hand-off LEF                 equal to release 1.0's, 2,080 pins, 0 differences
===========================  ========================================================

The bench was seen to fail on three faults made by hand in
``phlox_throttle``: the phase off by one, one port too many throttled, and
the capture register loaded without the stable bit. Two mutants survived the
first draw on release 1.1, a fast-bus valid stuck at 1 in one entry of
queue 7 and the stable bit decoded without ``PSEL``. The held bus after each
``THROTTLE`` write and the idle-lane case were added for them, the latter
with every entry of every queue waiting from commit 8f905de on. Made by
hand, the first fault now fails ``+test=directed`` in entries 0, 7, 13 and
19 of queue 7, and the second fails ``+test=apb``. The project's checks on the ECO's layout
(``make throttle-checks``) were each seen to fail with
``THROTTLE_BREAK=1``.

Known weaknesses of release 1.1's bench are these.

- The throttle cases run at one clock ratio, 10 ns against 847 ps. The
  window of a ``LIMIT`` write is checked at that ratio only.
- An APB reset of a single ``pclk`` edge, which may leave ``LIMIT`` as it
  was, is not driven. The interface requires two edges or more.
- The three stand-alone runs ``+test=throttle``, ``+test=throttle_write``
  and ``+test=throttle_reset`` stay in the bench for debugging but are not
  among its twelve runs, because the sign-off allows twelve. Their cases
  run inside the twelve.


5. Release 1.2, the 1.25 GHz grade
==================================

The grade's function is release 1.1's, and so are its bench and reference
model: ``tb/``, ``model/`` and release 1.1's bench patch are locked for the
grade, which adds no test. The grade's design description gives ``clk`` at
0.800 ns, so the sign-off runs the twelve runs of release 1.1's bench at
800 ps against ``pclk`` at 10 ns, a clock ratio of 12.5. The bench takes the
``LIMIT`` and ``PORT_EN`` windows from the clocks it runs, so their checks
hold at that ratio too, which the interface restates at 800 ps (section
4.4).

The first function check of the grade was the locked bench at 800 ps alone
(run r25): every run BENCH PASS, 6.0 micro-ops a cycle. The results of the
whole sign-off run of release 1.2's layout (run r34) are given below; the
earlier run r30, on run r29's layout, gave the same.

===========================  ========================================================
check                        result
===========================  ========================================================
lock                         3 of 3 items passed: the bench, model and release 1.1's
                             patches equal the locked copies
bench                        16 of 16 items passed at 800 ps, every run BENCH PASS
coverage                     passed: 100% of 588 lines and 204 branches (90% needed)
mutants                      passed: 29 of 30 caught over all modules and 19 of 20
                             in control logic; one survivor in each draw, mutant
                             13 (``u_wakeup.divide_tag[3]`` inverted) and mutant
                             94 (``u_queue3.u_payload_hi.rd_en`` stuck at 1),
                             neither of which changes a port (section 3)
gatesim                      24 of 24 items passed, on the synthesized and the final
                             netlist of release 1.2's layout (run r32)
workload figures             ``uops_per_cycle`` 6.0, ``virus_start_ns`` 131,
                             ``virus_end_ns`` 185
===========================  ========================================================

The function checks of CI (lock, design, bench, coverage and mutants of the
grade's configuration) gave the same results in clean clones of commits
8f0bdf2 and 6bcec7e.

The project's ``tb/pending`` lists no bench item. No RTL was changed for
the grade, so every mutant is one of release 1.1's.

Known weaknesses of the grade's verification are these, besides release
1.1's.

- The sign-off's ``rtl`` check judged 40 of its 38,953 compare points, the
  credit counters, by 20,000 random cycles rather than by proof (runs r28
  and r34), after high-effort repair rebuilt their cones. The project's equivalence
  proved the grade's synthesized netlist equal to the RTL and its final
  netlist equal to the synthesized one, so the layout is proved by the
  chain of the two.
- The bench runs at one clock ratio for the grade, 10 ns against 800 ps.

6. Release 1.3, the 24-entry derivative
=======================================

The derivative's function is release 1.1's with 24 entries a queue, and
its bench and reference model are release 1.1's, locked and unchanged. The
bench reads the entry count from ``ID`` (bits 15:8) and accepts 12 to 24,
and the model holds up to 24 entries, so every run checks credits, wakeup,
select and issue at 24 entries without a new test. The first function
check was the locked bench on the derivative's copy alone (run r36). The
results of the whole sign-off runs of its final layout (runs r38 and r40,
equal in every function figure) are given below.

===========================  ========================================================
check                        result
===========================  ========================================================
lock                         3 of 3 items passed
bench                        16 of 16 items passed at 847 ps, every run BENCH PASS
coverage                     passed: 100% of 588 lines and 204 branches (90% needed)
mutants                      passed: 29 of 30 caught over all modules and 19 of 20
                             in control logic; one survivor in each draw, mutant
                             13 (``u_wakeup.divide_tag[3]`` inverted) and mutant
                             94 (``u_queue3.u_payload_hi.rd_en`` stuck at 1),
                             neither of which changes a port (section 3)
gatesim                      24 of 24 items passed, on the synthesized and the final
                             netlist
workload figures             ``uops_per_cycle`` 6.0, ``virus_start_ns`` 141,
                             ``virus_end_ns`` 211, 1,711 cycles
===========================  ========================================================

The derivative adds checks of its own, each seen to fail on a bad input.

======================================  ========================================================
check                                   seen to fail on
======================================  ========================================================
entry check (``make e24-check-``        release 1.0's and release 1.2's synthesized netlists,
``entries``)                            20 entries a queue (160 ``fast_ready`` flops)
bump model check (``make e24-check-``   release 1.0's routed DEF, whose die and straps give
``bumps``)                              another model than ``e24/bumps.toml``
hand-off LEF against the routed DEF     ``E24_LEF_BREAK=defpin`` (one pin shape moved by a
(``make e24-check-handoff-lef``)        48 nm track), and the derivative's LEF against release
                                        1.0's routed DEF
pin edges and order against release     ``E24_LEF_BREAK=order`` (two neighbouring scan inputs
1.0's floorplan (the same target)       on the north edge swapped)
======================================  ========================================================

The final-netlist checks on the derivative's layout passed in runs r39,
r40 and r41: BIST of all 16 SRAMs with and without the injected fault, the
workload at 6.0 a cycle in 1,712 cycles, the shift through all 16 chains,
and the four-state runs on the RTL and both netlists. ``tb/pending`` lists
no bench item. The hand-off LEF check passed on run r40's views, 2,078
signal pins equal to the routed DEF's and none out of release 1.0's order,
and failed with each ``E24_LEF_BREAK`` and against release 1.0's DEF.

Known weaknesses of the derivative's verification are those of section 3,
which hold for every release, and the following. The sign-off's ``rtl`` check
rests 40 of 45,421 compare points (the credit counters) on random cycles,
which the project's two equivalence legs prove at 24 entries. The hand-off
LEF check leaves VDD and VSS out of its comparison with the DEF, because
the abstract's supply ports are windows of the grid and not its straps.
It reads only rectangles in the DEF's pins, which is all that this layout
has.

7. Release 1.4, the control crossings
=====================================

Release 1.4 is the derivative with its control crossings mended
(*Phlox-IQ Specification*, section 20). The locked bench and model stay as
they are. Its cases of the crossings are a patch to the bench in the
derivative's copy, listed below. Each is a case of *Phlox-IQ Interface*
that release 1.3's RTL breaks.

===========  ============================================  ==========================================
Run          Case                                          Checked
===========  ============================================  ==========================================
apb          two ``ERROR`` writes of 0x2 with 0 and 1      ``ERROR`` reads 0 in reads whose access
             idle ``pclk`` cycles between them, a new      phase starts 4, 7 and 10 ``pclk`` cycles
             ``SLOT_CONFLICT`` set between the clears      after the second write
bist         a refused start, a flush that frees the       the second start is accepted: ``BUSY``,
             entry, and a second start with 0 and 1 idle   then ``DONE`` with the expected fail bits
             cycles after the first
apb_reset    an APB reset alone of 2 to 5 low edges        ``BIST_STATUS`` (``DONE``) and ``ERROR``
             after a march and a slot conflict, then one   (``SLOT_CONFLICT``) read true with
             read set up in *E* + 1 to *E* + 4             ``apb_pslverr`` 0 from *E* + 1 on
apb_reset    an ``ERROR`` clear whose access phase ends    the clear takes effect
             at the edge before an APB reset acts
apb_reset    an APB reset of one low edge with the clear   ``ERROR`` still reads 0x2
             toggles set and ``SLOT_CONFLICT`` set
core_reset   an APB reset during a core reset, then a      each ends with ``apb_pslverr`` 1 and a
             ``BIST_STATUS`` read and ``BIST_CTRL`` and    read with data 0; no trace after the core
             ``ERROR`` writes set up in *E* + 1 and        reset
             *E* + 2
apb          two ``THROTTLE`` writes with 0 and 1 idle     each limit governs within its own window,
             cycles between them, also in the              or the first never when the second's
             ``throttle_write`` run                        setup phase follows at once (section 5.6)
===========  ============================================  ==========================================

``make e24-crossing-cases`` runs the apb, bist, apb_reset and core_reset
runs with the simulator on the derivative's copy, where each must end
BENCH PASS, and on the same copy with the crossing and response patches
taken back out, which is release 1.3's RTL, where each must end BENCH FAIL
on its own case.
On release 1.3's RTL the second clear and the second start are lost, reads
set up in *E* + 1 to *E* + 3 return 0, and every transfer during the core
reset ends without the error (run r42). The check itself was seen to fail
both ways, with ``-expect fail`` on the mended copy and ``-expect pass`` on
release 1.3's. CI runs it.

The sign-off's function results on release 1.4's final layout (run r43)
are given below.

===========================  ========================================================
check                        result
===========================  ========================================================
lock                         3 of 3 items passed
bench                        16 of 16 items passed at 847 ps, every run BENCH PASS
coverage                     passed: 100% of lines and branches (90% needed)
mutants                      passed: 28 of 30 caught over all modules and 19 of 20
                             in control logic. Survivors: mutant 4
                             (``|apb_reset_trail`` stuck at 0 in the toggles'
                             hold), which a later case kills, and mutants 15 and
                             94, release 1.3's two survivors of section 3 under
                             new numbers
gatesim                      24 of 24 items passed, on the synthesized and the final
                             netlist
workload figures             ``uops_per_cycle`` 6.0, ``virus_start_ns`` 141,
                             ``virus_end_ns`` 211, 1,711 cycles
===========================  ========================================================

Mutant 4 holds the toggle receivers only while the core sees the toggles'
reset, without the three trailing cycles. It changes a port only after an
APB reset of a single low edge, when the toggles return to 0 at the edge at
which their reset ends and both reach the core together. The apb_reset run
then gained that case: with the clear toggles set and ``SLOT_CONFLICT``
set, an APB reset of one low edge must leave ``ERROR`` at 0x2. It fails on
the mutated RTL and passes on release 1.4's. The apb_reset run also holds a
clear whose access phase ends at the edge before an APB reset acts, which
must take effect (review table, K1). The release run (run r44) judged the
bench with both cases.

Known weaknesses of these cases are as follows. The second conflict of the
clear case falls at one point only (D1 in *w* + 7). The refusal of the
first start is seen only through the final status, since back-to-back
writes leave no room for a read between them. Each register of the APB
reset case meets every count of low edges from 2 to 5, but each setup
offset meets only two of them, and the wait state of a transfer set up in
*E* + 1 is not checked. In the core reset case ``apb_prdata`` is checked on
reads alone, and the core reset starts 5 ``pclk`` cycles before the first
APB reset and ends 7 after the last transfer, so the cycles in which either
outcome is allowed are not reached. The crossings check of the sign-off
judges the crossings' structure; that each toggle's edges are two ``pclk``
cycles apart, and the snapshot steady when it is taken, rests on the bench
and on the reasoning of the specification, section 20.

8. Release 1.5, the APB reset's response
========================================

Release 1.5 is release 1.4 with the APB slave's response masked during the
APB reset (*Phlox-IQ Specification*, section 21). Its case is a patch to
the bench in the derivative's copy, the last case of the apb_reset run,
listed below. It is a case of *Phlox-IQ Interface*, section 6.2, that
releases 1.0 to 1.4 break.

===========  ============================================  ==========================================
Run          Case                                          Checked
===========  ============================================  ==========================================
apb_reset    a master that ``presetn`` does not reset      ``apb_pready`` low 8 ns into every
             holds a ``PORT_EN`` write of 0x0F, a          ``pclk`` cycle from *A* + 2 to *E* + 1;
             ``PORT_EN`` read and a ``DISPATCHED`` read    each transfer answered by *A* + 1 or in
             through an APB reset alone of 2 to 5 low      *E* + 2 to *E* + 12 with ``apb_pslverr``
             edges, each with its setup phase in *A* − 1   0; reads return 0xFF and the model's
             to *A* + 3, the counter read also from        count; a write answered after the reset
             *A* − 6, one reset a transfer, traffic off    reads back 0x0F, one answered before it
                                                           0xFF
===========  ============================================  ==========================================

``make e24-crossing-cases`` runs this case with the crossing cases of
section 7. On the derivative's copy every run must end BENCH PASS. On the
copy with the response patch taken back out, which is release 1.4's RTL,
the apb_reset run must end BENCH FAIL on this case, and on the copy with
the crossing patch taken out as well, which is release 1.3's RTL, on both
its cases. On release 1.4's RTL a write and a read set up in *A* + 1 and a
counter read set up in *A* − 3 see ``apb_pready`` high in *A* + 2 (run
r45). On the mended copy a held ``PORT_EN`` access is answered in *E* + 3
and a held counter read in *E* + 7. The check was seen to fail both ways,
with ``-expect fail`` on the mended copy and ``-expect pass`` on release
1.4's RTL, and a case list that names no run of the bench stops it. CI
runs it.

The sign-off's function results on release 1.5's final layout (run r46)
are given below.

===========================  ========================================================
check                        result
===========================  ========================================================
lock                         3 of 3 items passed
bench                        16 of 16 items passed at 847 ps, every run BENCH PASS
coverage                     passed: 100% of lines and branches (90% needed)
mutants                      passed: 29 of 30 caught over all modules and 19 of 20
                             in control logic. Survivors: mutants 15 and 94, the
                             two of section 3
gatesim                      24 of 24 items passed, on the synthesized and the final
                             netlist
workload figures             ``uops_per_cycle`` 6.0, ``virus_start_ns`` 141,
                             ``virus_end_ns`` 211, 1,711 cycles
===========================  ========================================================

No mutant of run r46's draw fell in the response mask. A mask stuck at its
inactive value behaves as release 1.4's RTL, on which the case fails.

Known weaknesses of the case are as follows. The setup offsets and the
counts of low edges follow one fixed pattern, so each pair of them is met
at most once, and ``presetn`` is never low at a single edge in this case.
The counter form of the defect needs a counter read whose access phase
lasts about five ``pclk`` cycles, as it does at the bench's clocks (it was
also run at ``clk`` periods of 0.8 to 1.03 ns), but the case does not check
that length. Only ``apb_pready`` is watched during the reset, not
``apb_pslverr``, ``apb_prdata`` or a response while ``apb_psel`` is low.
With traffic off the model's port enables are never compared, so the
timing of the reset's return to 0xFF in the model is not checked here. The
older check of ``test_apb_reset`` ("apb_pready raised during APB reset")
samples at the rising edge and sets its transfer up only once the reset is
active, which is why it never saw this defect; it stays as it is.
