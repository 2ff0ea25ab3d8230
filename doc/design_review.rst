=========================================
Phlox-IQ Issue Scheduler: Design Review
=========================================

.. sectnum::
   :suffix: .

Plan review
===========

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. Each fault that could be shown is
listed below with its failing case, its severity, the fix, and the test or
run that covers it. Every fix is part of the *Phlox-IQ Specification*.

====  ==================================  ========  ================================  ==============================
ID    Failing case                        Severity  Fix, or reason for none           Covered by
====  ==================================  ========  ================================  ==============================
R1    A granted entry kept requesting in  high      The grant sets an issued bit      ``+test=directed`` (double
      R. Of two ready entries in one                that takes the entry out of       grant), ``+test=workload``
      queue the older won two cycles                select at once. The entry stays   (``uops_per_cycle`` at least
      running and issued twice, so                  allocated to the end of R.        6), issue-once assertion in
      entries and credits went wrong and                                              every run
      throughput halved.
R2    Ready bits from rename could not    high      Rename sends no ready bits. A     ``+test=random +seed=1``,
      include the block's own recent                256-bit tag ready table, set by   ``+test=random +seed=2``,
      broadcasts, so a consumer                     the fast bus and cleared by       ``+test=latency`` (gaps 0 to 8
      dispatched one to three cycles                dispatched destinations, is read  after every producer kind),
      after its producer's select never             in D1 with a bypass for older     watchdog
      woke.                                         slots of the group. Other
                                                    results arrive on ``ld_``.
R3    A flush acting from *f* + 1 missed  high      The flush is compared in *f* and  ``+test=flush``
      a grant made in *f* + 1. The                  registered as kill bits on every
      younger micro-op issued, broadcast            entry, stage and pending
      a tag already reallocated, and was            broadcast, which act from *f* +
      freed twice.                                  1.
R4    A micro-op dropped in D1 by a       high      Every micro-op that took a        credit conservation assertion,
      flush returned no credit. After 20            credit returns exactly one, from  ``+test=flush`` (100 flushes
      such flushes an empty queue had no            its entry or from D1.             at six-wide),
      credits and dispatch stopped.                                                   ``+test=directed`` (credit
                                                                                      drop)
R5    A micro-op with both sources on     high      With equal tags the slow source   ``+test=late`` (equal tags)
      one tag always woke a cycle late              follows the fast one and is
      and was reported on every run.                never late or reported.
R6    A slow tag broadcast one cycle      high      The slow source is late when its  ``+test=late`` (gaps −2 to +2,
      before the fast one was reported,             tag comes in the same cycle as    in D1 and in the array)
      although the micro-op woke on                 the fast one or later, and
      time.                                         reported only when strictly
                                                    later.
R7    Only the reservation guarded port   high      Port 3 grants no divide in the    ``+test=muldiv`` (back-to-back
      3, so a second divide could be                19 cycles after a divide grant,   divides with dependents)
      granted while the divider was                 and a flushed divide frees the
      busy, and a result was lost.                  divider.
R8    Initial credits came in the first   high      ``rst_n`` is shared with the      ``+test=core_reset`` (sender
      cycle after the block's reset. A              sender, the credits come eight    released −1, 0, +1 and +3
      sender leaving reset a cycle later            cycles after the internal reset   cycles)
      missed them and never dispatched.             ends, and the sender's counters
                                                    must be at zero by then.
R9    BIST could start with a micro-op    high      A start needs every port          ``+test=bist +sram_fault=3H``
      in D1. Its payload write was then             disabled and no work in D1, the   (start against traffic,
      overwritten by the march, and it              entries, R or I, or it is         refused start)
      issued later with a wrong payload.            refused with a status bit. Slots
                                                    from the start cycle on are
                                                    dropped with their credits and
                                                    an error bit.
R10   The loop budget was optimistic.     high      The loop cone is SLVT and         placed timing at SS at
      From the SS Liberty the loop's                counted against the 32% cap,      ``ENTRIES`` 20 with the
      logic takes 1,051 ps in RVT, 777              which leaves about 70 ps. A miss  ready-to-ready paths from ALU0
      in LVT and 634 in SLVT, and the               is met by the floorplan and the   and ALU4 to AGU0 and AGU2, and
      margins add about 145 ps against              loop's structure.                 the SLVT share (runs r02, r03)
      847.
R11   A dispatch column 12 um wide had    medium    The column is 20 um wide (1,283   overflow for each layer in the
      770 vertical tracks on M3, M5 and             tracks), and the issue channel    dispatch column (run r04)
      M7 for the crossbar's 804 nets,               narrows to 11 um.
      before straps and local wiring.
R12   The entry array is about 65% dense  high      Macro pairs of neighbouring       density for each region after
      at synthesis and 70 to 81% after              strips abut so that their gaps    global placement (runs r02,
      tree and repair growth, while the             hold rows, the array takes the    r03),
      average is 62%. Legalizing at that            width freed, the outline is       utilization of the placed and
      density pushed cells out and cost             fixed from the routed area, and   routed design in the floorplan
      about 130 ps elsewhere.                       density is read for each region.  check
R13   The east macro of each pair faced   medium    The pair stands back to back,     detailed route of the macro
      the west one. Its 152 pins had                the east macro mirrored to face   nets without pin-access
      under 1 um of free M4 and no rows             the issue channel, with rows on   errors, and hold repair at FF
      for the hold buffers that every               both faces.                       with the buffers beside each
      macro input needs.                                                              macro counted (run r04)
R14   The 320 to 380 ps window from the   medium    Insertion is budgeted as trunk,   clock tree on the first
      southwest corner fits only with               tree and clock gate, clock cells  placement, with minimum and
      fast clock cells, and a separate              are LVT or SLVT, and the macro    maximum latency at SS, the
      macro tree would clock the macros             clock pins hang on the register   spread of the port registers
      about 150 ps early.                           tree.                             and the macro clock pin
                                                                                      arrival (run r04)
====  ==================================  ========  ================================  ==============================

Second review of the plan
=========================

A second review of the plan found five further cases, listed below with
their resolution.

====  ==================================  ========  ================================  ==============================
ID    Failing case                        Severity  Fix, or reason for none           Covered by
====  ==================================  ========  ================================  ==============================
S1    A run of multiplies reserved slot   high      The starvation rule. In a cycle   ``+test=muldiv`` (starvation
      2 every cycle, so an older ready              in which the reservation skips    rule)
      single-cycle micro-op on port 2               the oldest requesting micro-op,
      could wait without end.                       the port grants no multiply or
                                                    divide, so the skipped micro-op
                                                    issues within two cycles.
S2    A load tag returned on ``ld_``      high      The interface forbids any         ``+test=flush``
      after a flush could wake the                  ``ld_`` tag of a micro-op
      consumers of a tag that had                   flushed in cycle *f* after *f*,
      already been reallocated.                     and the testbench's load unit
                                                    model asserts it.
S3    The younger-than compare missed     high      *A* is younger than *F* when      ``+test=flush`` (full
      the youngest micro-op when a full             (*A* − *F*) mod 256 lies in 1 to  reorder-buffer flush)
      reorder buffer was flushed from               128.
      its last retired index, at a
      distance of 128.
S4    Dispatch could not mark a source    high      Two source-valid bits for each    ``+test=random``,
      absent, so a micro-op with one                slot (``disp_src_valid``). An     ``+test=late`` (absent
      source could wait forever on a                absent source is ready.           sources)
      stale tag.
S5    The IR model put each rail on its   high      One 50 um array with VDD and VSS  IR run of the whole sign-off
      own 50 um grid of bumps, twice the            alternating in a checkerboard,    fed from those bumps (runs r07
      bump count of one 50 um array, so             centred on the die (15 sites).    and r11)
      the computed drop was too low. On
      this die that is eight bumps a
      rail instead of four.
====  ==================================  ========  ================================  ==============================

Review of the SRAM write clock gate
===================================

The write clock gate of each payload SRAM (specification, section 8) and
the SRAMs' new places in the column were reviewed in the same way before
the layout run that carries them. The review found three cases.

====  ==================================  ========  ================================  ==============================
ID    Failing case                        Severity  Fix, or reason for none           Covered by
====  ==================================  ========  ================================  ==============================
W1    A gate enabled by the functional    high      The enable is the write enable    ``+test=bist`` on the RTL and
      write enable alone stops the                  after the BIST multiplexer, so    BIST of all 16 SRAMs on the
      march's writes, and BIST then                 BIST's writes open the gate.      final netlist (run r16)
      reads stale words.
W2    The gated write clock arrives a     medium    The gate's clock input is a sink  clock window check on the
      gate delay after the read clock,              of the tree at the level of the   extracted layout, read and
      which could move the macro's                  clock gates, so the tree          write pins listed (run r16)
      write pins out of the clock                   balances it like the other
      window and their hold with them.              gates; the window check lists
                                                    both pins of each macro.
W3    A write enable that settles late    medium    The gate's latch holds the        setup and hold of the gates'
      in the cycle could glitch the                 enable while the clock is high,   enables in the sign-off's
      write clock.                                  and the enable path is timed as   timing check (run r17)
                                                    a clock gating check.
====  ==================================  ========  ================================  ==============================

Review of the issue throttle (release 1.1)
==========================================

The issue throttle of release 1.1 and the ECO that builds it on release
1.0's routed database (specification, sections 16 and 17) were reviewed in
the same way before the ECO's design work, against the requirements and
release 1.0's specification. The review found five serious cases and three
lesser ones, listed below. The bench runs named here are those of release
1.1's testbench.

====  ==================================  ========  ================================  ==============================
ID    Failing case                        Severity  Fix, or reason for none           Covered by
====  ==================================  ========  ================================  ==============================
E1    ``LIMIT`` crossed as a write        serious   ``LIMIT`` crosses as a level,     ``+test=core_reset`` and
      event, a request toggle. After a              qualified by a stable bit on      ``+test=apb_reset`` (each
      core reset alone the capture                  ``pclk`` that is cleared around   reset alone with ``LIMIT`` 5
      register is 0 and no new request              every change, by a write or by    in mid-traffic, the pattern
      arrives, so ``THROTTLE`` reads 5              the APB reset, and synchronized.  checked from the first grant
      while the core issues unthrottled.            The core reloads its capture      after it, a write during each
      After an APB reset alone the                  register in every cycle in which  reset), ``+test=apb`` (the
      register reads 0 while the core               the bit is set. A core reset      window of every write, no
      keeps throttling at 5. A write                clears the register, and it       third limit)
      during a core reset is lost.                  holds ``LIMIT`` again from *r* +
                                                    3, before the first possible
                                                    grant, unless a ``THROTTLE``
                                                    write is under way in *r*. The
                                                    register then holds 0 until
                                                    that write's window.
E2    Copying the fan-in cones of         serious   The patch point is each queue's   the ECO's run record (cells
      changed registers. The port enable            enable net, cut at the queue's    added, removed and resized,
      reaches select only through the               input and passed through one new  none in the select logic),
      160 eligible flops, whose next                AND gate. Cones are copied only   equivalence with the patched
      state changes, so their cones (the            for the new registers and the     RTL in the ECO's sign-off run
      age-matrix select, about 6,400                APB read data and decode, and
      cells of the loop) are copied and             equivalence proves the rest.
      re-placed. If they are not counted
      as changed, the throttle bits'
      only reader is never copied and
      the sweep deletes them.
E3    A throttle bit registered in *c* −  serious   The bit for cycle *c* is          ``+test=directed`` (at every
      1 masks select only in *c* + 1,               computed in *c* − 2 and           ``LIMIT`` 0 to 7 and on every
      because the eligible flops sample             registered, and ANDed with the    port no grant in a throttled
      the enable a cycle ahead. With                synchronized ``PORT_EN`` bit at   cycle and a grant in every
      ``LIMIT`` 1, port 0 grants in *r*             the queue's input. The BIST       unthrottled one under
      + 8 and stops in *r* + 9. Driving             start check keeps the plain       saturating operand-ready
      the request gates directly instead            synchronized ``PORT_EN``.         traffic), ``+test=bist`` (a
      would put a net of 20 loads at the                                              BIST start with ``PORT_EN``
      head of the loop.                                                               0x01 and ``LIMIT`` 7 refused)
E4    The capture flops of the new        serious   The ECO's shift constraints add   the ECO's sign-off run (slack
      crossing keep a ``pclk`` hold                 the D pins of the synchronizer's  in both modes, the crossing's
      check in ``shift``, where the pclk            first flop and of the capture     one-period bound met)
      tree is about 250 ps shorter. The             register to the crossing
      shift ECO round fills the paths               captures whose ``pclk`` hold
      with delay cells, which break the             check is dropped.
      functional bound of one core
      period, as in run r07.
E5    The four new ``pclk`` flops cannot  serious   The ``pclk`` flops join the head  the floorplan and scan check
      go into the nearest ``clk``                   of chain 10 ahead of its lockup   on the ECO's layout, the scan
      chains, where they would race the             latch. Chain 10 passes two        shift through all 16 chains on
      next flop in shift, and the                   ``clk`` flops from its tail to    its final netlist
      floorplan check allows ``pclk``               neighbouring chains, and the new
      flops only at the head of the                 ``clk`` flops go to chains by
      chain with the lockup latch,                  length, which gives 13 chains of
      before it. That chain, chain 10,              752 and 3 of 751.
      then holds 754 flops against 751
      or 752 in the others, and the
      chains are no longer within one
      flop.
E6    The bound at ``LIMIT`` *n* of 4 +   lesser    The specification derives the     ``+test=latency`` (the longest
      *n* cycles is short on ports 2 and            bound of each port at every       dispatch-to-issue time of each
      3. With ``LIMIT`` 1, port 2                   limit (section 16.5). With two    port measured at every
      throttled in *t* + 2 and a                    multiplies ahead port 2 reaches   ``LIMIT`` against the
      multiply granted in *t* + 1, the              6 + *n* cycles, and with a        specification's bound),
      reservation skips the micro-op in             divide ahead port 3 reaches 5 +   ``+test=muldiv`` (the
      *t* + 3 and it issues in *t* + 6.             *n*, for *n* up to 4.             starvation rule on port 2 with
                                                                                      throttling)
E7    At ``LIMIT`` 3 or more the          lesser    The requirements' latency and     specification, section 16.5,
      six-cycle bound of the                        throughput hold at ``LIMIT`` 0,   and the release 1.1 note of
      requirements cannot hold.                     the power-on value. The           the integration notes
                                                    specification and the release
                                                    note state what holds at *n* >
                                                    0.
E8    The ECO round locks only cells      lesser    Every release 1.0 cell is         the frozen placement item of
      whose size is unchanged, so a                 locked, resized ones included,    the ECO's sign-off run
      release 1.0 cell that a repair                and repairs resize in place.
      resizes can move, which the frozen
      placement counts.
====  ==================================  ========  ================================  ==============================

Review of the 1.25 GHz grade (release 1.2)
==========================================

The plan for the 1.25 GHz grade, release 1.1's function closed again at 800
ps as a drop-in for the same slot (specification, section 18), was reviewed
once and read a second time with the same brief, against the requirements and
the plan. The review found three serious cases and one lesser one, and a
fifth, lesser, was found while checking them. The plan's power, drop, SRAM
and port-budget figures were recomputed and found right.

====  ==================================  ========  ================================  ==============================
ID    Failing case                        Severity  Fix, or reason for none           Covered by
====  ==================================  ========  ================================  ==============================
G1    The plan closed only the wakeup     serious   The grade's first run times       run r25 (the class table of
      loop and the flush input. Every               release 1.1's database at 800 ps  release 1.1's database and of
      internal path loses the full 47               and lists every failing class.    a first layout), runs r27 and
      ps, so any path with 21.6 to 47 ps            The threshold plan's cone starts  r32 (every class's worst slack
      of slack at 847 ps fails: the                 at every failing register class,  after), the sign-off runs r30,
      ready table's set path, outside               the ready table's set path and    r33 and r34 (slack in both
      the SLVT cone, comes to about 810             the flush compare included, and   modes at SS, TT and FF)
      ps in LVT. Release 1.0's database             setup repair may swap flavours
      timed at 800 ps fails on 186                  on any failing path. Closure
      endpoints in six classes.                     went class by class from the
                                                    table.
G2    Shared scripts could change while   serious   Releases 1.0's and 1.1's          the lock check in CI, ``make
      only the DEFs of releases 1.0 and             sources, patches and              release-rebuild-check`` after
      1.1 were compared. A view step                configurations are locked, and    each shared change (run r26,
      extended for the grade could                  the grade adds its own files and  four times)
      change their Liberty and SDC while            builds in a copy of its own.
      their DEFs stay.                              Each change of a shared flow or
                                                    check script adds an option that
                                                    stays unset for the releases.
                                                    The rebuild check rebuilds both
                                                    releases from a clean clone and
                                                    compares 26 files.
G3    If the grade's layout left CI, a    serious   CI runs the grade's layout        CI's log (the steps named
      new synthesis that renames the                through routing with the flow     ``grade_*``), the sign-off's
      throttle's capture registers would            gates, the early sign-off, the    sdc and exceptions checks on
      leave the shift constraints'                  floorplan and scan check and      the grade's layout, the
      crossing-capture list matching                equivalence. Release 1.0's flow   README's CI section
      nothing, and shift repair would               and release 1.1's ECO stage
      fill the crossing with delay                  leave CI, covered by their own
      cells.                                        targets and the rebuild check.
                                                    The capture names come from the
                                                    RTL's hierarchy and match the
                                                    grade's netlist.
G4    An RTL change that moves a          lesser    Only RTL changes that             equivalence of the grade's
      register cannot be proved by                  equivalence proves equal to       netlists with release 1.1's
      equivalence, and a mutant that                release 1.1's RTL may be made.    patched RTL (``make
      survives in new logic cannot get a            None was needed: the grade's RTL  grade-equiv`` and the
      better test, because the bench is             is release 1.1's. The project's   sign-off's equiv check)
      locked.                                       ``tb/pending`` lists no bench
                                                    item.
G5    The write windows of ``PORT_EN``    lesser    The interface and the release     the locked bench at 800 ps in
      and ``LIMIT`` are stated in core              note restate the windows at 800   the grade's sign-off (runs r25
      cycles at a 10 ns to 847 ps ratio,            ps: *w*\ :sub:`s` is *w* + 12 or  and r28), the interface's
      which is 12.5 at 800 ps.                      *w* + 13, and a ``LIMIT`` write   crossings section, the release
                                                    governs from *w* + 17 to *w* +    1.2 note; the bench in run r34
                                                    19.
====  ==================================  ========  ================================  ==============================


Review of the 24-entry derivative (release 1.3)
================================================

The plan for the 24-entry derivative, release 1.1's function with 24
entries in each queue at 847 ps in an outline of its own (specification,
section 19), was reviewed once against the requirements, the plan and
release 1.0's limits, with the specification, the RTL, the bench and the
make files open to reading. The review of the plan for release 1.3 found
three serious cases and two lesser ones. The plan's cell count, placed area
and outline, loop slack (847 − 750 − 47 − 14 = 36 ps), power-virus power
(about 154 mW, 5.3 W/mm² against release 1.0's 5.7) and the widths that
depend on the entry count (the 5-bit credit count and entry index) were
recomputed and found right.

====  ==================================  ========  ================================  ==============================
ID    Failing case                        Severity  Fix, or reason for none           Covered by
====  ==================================  ========  ================================  ==============================
H1    The derivative's RTL patch sets     serious   The derivative's make targets     ``make e24-check-entries`` in
      the top's default ``ENTRIES`` to              pass ``ENTRIES=24`` to synthesis  CI, seen to fail on release
      24, but the make file stands at               and equivalence. Its entry check  1.0's and release 1.2's
      ``ENTRIES ?= 20`` and passes it to            fails unless the synthesized      netlists (160 flops), and the
      synthesis and equivalence. Built              netlist holds 24 entries in each  first synthesis record (run
      with the released targets, the                queue (192 ``fast_ready``         r36, 93,502 cells and 14,185
      derivative is synthesized at 20               flops).                           flops against the estimates)
      entries, equivalence at 20 passes
      and the gate-level bench accepts
      20 from ``ID``, so the first full
      pass fixes an outline near release
      1.0's, on which a real 24-entry
      design would stand at about 71%.
H2    The plan gave each rail a 50 um     serious   Release 1.0's 50 um               the IR item of the
      bump grid of its own. On a die of             checkerboard, VDD where *i* +     derivative's whole sign-off
      121 by 242 um that gives 15 VDD               *j* is even, centred on the die,  (runs r38 and r40, 2.20% on
      and 10 VSS sites against release              8 VDD and 7 VSS sites, with a     VSS), its maps in ``doc/ir``, the grid
      1.0's one checkerboard of 8 VDD               strap of its own net under every  analysis's origin comparison
      and 7 VSS, so the IR check would              pad. The bump model is generated  (``make e24-ir-analysis``) and
      see 10 VSS feeds instead of 7 and             from the derivative's routed      ``make e24-check-bumps`` in CI
      report too little drop, where                 DEF.
      release 1.2 already reads 2.19% on
      VSS against 2.4%.
H3    The make file includes every        serious   Every variable of the             ``make release-rebuild-check``
      ``mk/*.mk`` before                            derivative's make file starts     after each shared commit, in
      ``ENTRIES ?= 20``, release 1.2's              with ``E24``, and its patches     run r26's record
      copy takes every ``mk/*.mk``, and             stay in ``e24/``. A commit that
      releases 1.1 and 1.2 apply every              adds or changes a file under
      ``eco/*.patch``. A derivative make            ``mk/`` or ``eco/``, or another
      file that set ``ENTRIES`` to 24,              path that a released build
      or a derivative patch saved in                collects by wildcard, is a
      ``eco/``, would change the                    shared change and is followed by
      released builds silently, and the             the rebuild check of all three
      rebuild check ran only after                  releases.
      changes to shared scripts.
H4    The plan cited a locked-bench       lesser    The result is recorded. The       the derivative's first
      result at 24 entries that had not             locked bench on release 1.1's     function check (run r36, 12 of
      been recorded.                                patched RTL with ``ENTRIES`` at   12 runs, 6.0 micro-ops a
                                                    24, at 847 ps, on a stand-in      cycle, 1,711 cycles in the
                                                    configuration                     workload run, virus window 141
                                                    (``--only design,bench``),        to 211 ns)
                                                    passed 12 of 12 runs with 6.0
                                                    micro-ops a cycle. The
                                                    derivative repeats it as its
                                                    first function check.
H5    The plan put the rise of the        lesser    The clock window check gates      the clock window check on
      insertion delay at about 10 ps.               every derivative layout, and      every derivative layout (run
      Release 1.0's latest pin (350.9               release 1.2's trim of early       r38, 351.6 to 372.1 ps in the
      ps) holds about 45 ps of port, 100            leaves is available as a setting  flow, 353.2 to 374.5 ps
      ps of trunk and 210 ps of tree,               (``E24_CLOCK_TRIM``). The first   extracted), and the 5.5 ps
      and 7% more trunk and tree with               full pass needed no trim.         left to the limit written down
      17% more sinks put it near 373 ps,                                              as a margin (specification,
      7 ps inside 380. Release 1.2                                                    section 19, and integration
      showed that the same settings can                                               notes, section 12)
      also put pins under 320 ps.
====  ==================================  ========  ================================  ==============================



Review of the control crossings (release 1.4)
=============================================

The change of the control crossings for release 1.4 (specification,
section 20) was reviewed once against the requirements, the interface and
the specification, with the RTL before and after the change open to
reading and small four-state harnesses of the control block run at nine
phases of ``clk`` against ``pclk``. The review found one serious case and
two lesser ones. Back-to-back clears and starts, APB resets of one to five
edges with the toggles at 1, the first write after a reset, the counter
read through either reset, power-up with the shortest reset sequence, and
every window of the interface's crossing table were worked through and
found right.

====  ==================================  ========  ================================  ==============================
ID    Failing case                        Severity  Fix, or reason for none           Covered by
====  ==================================  ========  ================================  ==============================
K1    A ``BIST_CTRL`` or ``ERROR`` write  serious   The toggles have a reset of       the bench's apb_reset run (a
      whose access phase ends at the                their own, the APB reset delayed  clear ending at the edge ending
      edge ending *A* + 1 completes with            by one ``pclk`` edge, and the     *A* + 1, which failed on the
      ``apb_pslverr`` 0, but its toggle             core's hold comes from it, so     first form of the change), the
      edge reached the core together                the write's edge leads the hold   review harness at nine phases,
      with the synchronized APB reset               by a ``pclk`` cycle.              and the sign-off's bench in
      and was masked, so the start or                                                 runs r43 and r44
      clear was lost. Release 1.3 acts
      on it, and the reset is active
      only from *A* + 2.
K2    Two ``THROTTLE`` writes back to     lesser    None in the design. The           the bench's THROTTLE pair in
      back still leave the first limit              interface allows it (section      the apb and throttle_write
      never governing.                              5.6), and the crossing of         runs, which accepts either
                                                    ``LIMIT`` is unchanged.           outcome and fails a late start
K3    A transfer whose access phase       lesser    Mended in release 1.5.            the bench's apb_reset run (a
      starts in *A* + 1 sees                        ``apb_pready`` and                master not reset by ``presetn``
      ``apb_pready`` high in *A* + 2                ``apb_pslverr`` are the response  holds writes, reads and counter
      and completes while the APB                   registers masked by the           reads set up in *A* − 6 to
      reset is active, with no effect.              synchronized APB reset, so no     *A* + 3; ``apb_pready`` must be
      Section 6.2 of the interface says             transfer completes from *A* + 2   low from *A* + 2 to *E* + 1),
      that ``apb_pready`` is low from               to *E* + 1, and a transfer held   which fails on release 1.4's
      *A* + 2.                                      through the reset is served       RTL (``make
                                                    after it (specification,          e24-crossing-cases``)
                                                    section 21).
====  ==================================  ========  ================================  ==============================


The layout runs named in the tables are recorded in runs/.
