===========================================
Phlox-IQ Issue Scheduler: Specification
===========================================

.. sectnum::
   :suffix: .

Function
========

Phlox-IQ is the integer and address issue scheduler of one core. It holds
renamed micro-ops in eight issue queues, wakes them as their source tags are
broadcast, and sends the oldest ready micro-op of each queue to its execution
port every cycle. Dispatch delivers up to six micro-ops a cycle over a
valid and credit interface, at most one for each queue, and the block sustains
six micro-ops a cycle from dispatch to issue on operand-ready traffic. The
block is one flat level in ASAP7, clocked at 1.18 GHz (847 ps).

Every entry holds two 8-bit source tags, a destination tag, an 8-bit
reorder-buffer index and a predicted-last bit that comes with the micro-op.
The source named by that bit watches the fast bus of eight result tags. The
other source is compared one cycle later with a delayed copy of the bus. A
micro-op whose other source arrived last is reported for predictor training
when it issues. A flush removes every micro-op younger than a reorder-buffer
index. The 92-bit payload of each entry is kept in two SRAM macros. An APB
slave on its own clock holds the port enables, the event counters, the BIST
control and the error bits. Release 1.1 adds an issue throttle, a limit set
over APB that keeps a rotating set of ports from granting (section 16).
Release 1.2 is a 1.25 GHz grade of release 1.1, laid out again at 800 ps
for the same slot (section 18). Release 1.3 is release 1.1's function with
24 entries in each queue, laid out anew in an outline of its own
(section 19). Release 1.4 is release 1.3 with the clock crossings of the
APB control mended (section 20). Release 1.5, the delivered configuration,
is release 1.4 with the APB slave's response masked during the APB reset
(section 21). Releases 1.0 to 1.4 are superseded.

The block's size parameter and the widths that follow from it are listed
below.

====================  ============  ==================================================
Parameter             Value         Meaning
====================  ============  ==================================================
``ENTRIES``           20            entries in each queue, accepted range 12 to 24,
                                    entry index 5 bits
tag                   8 bits        256 tags, tag 0 is an ordinary tag
reorder-buffer index  8 bits        bit 7 is the wrap bit, bits 6:0 index a 128-entry
                                    reorder buffer
payload               92 bits       bits 45:0 in the low macro, bits 91:46 in the high
                                    macro
====================  ============  ==================================================

``ENTRIES`` is 20. Trial synthesis gave 79,023 cells at 20 and 82,195 at 21
(run r01), so 20 comes nearest the planned 80,000. Every figure that depends
on it is derived in section 11.

Queues and ports
================

The eight queues are numbered as their ports. Queue *p* issues only to port
*p*. The units behind the ports and what each port puts on the fast bus are
given in the following table.

======  ======  ====================  =====  ===================================
Queue   Port    Unit                  Slot   Broadcasts
======  ======  ====================  =====  ===================================
0       ALU0    ALU and branch unit   0      single-cycle results
1       ALU1    ALU and branch unit   1      single-cycle results
2       ALU2    ALU and multiplier    2      single-cycle results and multiplies
3       ALU3    ALU and divider       3      single-cycle results and divides
4       ALU4    ALU                   4      single-cycle results
5       AGU0    address generation    none   nothing
6       AGU1    address generation    none   nothing
7       AGU2    address generation    none   nothing
======  ======  ====================  =====  ===================================

Slots 5 to 7 of the fast bus carry the three load result tags that arrive on
``ld_``. Every result produced outside the ALU ports (loads and any other
writer of an integer register) returns on ``ld_``. The address-generation
queues never broadcast, whatever latency class their micro-ops carry.

Each micro-op carries a 2-bit latency class. Class 0 is a single-cycle result
on its own port. Class 1 is a multiply and class 2 a divide, and each has that
meaning only in queue 2 and queue 3 respectively. Class 3 marks a result that
returns on ``ld_``, or none. Classes 1 and 2 in any other queue behave as
class 3.

The ports are grouped by interface, each group on one edge of the block, as
listed below. Every port, its width and its timing are given in the
*Phlox-IQ Interface*, section 2.

==============  ==============  ====  ============================================================
Group           Edge            Dir   Contents
==============  ==============  ====  ============================================================
``disp_``       west            in    six dispatch slots
``credit_``     west            out   one 5-bit credit count for each queue
``iss_``        east            out   one issued micro-op for each port
``ld_``         south           in    three load result tags
``flush_``      south           in    flush valid and reorder-buffer index
``train_``      south           out   late-wake report for each port
``apb_``        north           both  APB slave on ``pclk``
``scan_``       north           both  scan enable and 16 chains
clocks, resets  corner, north   in    ``clk`` and ``rst_n`` at the southwest corner, ``pclk`` and
                                      ``presetn`` on the north edge
==============  ==============  ====  ============================================================

Pipeline
========

A micro-op passes through five stages. Dispatch order within a queue is age
order, and the oldest requesting entry of a queue is granted. The stages are
as follows, for a micro-op presented in cycle *t*.

========  =====  ============================================================
Cycle     Stage  Work
========  =====  ============================================================
*t*       D0     slots are registered at the west edge
*t* + 1   D1     each queue takes the slot that names it, allocates its
                 lowest free entry, and writes the entry, its age-matrix row
                 and column, and both payload macros
*t* + 2   S      ready entries request and the oldest is granted, and a
                 single-cycle destination tag is broadcast on the fast bus
*t* + 3   R      both macros are read at the granted entry, and the entry's
                 tags and index are read from flops
*t* + 4   I      the issue registers drive ``iss_`` at the east edge
========  =====  ============================================================

An operand-ready micro-op that is the oldest ready in its queue therefore
issues four cycles after it is presented, within the bound of six. A slot
reservation on port 2 or 3 can hold it back (section 4.3), and at release 1.1
so can the throttle. Section 16.5 gives the bound of each port. Each entry
holds a valid bit, an issued bit, a kill bit, the fast tag and the slow tag
with a ready bit each, the destination tag and its valid bit, the latency
class, the reorder-buffer index and a late-wake bit. Its payload lives in both
macros at the word equal to the entry index.

The grant sets the issued bit, which removes the entry from select at once.
The entry stays allocated until the end of R, after its payload has been read,
so a new allocation never writes a word in the cycle it is read. Select is an
age matrix of ``ENTRIES`` rows in each queue. A new entry is younger than every
valid entry of its queue.

Wakeup and select
=================

Wakeup and select close in one cycle. In S the grant picks the destination
tag, the tag crosses the die on the fast bus, every entry compares it with its
fast tag, and the ready bit is written at the end of S. A dependent in any
queue can therefore request and be granted in the next cycle.

Fast bus and delayed copy
-------------------------

The fast bus has eight slots of a valid bit and an 8-bit tag. Slots 0 to 4
are driven by the ALU ports in the cycle of the grant, or by a maturing
multiply or divide. Slots 5 to 7 are the ``ld_`` lanes, registered at the
south edge, so a load tag on the pins in cycle *l* is on the bus in *l* + 1.
The bus is registered into a delayed copy, and the slow source is compared
only with that copy, one cycle after the fast source would have been.

When both sources are present and carry the same tag, the slow source follows
the fast one. Such a micro-op is ready as soon as its fast source is, and is
never late or reported. A source that dispatch marks absent is ready from the
start.

Tag ready table
---------------

Rename sends no ready bits, because it cannot see the block's own broadcasts
in time. The block keeps a tag ready table of 256 bits instead, next to the
dispatch registers. It is all ones after a core reset. Every fast bus slot
sets its tag's bit at the end of the cycle, and every slot in D1 with a valid
destination clears its destination's bit at the end of D1. A clear wins over a
set of the same bit in the same cycle.

In D1 each present source reads the table as it stood at the start of the
cycle. The fast source is also compared with the live fast bus, so a tag
broadcast in the D1 cycle itself is not missed. A source that names the
destination of an older slot (a lower slot number) of the same dispatch group
is not ready, whatever the table and the bus say, because that producer has
not been selected yet.

Multiply, divide and slot reservation
-------------------------------------

The multiplier is pipelined with a latency of three. A multiply granted in
cycle *g* issues in *g* + 2 and its tag is on slot 2 in *g* + 2. The divider
is not pipelined and has a latency of 20. A divide granted in *g* has its tag
on slot 3 in *g* + 19, and port 3 grants no other divide in *g* + 1 to
*g* + 19.

A slot that carries a multiply or divide tag in a cycle is reserved. In that
cycle the port's select skips micro-ops that would broadcast (class 0 with a
valid destination). A run of multiplies could hold such a micro-op back
indefinitely, so a starvation rule applies. In a cycle in which the
reservation skips the oldest requesting micro-op of port 2 or 3, that port
grants no multiply or divide either. The slot is then free within two cycles
and the skipped micro-op issues. A multiply or divide without a valid
destination reserves nothing. At release 1.1 the two cycles count only cycles
in which the port is enabled and not throttled.

Late wake and training
======================

The block reports a micro-op whose prediction was wrong, so that the
predictor can be trained. A micro-op is reported when both sources are
present, their tags differ, and the slow source's tag was broadcast in a
later cycle than the fast source's. A source found ready in the table in D1
counts as broadcast in the cycle before D1. A micro-op whose two tags were
broadcast in the same cycle wakes one cycle late, because the slow source
waits for the delayed copy, but it is not reported, because neither source
arrived last.

A reported micro-op raises ``train_valid`` for its port with its
reorder-buffer index on ``train_rob``, in the cycle in which it is on
``iss_``. The late-wake bit is set in the entry when the slow source becomes
ready and the rule above holds, and it travels with the entry to I.

Flush
=====

A flush arrives in cycle *f* with a reorder-buffer index *F*. An index *A* is
younger than *F* when (*A* minus *F*) modulo 256 lies in 1 to 128. The upper
end of that range is needed because a full reorder buffer flushed from its
last retired index holds a micro-op at a distance of exactly 128.

The flush is compared with every entry, every pipeline stage and every pending
multiply and divide broadcast in cycle *f*, and the result is registered as
one kill bit for each. From *f* + 1 on, the kill bits mask select, broadcast,
issue and training directly from flops, so the flush adds no compare to the
wakeup loop. The flush input is not registered on its way to the compares.
Its timing is given with the port budgets.

A killed entry that was already granted is freed at the end of its R, and
every other killed entry at the end of *f* + 1, so every entry is freed
exactly once. A flushed pending divide frees the divider. Micro-ops presented
after cycle *f* are not affected. The outcome at each stage is given in the
*Phlox-IQ Interface*, section 5.4.

Credits
=======

The sender keeps one credit counter for each queue. A slot may be sent to a
queue only when the sender holds a credit for it. Every micro-op that took a
credit returns exactly one, in the cycle after its entry is freed or after it
is dropped in D1, so each queue returns a count of up to ``ENTRIES`` in one
cycle. The count for a micro-op that issues normally appears on
``credit_count`` in the cycle in which it is on ``iss_``.

``rst_n`` is shared with the dispatching stage. Each queue returns all
``ENTRIES`` credits as one count eight cycles after the block's internal reset
ends, which leaves the sender time to leave reset with its counters at zero.

Memories and BIST
=================

Each queue's payload sits in two ``fakeregfile_32x46`` macros, one for bits
45:0 and one for bits 91:46, so there are 16 macros. Only ``ENTRIES`` of the
32 words carry micro-ops. The write port is used in D1 and the read port in
R, both on ``clk``. The macro has a typical timing view alone, so it is timed
with a 10% derate, and its inputs need about 50 ps of hold at every corner.
The project writes its own simulation model of the macro from the pins of its
LEF.

Each macro sits behind a wrapper that holds the BIST multiplexers, a 46-bit
comparator and a clock gate on the write clock. The macro draws 1.345 pJ on
every edge of each clock pin, whether it reads or writes, so the gate stops
the write clock in every cycle without a write. Its enable is the macro's
write enable after the BIST multiplexer, and its test enable is ``scan_en``.
The read clock is not gated, because the read enable comes from select with
too little setup margin for a gate (9.8 ps at the macro pin in run r11). The
instances are named as follows.

=========================================================  ================================================
Instance                                                   Contents
=========================================================  ================================================
``u_queue``\ *q*\ ``/u_payload_lo/u_macro``                payload bits 45:0 of queue *q*
``u_queue``\ *q*\ ``/u_payload_hi/u_macro``                payload bits 91:46 of queue *q*
``u_queue``\ *q*\ ``/u_payload_``\ *h*\ ``/u_write_gate``  write clock gate of each macro (*h* is lo or hi)
=========================================================  ================================================

One BIST controller on ``clk`` runs March C- over all 32 words of every macro
at once, with a solid background. The elements are write 0 upward, read 0
and write 1 upward, read 1 and write 0 upward, read 0 and write 1 downward,
read 1 and write 0 downward, and read 0 upward. BIST starts from an APB
register and reports busy, done, refused, and one fail bit for each macro.

A start is accepted only when every port is disabled, no queue holds a valid
entry, and no slot is in D1, R or I. A start that finds any work is refused
with a status bit and changes nothing else. While BIST runs, every slot is
dropped with its credit returned and a sticky error bit set, so that no
payload write can meet the march. The test-only stuck-at fault used to check
the BIST sits in the simulation model of the macro, not in the RTL.

Clocks and resets
=================

The block has two clocks, asynchronous to each other, and a scan mode. Their
figures are given below.

========  ==========  ==========  ================================================
Clock     func        shift       Use
========  ==========  ==========  ================================================
``clk``   847 ps      10 ns       core, queues, macros, counters, BIST
``pclk``  10 ns       10 ns       APB registers and the APB side of every crossing
========  ==========  ==========  ================================================

The APB side holds the port enables, the read side of the counters, the BIST
control and status, and the error bits. The crossings are listed below. Each
is qualified by a synchronized signal, so no multi-bit value is sampled while
it changes.

==================  ================  ============================================================
Crossing            Direction         Method
==================  ================  ============================================================
port enables        pclk to clk       2-flop synchronizer for each bit, each bit independent
BIST start          pclk to clk       toggle through a 2-flop synchronizer, seen as a one-cycle
                                      pulse
BIST status         clk to pclk       2-flop synchronizers, fail bits read only when done is set
error bits          clk to pclk       2-flop synchronizers of sticky bits
error clear         pclk to clk       a toggle for each bit through a 2-flop synchronizer, seen
                                      as a one-cycle pulse
counter read        both              request and acknowledge, each through 2 flops, with the
                                      snapshot loaded only while the acknowledge is low
core reset state    clk to pclk       2-flop synchronizer, so that an APB read of core state
                                      during a core reset ends at once
issue limit         pclk to clk       release 1.1, a 3-bit level loaded in every cycle in which a
                                      stable bit, through a 2-flop synchronizer, is set
toggle reset        pclk to clk       2-flop synchronizer, so that the core ignores the toggle
                                      edges that an APB reset makes
==================  ================  ============================================================

Each toggle moves once for each write that it carries, so a write that
follows another at once is never merged with it. A toggle's edges are two
``pclk`` cycles apart or more, and its receiver makes one ``clk`` pulse of
each. The toggles have a reset of their own, the APB reset delayed by one
``pclk`` edge, which returns them to 0. The core ignores toggle edges while
that reset, synchronized to ``clk``, is set and for three cycles after,
which covers the toggles' own synchronizers. A write whose access phase ends
at the edge where the APB reset starts therefore reaches the core first,
and an APB reset alone starts no march and clears no error. The receivers have no reset and follow their toggles
through a core reset, so a start or clear that arrives then is consumed
without effect.

The counter read is a four-phase handshake that neither reset breaks. The
request's synchronizer and the acknowledge have no reset, the snapshot loads
only out of core reset while the acknowledge is low, and the acknowledge
falls only after the request has, so the snapshot is steady whenever the
APB side may take it. The counter select on ``pclk`` has no reset, so an APB
reset during a read does not change it while the core may still load the
snapshot.

The ``pclk`` copies of core state (core reset state, BIST status and fail
bits, error bits and the read acknowledge) are not reset by the APB reset.
They follow the core through it, so the first transfer after an APB reset
sees the core's true state. At power-up ``presetn`` acts for three ``pclk``
edges or more while the core is in reset, which fills them first.

Each reset is synchronized in its own domain by two flops, and the logic
behind it uses synchronous reset, because ASAP7's scan flops have no
asynchronous reset. The raw reset reaches only the D input of the first flop.
A core reset alone empties the queues, clears the counters, the error bits
and the BIST status, and stops BIST, while the APB registers keep their
values. An APB reset alone returns the APB registers to their reset values
(every port enabled) and abandons a counter read in flight on both sides. No
port accepts a transfer while the logic behind it is in reset. The APB
slave drives ``apb_pready`` and ``apb_pslverr`` from its response registers
masked by the synchronized APB reset, so no transfer completes and no
response shows from *A* + 2 to *E* + 1, and a transfer that the master
holds through the reset is served after it. The cycle by
cycle behaviour of each reset is given in the *Phlox-IQ Interface*,
section 6. What each reset does to the throttle of release 1.1 is given in
section 16.4.

Scan and clock gating
=====================

Full scan uses 16 chains balanced to within one flop. With about 11,700
flops (section 11) a chain holds about 730 flops, and a shift at 100 MHz
loads it in about 7.3 us. In ``shift`` both ``clk`` and ``pclk`` run at
100 MHz from the tester and are timed together. The ``pclk`` flops sit at the
head of one chain, the one whose strip of the die lies under them, and a
lockup latch follows them. In the layout of release 1.0 that is chain 10.
Scan flops are swapped in and the chains are stitched by location in the
layout, so the RTL declares the scan ports with ``scan_out`` tied low.

Clock gates are ASAP7 ``ICGx1`` cells behind a wrapper, with the test enable
on ``scan_en``, so every flop is clocked during shift. Each entry's fields are
written only at allocation and have their own gate, which makes 160 gates at
20 entries. ``scan_en`` is a high-fanout net and gets its own buffer tree.

Sizes and margins
=================

Cell estimate
-------------

The block is sized at about 80,000 cells at 20 entries and 53,000 at 12. A
straight line through both gives about 420 cells for each entry and about
12,800 cells that do not scale. The entry's share is broken down below.

================================================  ========
Part of one entry                                 Cells
================================================  ========
state and age-matrix flops                        52
fast tag compares (8 of 8 bits) and ready update  93
slow tag compares (8 of 8 bits) and ready update  91
flush compare                                     30
request, select and age update                    40
read-out multiplexing into R                      25
fanout buffers and timing repair                  89
total                                             420
================================================  ========

The cells that do not depend on ``ENTRIES`` are estimated as follows.

======================================================  ========  ========
Group                                                   Flops     Other
======================================================  ========  ========
dispatch registers (6 slots of 134 bits) and crossbar   804       2,400
tag ready table and its 12 read ports                   256       2,600
fast bus, delayed copy, load tags, multiply and divide  140       300
R stage and issue registers                             1,328     600
credit and training registers                           112       400
APB, counters, BIST and synchronizers                   700       3,000
clock gates                                             0         180
total                                                   3,340     9,480
======================================================  ========  ========

At 20 entries the block therefore holds about 11,660 flops and 68,360 other
cells, about 80,000 in all. At 12 entries the same figures give about 53,100.

Area and core size
------------------

A scan flop (``SDFHx1``) takes 0.365 um\ :sup:`2` and the other cells average
about 0.10 um\ :sup:`2`. The area follows from the cell estimate as shown.

====================================  ==============
Item                                  Area (um²)
====================================  ==============
11,660 scan flops                     4,250
68,360 other cells                    6,970
16 macros of 6.08 by 16.80 um         1,634
total                                 12,854
core at 62% utilization               20,730
====================================  ==============

A 2:1 core of that area is about 102 by 204 um. The 62% target applies to the
routed design (cells, taps and macros over the core), so the outline is fixed
at RTL freeze from the routed area of the first full pass, not from this
estimate.

Frozen outline
--------------

The first full pass grew the cells by scan, the clock tree, timing repair and
hold buffers beyond the estimate above, and its layout was made on an outline
sized for that growth. The outline below is frozen with the RTL. Its figures
come from the routed design of run r07.

====================================  ==================
Item                                  Value
====================================  ==================
die                                   112.86 x 225.72 um
core (1.08 um margin)                 110.70 x 223.56 um
core area                             24,748 um²
routed cells, taps and macros         15,393 um²
routed utilization                    62.2%
core for exactly 62%                  24,828 um²
====================================  ==================

A 2:1 core of 24,828 um² is 111.4 by 222.8 um, within 1 um of the core
above, so the outline of the first pass is kept. The die width is a multiple
of the 0.27 um row height, and the core holds 828 rows.

Widths
------

The widths below follow from the sizes above.

====================  ========  ============================================================
Item                  Width     Reason
====================  ========  ============================================================
entry index           5 bits    up to 24 entries, and the 32 macro words
credit count          5 bits    the largest count in one cycle is ``ENTRIES`` (initial
                                credits or a flush of a full queue), at most 24
event counters        32 bits   the fastest (``TRAINED``, up to 8 a cycle) wraps after 0.45
                                s at 1.18 GHz, and ``ISSUED_p`` after 3.6 s, so software
                                reading every 0.1 s sees every difference
divider busy counter  5 bits    counts the 19 cycles after a divide grant
scan chain            730       11,660 flops over 16 chains
                      flops
====================  ========  ============================================================

Floorplan
=========

Outline and strips
------------------

The outline is twice as tall as wide, so that the long west and east edges
carry the dispatch and issue pins. The queues are eight horizontal strips of
27.95 um (about 103.5 rows), stacked from south to north so that the ALU
strips, which drive the fast bus, lie in the middle. Data flows from west to east in each
strip. Coordinates in this section are measured from the southwest corner of
the core.

======  ==================  ======  ========  ================
Strip   y (um)              Queue   Port      Macros (y, um)
======  ==================  ======  ========  ================
0       0.00 to 27.95       5       AGU0      5.59 to 22.39
1       27.95 to 55.89      6       AGU1      33.53 to 50.33
2       55.89 to 83.84      0       ALU0      61.46 to 78.26
3       83.84 to 111.78     1       ALU1      89.40 to 106.20
4       111.78 to 139.72    2       ALU2      117.34 to 134.14
5       139.72 to 167.67    3       ALU3      145.32 to 162.12
6       167.67 to 195.62    4       ALU4      173.26 to 190.06
7       195.62 to 223.56    7       AGU2      201.19 to 217.99
======  ==================  ======  ========  ================

Regions
-------

Each strip is divided into four regions from west to east, as listed below.

====================  ================  ============================================================
Region                x (um)            Contents
====================  ================  ============================================================
dispatch column       0 to 20           slot registers, the slot to queue crossbar (804 vertical
                                        nets), the tag ready table and the credit registers
entry array           20 to 87.5        entries, compares, age matrices and select, with the fast
                                        bus spine at 53.8 um
SRAM column           87.5 to 99.7      two macros back to back in each strip
issue channel         99.7 to 110.7     R stage, issue registers and ``iss_`` pins
====================  ================  ============================================================

The dispatch column needs room for the crossbar. Its 20 um hold 555 vertical
tracks on M3, 416 on M5 and 312 on M7, 1,283 in all, against 804 nets before
straps and local wiring. The entry array is the densest region, because it
holds about 84% of the cells, so density is read for each region after global
placement and not only on average.

The load tag and training registers sit along the south edge under the
spine, and the flush input is buffered up the spine to the younger-than
compares. The APB block, the counters and the BIST controller sit along the
north edge.

SRAM column
-----------

The macro is 6.08 um wide and 16.80 um tall, with its 152 signal pins on M4
along its west face. In each strip the low macro stands at x 87.53 to 93.61 in
its own orientation, facing west, and the high macro stands at x 93.61 to
99.69, mirrored about the y axis to face east. Rows for the hold buffers that
every macro input needs lie on both faces. Each pair is centred on its own
strip, so the 16 macros, which draw 63% of the power-virus power, are spread
evenly along the column with 11.1 um of rows between pairs. Clusters of four
on the boundaries of strip pairs drew the same current through a shorter
length of the grid (section 14).

Pins by edge
------------

The pins are placed on the die edge as counted below. West and east pins
alternate between M4 and M6 on a 0.192 um grid, so each layer's pins are
0.384 um apart (every eighth M4 track and every sixth M6 track). North and
south pins are on M5 at 0.384 um.

======  ======  ==============  ==========  ============================================================
Edge    Pins    Layers          Span (um)   Order
======  ======  ==============  ==========  ============================================================
west    846     M4, M6          162.4       ``clk`` and ``rst_n`` at the south end, then slots 0 to 5
                                            from south to north (134 pins each), each queue's five
                                            credit pins within its own strip
east    1,008   M4, M6          193.5       the 126 pins of port *p* within the strip of queue *p* (24.2
                                            um of 25.65)
south   108     M5              41.5        ``ld_`` (27), ``flush_`` (9) and ``train_`` (72), centred
                                            under the spine
north   116     M5              44.5        ``apb_`` (81), ``pclk`` and ``presetn``, ``scan_`` (33)
======  ======  ==============  ==========  ============================================================

The west count is the six slots of 134 bits (804), the eight credit counts of
5 bits (40), and the two corner pins. The east count is eight ports of 126
bits (valid, payload 92, three tags, destination valid and index 8).

Clock tree
==========

The clock enters at the southwest corner, runs on a trunk of three BUFx24
buffers on M5 to M7 to a root near the centre of the core, and is
distributed from there by a balanced tree. The insertion delay target of
380 ps and the skew target of 60 ps together mean that every register and
macro clock pin sees its clock between 320 and 380 ps after the ``clk`` port
at SS. The stages of run r16 at SS, without derates, are listed below.

==================================================  ==============
Stage at SS                                         ps
==================================================  ==============
``clk`` port and its buffer                         about 45
trunk of three buffers to the root (about 150 um)   about 100
tree below the root, clock gates included           about 210
clock pin arrival, registers and SRAMs              331.8 to 350.9
==================================================  ==============

Each SRAM's read clock pin has a buffer of its own beside it, and its write
clock pin is driven by the SRAM's own clock gate (section 8). The buffer is
placed before the tree is built, so the tree builder balances it as one
sink, at the level of the clock gates, with the registers, and it balances
the write gate's clock input like every other gate's. The macro clock pins
therefore hang on the register tree and not on a separate macro tree, which
would clock them about 150 ps early. The tree builder spends skew on data
paths up to its skew bound, which is 20 ps, so port registers and entry
flops are clocked alike. Clock buffers are LVT, and clock wires are
estimated on M5. Port budgets are counted from the mean arrival at the
registers, 341 ps at SS in run r16.

Power grid
==========

Structure
---------

The grid has M1 rails and M2 followpins, straps on M5, M6 and M7, and a mesh
on M8 and M9 that carries power alone. Signals route on M1 to M7. The M5 and
M7 core straps leave a band around the fast bus spine free, for the 144
vertical wires of the bus and its delayed copy. The core's M5 pairs stand
2.7 um apart, so a cell draws its current along at most 1.35 um of rail to
a strap, and over each SRAM the M6 and M7 pairs are as dense as their rules
allow. The widths and pitches below follow from the drop budget in the next
sections. VDD and VSS straps of a layer alternate, and the pitch is that of
one pair.

======  ==========  ==========  ==========  ============================================================
Layer   Direction   Width (um)  Pitch (um)  Use
======  ==========  ==========  ==========  ============================================================
M1, M2  horizontal  0.018       0.54        rails and followpins of each row
M5      vertical    0.120       2.7         core straps, spine band left free
M5      vertical    0.408       1.6         over each SRAM, across its eleven M4 bars of each rail
M6      horizontal  0.288       2.7         core straps
M6      horizontal  0.288       1.35        over each SRAM
M7      vertical    0.544       10.8        core straps, spine band left free
M7      vertical    0.544       2.7         from the SRAM column's west face to the east edge
M7      vertical    0.544       2.2         over each SRAM, the densest pitch the layer allows
M8      horizontal  2.0         6.0         mesh, at the layer's widest strap
M9      vertical    4.0         10.0        mesh, two straps of each rail under every pad
======  ==========  ==========  ==========  ============================================================

Straps on M8 and M9 of 1 um and more need 1 um of spacing. Every crossing
down the stack has a full via array, with cut pitches of 0.078 um between M6
and M7 and 0.114 um above, which the kit's rules need.

Bumps
-----

Supply comes from one array of bumps at 50 um pitch in both directions, with
VDD and VSS alternating in a checkerboard. The array is centred on the die,
so that the die centre (56.43, 112.86) um is a site. The sites then lie at
(6.43 + 50\ *i*, 12.86 + 50\ *j*) um from the die origin, with *i* = 0 to 2
and *j* = 0 to 4. A site is VDD where *i* + *j* is even and VSS where it is
odd, which gives 8 VDD and 7 VSS sites.

======  ==============  ==============  ==============
Row     x = 6.43        x = 56.43       x = 106.43
======  ==============  ==============  ==============
212.86  VDD             VSS             VDD
162.86  VSS             VDD             VSS
112.86  VDD             VSS             VDD
62.86   VSS             VDD             VSS
12.86   VDD             VSS             VDD
======  ==============  ==============  ==============

The origin was chosen from the drop map. Two thirds of the current is drawn
in the SRAM column (x = 88.6 to 100.8 um), and the centred array puts its east
column 6 um inside the east edge, beside that column, with at least 82% of
every pad on the die. Four origins were compared on the final grid with the
sign-off's powers of run r17 by the grid analysis, and the centred one gave
the lowest drop of the worse rail.

==========================  ==========================  ===========  ===========
Origin of the first site    Sites on the die            VDD drop     VSS drop
==========================  ==========================  ===========  ===========
(6.43, 12.86), centred      15, 3 columns               1.73%        2.07%
(6.43, 25.0)                15, 3 columns               1.73%        2.33%
(44.7, 12.86)               10, 2 columns               2.19%        1.71%
(31.43, 12.86)              10, 2 columns               2.58%        2.42%
==========================  ==========================  ===========  ===========

An array with a column on the east edge, such as one from (12.5, 12.5),
puts two VSS sites where the die has no VSS strap under the pad, so it
cannot feed the grid.

Each bump is modelled as source points on the M9 straps of its own rail
under a pad of 20 by 20 um centred on the site, spaced one strap width
apart, so that they cover the straps under the pad. The points are generated
from the layout by ``scripts/bump_sources.tcl``, and the abstract's supply
pins are the M8 and M9 straps under the same pads.

Drop budget
-----------

Static drop is linear in current, so 3% at 1.25 times the power-virus power
is 3% / 1.25 = 2.4% at the power-virus power, 16.8 mV of the 0.70 V supply
at the typical corner. The block is flat, so the whole limit belongs to its
own grid from the bumps to the cells. The level above adds its own drop
from the package to the bumps.

The worst drop of each rail was split into its parts by the grid analysis
(``make ir-analysis``), which solves the routed grid with the sign-off's
instance powers, resistances and feed points, and reproduces the sign-off's
figures. The layers above a given level are made ideal, top down, and the
drop left at the same pins at each step is that of the layers below. The
worst points are the VDD or VSS pins of a mirrored SRAM, in the grid before
the changes (r07's layout, run r15) and in the final grid (run r17), both
at the corrected count of the SRAMs' power.

==============================================  ========  ========  ========  ========  ========
Part of the path from the bump to the SRAM pin  Budget    r07 VDD   r07 VSS   r17 VDD   r17 VSS
==============================================  ========  ========  ========  ========  ========
bump feed points, M8 and M9 mesh, V8            12.5      32.0      34.9      9.2       12.0
M5 to M7 straps, V5 to V7                       1.5       10.5      10.4      1.0       0.8
V2 to V4 stacks, M3, M4 and the SRAM pin vias   2.0       5.5       7.5       1.9       1.7
margin                                          0.8
total, mV                                       16.8      48.0      52.8      12.1      14.5
==============================================  ========  ========  ========  ========  ========

The worst point lies at an SRAM, whose current draws on no M1 rail, so the
rails and followpins take no share of it. Elsewhere a cell draws its
current along at most 1.35 um of M2 followpin and M1 rail to an M5 pair
(section 14.5).

The mesh takes most of the budget because 63% of the current is drawn in
the SRAM column, 12 um wide, whose nearest bump of one rail can stand 40 um
away while a bump of the other rail stands beside it. M8 and M9 have a sheet
resistance of 0.401 ohm a square in the sign-off's model. M8's widest strap
is 2 um, which with 1 um spacing gives each rail a third of the layer, and
M9 straps of 4 um every 10 um give each rail 40% of it, about 1.1 ohm a
square for each rail, against 2.5 in r07. The bump feed points cover the
straps under each pad, and the centred array puts a column of bumps beside
the SRAM column. The SRAM pairs are centred on their strips, which spreads
the column's current over its whole length (section 12). Each SRAM's own
connection has about 200 V4 cuts a rail, and M6 and M7 pairs at the densest
pitch their rules allow over it, because each macro draws 5.7 mW through an
area of 6 by 17 um. The figures in this section come from the grid analysis
of run r17 unless another run is named.

Power and limit
---------------

The power-virus run issues on every port, toggles every tag bus, reads every
SRAM and writes six queues' SRAMs each cycle. The sign-off counts each SRAM
at its Liberty's power, which is above the specification's 1.2 mW, so the
limit is judged at more than the specification's power. The sign-off's
power of that window is split below (run r17, typical corner).

==================================  ========
Part                                mW
==================================  ========
SRAMs, clock and data pins          89.4
SRAMs, leakage                      2.1
combinational cells and buffers     32.4
registers                           13.8
clock tree buffers                  6.7
clock gates                         0.7
total                               145.0
==================================  ========

The macro's Liberty charges 1.345 pJ on each edge of each of its two clock
pins and 0.13 mW of leakage. The read clock runs every cycle, and the write
clock runs in the cycles with a write, six of eight in the window, so each
SRAM counts 5.68 to 5.75 mW and the 16 draw 91.5 mW. Without the write
clock gates they drew 104.2 mW (run r14). At 1.2 mW for each SRAM, as the
specification counts them, the window is 72.7 mW and the final grid reads
0.71% (VDD) and 0.75% (VSS).

Hot spots
---------

Hot spots over the comparators and clock buffers must be cleared with
straps, vias and spread buffers. The grid analysis compares each cell's drop
with the median drop of the cells around it (those within about 7.5 um),
both at the sign-off's power and with each SRAM at 1.2 mW, where the SRAMs'
share falls away and the logic's own hot spots show. The table gives the
largest excess over the surroundings in each group at 1.2 mW for each SRAM,
on the grid of r11 and on the final grid (run r17).

============================================  ==========  ==========  ==========  ==========
Group, largest excess over the median, mV     r11 VDD     r11 VSS     r17 VDD     r17 VSS
============================================  ==========  ==========  ==========  ==========
clock buffers                                 4.1         3.6         1.8         1.6
entry array and select                        2.7         2.7         1.2         1.6
SRAM column, its faces and the issue channel  4.0         3.6         1.8         2.8
worst drop of any cell                        7.9         8.9         5.0         5.3
============================================  ==========  ==========  ==========  ==========

On the grid of r11 the clock buffers and the cells along the SRAMs' faces
stood 4 mV above their surroundings. They drew their current along up to
2.7 um of M1 rail and M2 followpin to the nearest M5 pair, and once the
SRAM write clocks were gated the SRAM clock buffers became the worst points
of the block (2.44% on VSS at the sign-off's power, run r14). The M5 pairs
halfway between the core pairs and the dense M6 and M7 over the SRAMs
cleared them. What stands out now is each SRAM's read clock buffer, a single
cell beside its macro's pin by design, 1.6 to 2.9 mV above its
surroundings: the worst, ``sram_clock28009`` at (102.4, 161.7) um, reads
5.0 mV against 3.2 mV around it at 1.2 mW for each SRAM, and 10.2 against
8.2 mV at the sign-off's power. The worst point of the entry array and
select logic stands 1.2 mV (VDD) and 1.6 mV (VSS) above its surroundings.
No cluster stands out, so no buffers were spread. The flow's setup
slack after the ECO round was +18.4 ps before the straps and +15.6 ps after
(runs r14 and r16). The maps with each SRAM at 1.2 mW are in ``doc/ir``
(``*_spec_before.png`` for r11, ``*_spec_after.png`` for r17).

Timing budget
=============

Corners and margins
-------------------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, all with 5%
OCV. Setup uncertainty is 25 ps and hold uncertainty 8 ps. The macros have a
typical view alone and carry a 10% derate.

Wakeup and select loop
----------------------

The loop runs from a ready flop through request, age-matrix select, grant, the
destination tag multiplexer, the fast bus and the compare, back to a ready
flop, in one cycle. Its logic is budgeted below from the SS Liberty at
realistic loads, with scan flops, for each threshold flavour.

================================================  ========  ========  ========
Step                                              RVT ps    LVT ps    SLVT ps
================================================  ========  ========  ========
ready flop clock to output (``SDFHx1``)           98        72        57
request and age-matrix select over 20             276       203       165
grant to destination tag multiplexer              133       94        74
fast bus across about 190 um, four buffer stages  281       217       182
8-bit compare and OR over the slots               202       147       119
ready update and setup                            63        45        37
logic                                             1,051     777       634
================================================  ========  ========  ========

The loop crosses the die, so the whole skew window counts against it. The
clock path beyond the common trunk is about 280 ps, and OCV takes 5% of it on
the launch side and 5% on the capture side. The margins then add up as
follows.

==============================================  ========  ========  ========
Item                                            RVT ps    LVT ps    SLVT ps
==============================================  ========  ========  ========
logic                                           1,051     777       634
setup uncertainty                               25        25        25
skew window                                     60        60        60
5% late derate on the data path                 53        39        32
clock OCV beyond the trunk                      28        28        28
total                                           1,217     929       779
slack against 847 ps                            −370      −82       68
==============================================  ========  ========  ========

The loop therefore closes only in SLVT, with about 70 ps to spare. If it
misses, the floorplan and the loop's structure are reworked, not the period or
the entry count. The first placed run reports the ready-to-ready paths from
ALU0 and ALU4 to AGU0 and AGU2, which are the longest crossings of the spine.
In run r16 the worst of those paths met with 28 to 57 ps to spare after
the ECO round, in the flow's own extraction.

SLVT share
----------

SLVT cells are limited to 32% of all cells by the core leakage budget, which
is 25,600 cells at 80,000. The loop cone and the clock buffers are SLVT, and
the rest of the design is RVT and LVT. The cone is counted below.

==============================================  ==========
Part of the loop cone                           Cells
==============================================  ==========
fast compares and ready update (160 entries)    14,880
select in the five ALU queues                   3,000
destination tag multiplexers                    1,100
fast bus buffers and fanout to the compares     1,300
clock buffers                                   750
total                                           21,030
share of 80,000 cells                           26.3%
==============================================  ==========

The share leaves about 4,600 SLVT cells for timing repair. The SLVT share is
measured on every placed run.

Port budgets
------------

Every port is registered next to its edge except the flush input. The
external delays are counted from the mean clock arrival, and what remains
inside the block after the setup uncertainty is shown below.

================  ==========  ==========  ============  ====================================================
Port              Kind        Delay (ps)  Inside (ps)   Path inside
================  ==========  ==========  ============  ====================================================
``disp_*``        input       340         482           pin to D0 register at the west edge
``ld_*``          input       465         357           pin to load tag register at the south edge
``flush_*``       input       425         397           pin up the spine to every younger-than compare and
                                                            its flop
``credit_*``      output      340         482           credit register at the west edge to pin
``iss_*``         output      380         442           issue register at the east edge to pin
``train_*``       output      425         397           training register at the south edge to pin
``apb_*``         both        5,000       4,975         on ``pclk``
``scan_*``        both        5,000       4,975         in ``shift``, on the 10 ns shift clock
================  ==========  ==========  ============  ====================================================

The flush input has the least room. Of its 397 ps inside the block, the
5% derates take about 35 ps, because the input delay counts from the mean
arrival taken late and the younger-than flops capture on the early arrival.
In run r11 the worst path took 156 ps of buffering from the south pins up
the spine to the strip and 151 ps of compare over five levels, all of it in
SLVT, and met setup by 2.6 ps. In run r17 the flush input is still the
worst setup path of the block (``flush_rob[0]`` to ``u_queue6.younger[10]``)
and meets by 21.6 ps. A buffered trunk designed up the spine, with one branch a
strip, was tried and was no faster than the repair's own tree.

Issue throttle (release 1.1)
============================

Release 1.1 adds an issue throttle, through which the chip's power manager
holds the core's power below the power-virus level. Firmware writes a limit
*n* of 0 to 7 into the ``LIMIT`` field of ``THROTTLE`` (0x014), and in every
cycle *n* of the eight ports are kept from granting. With ``LIMIT`` 0 every
port behaves exactly as in release 1.0. ``ID.VERSION`` reads 0x02. The ports,
pins and outline do not change.

Throttle rule
-------------

A 3-bit phase counter in the core domain is 0 in *r*, the first cycle after
the core's internal reset, and adds one every cycle. Port *p* is throttled in
cycle *c* when (phase(*c*) + *p*) mod 8 < *n*. In every cycle exactly *n*
ports are therefore throttled, and each port in *n* consecutive cycles of
every eight, so the block's current stays level from cycle to cycle. At
``LIMIT`` 3, for example, ports 0 to 2 are throttled in phase 0 and ports 7,
0 and 1 in phase 1, and the set moves down by one port every cycle.

A throttled port behaves in that cycle as a disabled port. Its queue neither
requests nor grants, a micro-op granted before still issues two cycles after
its grant, and pending multiply and divide tags are still broadcast.
Dispatch, wakeup and credits are not affected. ``PORT_EN`` and the throttle
combine, so a port grants only in a cycle in which it is enabled and not
throttled. The pattern runs over all eight ports whether they are enabled or
not, and a disabled port's throttled cycles are not passed to another port.
The BIST start check reads the synchronized ``PORT_EN`` alone, so the
throttle never lets a start be accepted. A start with ``PORT_EN`` 0x01 and
``LIMIT`` 7 is refused. The rule cycle by cycle is given in the *Phlox-IQ
Interface*, section 4.5.

Registers and instances
-----------------------

``THROTTLE`` is an APB register like ``PORT_EN``. It is reset to 0 by the
APB reset, keeps its value through a core reset, and is served while the
core is in reset. A read returns ``LIMIT`` in bits 2:0 and 0 elsewhere. A
write changes ``LIMIT`` with the timing of a ``PORT_EN`` write, and bits 31:3
are ignored. The throttle adds 20 flops, 4 on ``pclk`` and 16
on ``clk``, which are listed below by their instances in the flat netlist.

================  ==================================================  =====  ====  ====================
Register          Instance                                            Clock  Bits  Reset
================  ==================================================  =====  ====  ====================
limit             ``u_control.u_apb.throttle_limit``                  pclk   3     0, by the APB reset
stable bit        ``u_control.u_apb.throttle_stable``                 pclk   1     0, by the APB reset
synchronizer      ``u_control.u_throttle_stable_sync``, flops         clk    2     0, by the core reset
                  ``meta`` and ``q``
capture register  ``u_control.u_throttle.limit_capture``              clk    3     0, by the core reset
phase counter     ``u_control.u_throttle.phase``                      clk    3     0, by the core reset
throttle bits     ``u_control.u_throttle.throttle``                   clk    8     0, by the core reset
================  ==================================================  =====  ====  ====================

The core side is the module ``phlox_throttle``, instance
``u_control.u_throttle``, whose throttle bits leave ``phlox_control`` as
``port_throttle``. In ``phlox_iq`` each queue's ``port_enable`` input takes
its bit of ``queue_enable``, the synchronized ``PORT_EN`` ANDed with the
inverted throttle bit. ``phlox_bist`` keeps the plain synchronized
``port_enable``.

Select sees the enable only through each entry's eligible flop, which
samples it one cycle ahead. The throttle bit of port *p* for cycle *c* is
therefore computed in *c* − 2 from the phase and the capture register *L*, as
((phase + 2 + *p*) mod 8) < *L* in 3-bit arithmetic, and registered at the
end of *c* − 2. The eligible flops sample it with the enable at the end of
*c* − 1, and select sees it in exactly cycle *c*. Port *p* is thus throttled
in *c* when (phase(*c*) + *p*) mod 8 < *L*\ (*c* − 2).

Limit crossing
--------------

``LIMIT`` crosses to the core as one 3-bit value and as a level, not as a
write event, so that a reset of either domain alone leaves the core on the
register's value. A stable bit on ``pclk`` qualifies it. The bit is cleared
at the ``pclk`` edge that ends the setup phase of a ``THROTTLE`` write, one
``pclk`` cycle before ``LIMIT`` changes. It stays clear through the edge that
ends the access phase, at which ``LIMIT`` changes, and is set again at the
next edge, when ``LIMIT`` has been settled for one ``pclk`` cycle. The APB
reset clears the bit at its first edge and ``LIMIT`` at its second. The
stable bit crosses through a two-flop synchronizer, and the capture register
loads ``LIMIT`` in every ``clk`` cycle in which the synchronized bit is 1 and
holds otherwise. The sign-off lists this as a qualified crossing behind that
synchronizer.

The synchronized bit falls within three core cycles of the stable bit,
while ``LIMIT`` changes one ``pclk`` cycle (11.8 core cycles) after it, so
the capture register never loads a changing value. It holds the old limit
until the synchronized bit rises again and then loads the new one, so a
write moves the core from the old limit straight to the new one, and no
other value governs in between. Like every crossing, the path from
``throttle_limit`` to ``limit_capture`` is held to one core period of wire
and logic. In ``shift`` the pclk tree is about 250 ps shorter, and the shift
ECO round would fill these paths with delay cells that break that bound. The
D pins of the synchronizer's first flop and of the capture register are
therefore added to the crossing captures whose ``pclk`` hold check is
dropped in ``shift``.

The cycle in which a new limit takes over is derived as follows. Let *w* be
the ``clk`` cycle in which the ``pclk`` edge that ends the write's access
phase falls, as for ``PORT_EN``, and *w*\ :sub:`s` the ``clk`` cycle in which
the next ``pclk`` edge falls, the one that sets the stable bit again. At
10 ns and 847 ps that is *w* + 11 or *w* + 12. The synchronized bit is 1
from *w*\ :sub:`s` + 2, or *w*\ :sub:`s` + 3 after a late sample, and the
capture register holds the new value from *w*\ :sub:`s` + 3 or
*w*\ :sub:`s` + 4. Select sees a throttle bit two cycles after the capture
register value it was computed from, so the new limit governs from a cycle
in *w*\ :sub:`s` + 5 to *w*\ :sub:`s` + 6. The window is given in the
*Phlox-IQ Interface*, section 4.4.

Resets
------

A core reset alone clears the synchronizer, the capture register, the phase
and the throttle bits, and ``LIMIT`` keeps its value. After the reset the
synchronized bit is 1 from *r* + 2 and the capture register holds ``LIMIT``
from *r* + 3, so the throttle follows ``LIMIT`` from *r* + 5, unless a
``THROTTLE`` write is under way in *r*. Its stable bit is then clear, so the
capture register holds 0 until that write's window (*Phlox-IQ Interface*,
section 6.4). No port is throttled before *r* + 5. The first credits appear
in *r* + 8, so the first grant that they allow falls in *r* + 11, and every
grant after a core reset follows the register, except in that case. A
``THROTTLE`` write made during a core reset is therefore not lost.

An APB reset returns ``LIMIT`` to 0 only if it lasts two ``pclk`` cycles or
more, because the stable bit must be clear one edge before ``LIMIT``
changes. The *Phlox-IQ Interface* therefore requires ``presetn`` to be
sampled low at two ``pclk`` edges or more. After a shorter pulse ``LIMIT``
may keep its value, and the core then follows that value. While the APB
reset is active the core keeps its old limit and the phase runs on. Limit 0
governs from the window of a write, counted from the edge after the reset
that sets the stable bit again. The cycles of both resets are given in the
*Phlox-IQ Interface*, section 6.4.

Latency and throughput at a nonzero limit
-----------------------------------------

The requirements' bound of six cycles from dispatch to issue and their six
micro-ops a cycle hold at ``LIMIT`` 0, the power-on value. At a nonzero
limit the bound of each port follows from the pipeline, the slot
reservation and the starvation rule.

A micro-op presented in *t* that requests from *t* + 2 and stays the oldest
requesting micro-op of its queue is granted in the first cycle from *t* + 2
on in which its port is enabled, not throttled and, on ports 2 and 3, not
reserved against it. It issues two cycles after that grant. Each port is
throttled in *n* consecutive cycles of every eight, and the worst case is
taken over every phase of *t*.

On ports 0, 1 and 4 to 7 only the throttle delays the grant. The worst case
has *t* + 2 as the first of the *n* throttled cycles, so the grant falls in
*t* + 2 + *n* and the issue in *t* + 4 + *n*.

On port 2 a multiply granted in *g* reserves slot 2 in *g* + 2, and the
reservation skips a micro-op that would broadcast. While such a micro-op
waits, no multiply is granted, because in a cycle that is neither throttled
nor reserved the micro-op itself is granted, and in a reserved cycle the
starvation rule stops multiplies. Only multiplies granted in *t* and
*t* + 1 can therefore reserve cycles of its wait, and those are *t* + 2 and
*t* + 3. The worst case for *n* of 1 to 4 has multiplies granted in *t* and
*t* + 1, cycles *t* + *n* − 4 to *t* + 3 unthrottled and *t* + 4 to
*t* + 3 + *n* throttled. The micro-op is skipped in *t* + 2 and *t* + 3,
waits out the throttle, is granted in *t* + 4 + *n* and issues in
*t* + 6 + *n*. The same two multiplies at *n* = 0 give release 1.0's worst
case on port 2, six cycles. At *n* = 5 only three consecutive cycles are
unthrottled, so at most one of the reserved cycles can be unthrottled. The worst case then has *t* to *t* + 2
unthrottled and a multiply granted in *t*, and the micro-op is granted in
*t* + 8 and issues in *t* + 10. At *n* of 6 and 7 a reserved cycle of the
wait is always a throttled one, and port 2 has the bound of the other ports.

On port 3 a divide granted in *g* reserves slot 3 in *g* + 19, and divides
are granted at least 20 cycles apart, so at most one cycle of the wait is
reserved. The worst case has that cycle at *t* + 2, the last unthrottled
cycle before *n* throttled ones, so the grant falls in *t* + 3 + *n* and the
issue in *t* + 5 + *n*. The divide was then granted in *t* − 17, which has
the phase of *t* − 1, so *t* − 1 to *t* + 2 must all be unthrottled, and
that needs *n* of 4 or less. At *n* of 5 to 7 port 3 has the bound of the
other ports.

In every cycle exactly *n* ports are throttled, so at most 8 − *n* are
granted, and dispatch brings at most six micro-ops a cycle. The sustained
throughput is therefore at most min(6, 8 − *n*) micro-ops a cycle. The
longest time from dispatch to issue of an operand-ready micro-op that is
the oldest ready in its queue, and the throughput bound, are given below for
every limit.

=================================  ====  ====  ====  ====  ====  ====  ====  ====
``LIMIT`` *n*                      0     1     2     3     4     5     6     7
=================================  ====  ====  ====  ====  ====  ====  ====  ====
ports 0, 1 and 4 to 7, cycles      4     5     6     7     8     9     10    11
port 2, cycles                     6     7     8     9     10    10    10    11
port 3, cycles                     5     6     7     8     9     9     10    11
throughput, micro-ops a cycle      6     6     6     5     4     3     2     1
=================================  ====  ====  ====  ====  ====  ====  ====  ====

The bound of six cycles thus holds on every port only at ``LIMIT`` 0. Ports
0, 1 and 4 to 7 keep it up to *n* = 2, port 3 up to *n* = 1 and port 2 only at
0, and from *n* = 3 on it cannot hold on any port. For a divide the times
count from the first cycle in which the divider is free.

Wakeup is not changed. A dependent is granted in the cycle after its
producer's grant only if its port is unthrottled in that cycle, and
otherwise in the port's next cycle that allows it. The power-virus run and
the sign-off are at ``LIMIT`` 0, the worst case for power.

Timing and size
---------------

The AND gate at each queue's input sits on a path from the throttle flop to
the eligible flops, with most of a cycle to spare. The eligible flops and
the select logic behind them are release 1.0's, so the wakeup and select
loop gains no logic.

The throttle adds 20 flops and, with the phase compares, the read
multiplexer and decode and the ``VERSION`` change, about 100 to 200 gates.
That is about 150 to 250 cells against release 1.0's 80,829. The ECO's own
goal is at most 500 cells added.

Release 1.1 build
=================

Release 1.1 is built as a functional ECO on release 1.0's final routed
database, so that release 1.0's layout stands and its pins and outline are
kept. Release 1.0's RTL, testbench, constraints, scripts and targets stay as
they are, and make rebuilds that database as the ECO's start. The changes to
the RTL, the testbench and the constraints are patches that make applies to
a copy, and the patched copy is synthesized with release 1.0's script and
settings. No tool computes the functional patch.

Netlist patch
-------------

The patch point is the eight queue enable nets. Each is cut at its queue's
input and passes through one new gate with the throttle bit. The
synchronizer and the throttle flop drive their inverted values, so the gate
is an OR of the synchronizer's output and the throttle bit, through one
inverter, which is the AND of the enable and the inverted throttle bit.
The BIST start check and the scan path stay on the synchronizer. A load
belongs to the queue when its fan-out reaches that queue's registers and no
others, and in this layout each enable has exactly one such load.

Cones are copied from the patched netlist only for the 20 new registers and
for the APB read data and transfer error (``apb_prdata`` and
``apb_pslverr``), traced back to register outputs and input ports. The
copy takes buffers as wires and takes an inverter on a release register's
output from the layout where one exists. The release's old cones of those
33 registers are left without loads and are swept. The next state of the
160 eligible flops changes too, but copying their cones would copy and
re-place the age-matrix select of the wakeup loop, about 6,400 cells, and
leaving the throttle bits' only reader uncopied would have the sweep delete
them. The eligible flops and the select logic behind them therefore keep
their release 1.0 cells, and equivalence of the layout netlist with the
patched RTL proves the result.

Placement, scan and clock
-------------------------

Each new cell starts at the mean place of the cells it connects and is
legalized into free sites with every release 1.0 cell locked. The repair
rounds hold every release cell and every net between release cells, so they
add buffers only on the nets that the ECO touched and resize only the new
cells. The one exception is the data and scan inputs of release flops on a
clock leaf that gained new sinks, which see their clock a little later and
may take hold buffers. No release 1.0 cell is moved or resized.

In this layout the ``pclk`` flops lead chain 10, which holds the lockup
latch. The four new ``pclk`` flops join the head of chain 10, ahead of its
lockup latch, because anywhere else they would race the next ``clk`` flop in
shift. Chain 10 then holds 754 flops and passes its last two ``clk`` flops,
as one unit, to another chain. Those two and the 16 new ``clk`` flops go
between two neighbouring flops of a chain with room, at the link that grows
least, so that no flop drives a long new scan wire. A flop feeds a new
link only if its output has 150 ps of setup slack in release 1.0 and drives
no port through four buffers or fewer, because a link of up to 140 um
costs some 40 ps at SS. The synchronizer's two flops travel as one unit, so no chain ends on its first
stage. Release 1.0's 12,009 flops and the 20 new ones make 12,029, which
gives 13 chains of 752 flops and 3 of 751, within one flop as section 10
requires.

The clock pin of each new flop joins the nearest leaf net of its clock's
tree that drives flops alone and reaches the clock port through buffers
alone, so no new flop sits behind a clock gate or on a branch above the
leaves, and the clock window check covers them. Routing is
incremental: the wires of every net that the ECO touched are taken up and
routed again, the rest stay.

Sign-off
--------

The ECO has its own sign-off configuration,
``signoff/phlox_iq_throttle.toml``, with release 1.0's locked limits and
bump model, the patched design and constraints, and goals on the ECO's own
figures. Its frozen table starts from release 1.0's final database and keeps
the ports, pins, pin order, outline and placement. Cells that the change
removes are listed as exceptions, each with its reason. The run records
under its own name, so release 1.0's rows of the sign-off record stay. The
LEF is release 1.0's, and the netlist, parasitics, timing models, GDS and
scan order are new.

The ECO's figures from its sign-off run (run r23) are given below, beside
release 1.0's (run r17).

==============================  ===============  ===============
Figure                          release 1.0      release 1.1
==============================  ===============  ===============
cells after synthesis           80,829           80,456
cells added by the ECO          n/a              271
cells removed, resized, moved   n/a              109, 0, 0
nets rerouted                   n/a              658
setup, functional mode, SS      +21.6 ps         +23.8 ps
hold, functional mode, FF       +9.9 ps          +9.7 ps
hold, shift mode, FF            n/a              +11.3 ps
static drop, VDD and VSS        1.72%, 2.07%     1.72%, 2.07%
clock pins, SS                  331.8 to 350.9   332.1 to 351.0
==============================  ===============  ===============

The patched RTL synthesizes to fewer cells than release 1.0's, but the ECO
keeps release 1.0's cells and adds only the cones of the new and changed
registers, so the layout holds 271 cells more. Hold is 0.19 ps lower on the
same input path as in release 1.0. Its data and capture clock are
unchanged, but the register nearest the mean clock arrival, from which the
port delays count, moved with the 20 new flops.

The 1.25 GHz grade (release 1.2)
================================

The chip's top part runs the cores at 1.25 GHz (800 ps) in the same core
floorplan. Release 1.2 is release 1.1's function laid out again from
synthesis and closed at 800 ps, as a drop-in for the same slot: the same
outline, pins, pin order, bump array and set of hand-off views, and the same
targets but the clock and the port budgets. It is signed off under its own
configuration, ``signoff/phlox_iq_1g25.toml``, which includes the grade's
locked limits, and its rows of the sign-off record stand under
``phlox_iq_1g25``.

Targets
-------

Only the clock and the port budgets change. ``clk`` is 800 ps at SS with
25 ps setup and 8 ps hold uncertainty and 5% OCV, hold is checked at SS and
FF, and ``pclk`` and the shift clocks stay at 10 ns. The neighbouring blocks
move to the same grade, so each port budget keeps its share of the period:
the 1.18 GHz figure times 800/847, rounded up to the ps. What remains inside
the block after the 25 ps setup uncertainty is given in the last column.

================  ==========  ==========  ================================
Port              1.18 GHz    1.25 GHz    Inside the block at 1.25 GHz
================  ==========  ==========  ================================
``disp_`` input   340 ps      322 ps      453 ps (29 ps less)
``ld_`` input     465 ps      440 ps      335 ps (22 ps less)
``flush_`` input  425 ps      402 ps      373 ps (24 ps less)
``credit_``       340 ps      322 ps      453 ps (29 ps less)
output
``iss_`` output   380 ps      359 ps      416 ps (26 ps less)
``train_``        425 ps      402 ps      373 ps (24 ps less)
output
``apb_`` both     5 ns        5 ns        unchanged
``scan_`` both,   5 ns        5 ns        unchanged
shift
================  ==========  ==========  ================================

Every bound written in core periods follows the period: the reset inputs'
bound, the scan ports' bound in the functional mode and the crossings'
one-period bound are 800 ps. Every other target holds as for release 1.1:
skew at most 60 ps and every register and SRAM clock pin between 320 and
380 ps at SS, SLVT at most 32% of the cells, static drop at most 2.4% per
rail at the grade's power-virus power, the 16 SRAMs at least 1.27 mW each
(the specification's 1.2 mW scaled to the clock, 20.3 mW for the 16), 16
scan chains within one flop with the ``pclk`` flops at the head of one chain
ahead of its lockup latch, signals on M1 to M7, six micro-ops a cycle, every
latency in cycles of release 1.1, routed utilization at 62% within 2 points,
and release 1.0's outline and pins.

The gap at 800 ps
-----------------

Release 1.1's routed database timed at 800 ps with the grade's constraints
(flow extraction, SS, propagated clocks, run r25) fails on 197 endpoints,
worst -27.0 ps, -1.84 ns in all. Every internal path loses the full 47 ps,
so every path that had less than 47 ps of slack at 847 ps fails, not the
loop alone. By class:

==============================================================  =========  ========
Class                                                           Endpoints  Worst ps
==============================================================  =========  ========
wakeup loop into ``fast_ready``                                 123        -27.0
R-stage select to the SRAM read address and read enable         14         -24.7
flush state to the ready table's ``recent_valid``               5          -17.7
slow-source ready update into ``slow_ready``                    27         -11.1
``disp_pred_last`` to the dispatch equal and bypass flags       7          -12.5
late-wake flags, from the delayed tag copy                      5          -26.4
``flush_rob`` to ``younger``, issue and training valid          12         -7.2
credit counts and ``fast_early``                                4          -6.0
==============================================================  =========  ========

The same RTL laid out again at 800 ps with release 1.0's settings still
failed on 105 endpoints, worst -19.2 ps (run r25). Its setup repair swapped
no threshold flavour, so RVT adders of the credit counts and RVT and LVT
cells of the ready table's set path stayed slow, and the threshold plan's
cone started at ``fast_ready`` alone.

Closure
-------

The grade's settings (``grade_1g25/settings``) close every class in the
layout, with no RTL change, in the first attempt (run r27), and hold with
release 1.0's pins (runs r29 to r32):

- the threshold plan's cone starts at every register class of the table
  above, so the fast bus, the ready table's set logic, the flush compare and
  the credit counters rank for SLVT with the loop, by slack, at release
  1.0's budget;
- setup repair may swap the threshold flavour of any cell on a failing path,
  and gives SLVT back where slack allows; the share is checked against the
  cap after every repair;
- the layout tool's effort is high in every stage, so that setup repair
  rebuilds the cones of failing paths and places around them again;
- the buffers on the scan ports are held against repair, which at that
  effort took them out and left ``scan_in[0]`` unbuffered (sign-off run
  r28's one failure);
- every pin takes its shape from release 1.0's floorplan, so that the
  abstract equals release 1.0's (run r29's pins, placed anew, differed);
- the functional ECO round slows to RVT, in place, the clock leaf buffers
  of every pin that arrives before 323 ps, since with release 1.0's pins
  20 register clock pins came at 319.4 ps, under the window (run r32).

The share of SLVT cells fell from 26.4% to 16.1%. Equivalence proves the
grade's synthesized netlist equal to release 1.1's patched RTL and its
final netlist equal to the synthesized one.

Loop budget at 800 ps
---------------------

The worst ready-to-ready path of release 1.2's layout (run r32, flow
extraction at SS) runs from ``fast_ready`` of queue 4 to ``fast_ready`` of
queue 2. Its steps are measured, not estimated.

================================================  ========
Step                                              SS ps
================================================  ========
clock to output (``SDFHx1``)                      68.5
request and age-matrix select to the grant        245.8
grant to destination tag multiplexer              79.8
fast bus, three repeaters                         120.3
compare, OR over the slots and ready update       201.5
logic                                             715.9
setup                                             14.1
setup uncertainty                                 25.0
launch latency over capture latency, with OCV     21.5
and the common path's credit
total                                             776.5
slack against 800 ps (as timed)                   +23.4
================================================  ========

Against the SLVT column of section 15.2 the logic takes 82 ps more: the
fast bus takes 120 ps instead of 182, but the select 246 ps instead of 165
and the compare, OR and update 202 ps against 156 with its setup. The
clock terms come to 47 ps (uncertainty and the measured launch-to-capture
difference) instead of the 145 ps that the estimate held for the whole skew
window, the data derate and the clock OCV, and that is where the loop's
margin at 800 ps comes from. Two weak repeaters remain on this path: two
``INVx1`` on the fast bus drive 6 and 11 loads at 65 and 96 ps of slew,
and their RVT ``AO32x1`` load takes 77 ps, the pattern that release 1.0's
worst loop path showed. Repair left them because the path meets. The flush
input, of 373 ps inside the block, meets by +22.6 ps at
``u_queue6.younger[12]``, and is the block's worst setup path in the flow's
timing. The worst slack of each class is in run r32's record.

Write windows at 800 ps
-----------------------

The windows in which a ``PORT_EN`` or ``LIMIT`` write takes effect were
stated in core cycles at a 10 ns to 847 ps ratio. At 800 ps a ``pclk``
period spans 12.5 core cycles, so *w*\ :sub:`s`, the cycle of the ``pclk``
edge after the write's, is *w* + 12 or *w* + 13, and a ``LIMIT`` write
governs from *w*\ :sub:`s` + 5 to *w*\ :sub:`s` + 6, that is *w* + 17 to
*w* + 19. The windows counted from *w* alone (``PORT_EN``, ``BIST_CTRL`` and
``ERROR``) stand as at 847 ps. The interface gives them all (section 4.4).

Power, drop and what the drop-in fixes
--------------------------------------

Dynamic power follows the clock. The plan expected the power-virus power
to rise from release 1.1's 145.1 mW to about 153 mW, and the static drop
on VSS, the worse rail, from 2.07% to about 2.2%, inside 2.4%, so release
1.0's grid stays. The sign-off run r34 measured 152.6 mW in the power-virus
window on release 1.2's layout (the 16 SRAMs 96.9 mW, the clock network
7.6 mW, leakage 2.3 mW) and a static drop of 1.84% on VDD and 2.19% on VSS,
with release 1.0's grid and bump array. The SRAMs count 96.9 mW against
the 20.3 mW that the grade requires. Release 1.1's throttle is the chip's
means of capping the power below the virus level.

The drop-in fixes what the slot's neighbours and the core's floorplan see:
release 1.0's outline (112.86 by 225.72 um), every pin with its name, edge,
layer, position and order, the bump array, the power grid and the set of
hand-off views. The grade's LEF equals release 1.0's, which the project's
LEF comparison checks. The layout inside is new: the netlist, the
placement, the clock tree, the scan chain order, the parasitics and the
timing models.

Sign-off
--------

The grade's configuration, ``signoff/phlox_iq_1g25.toml``, includes the
grade's locked limits and release 1.0's bump model, names the grade's copy
of the design and constraints, and lists the crossings of release 1.1 with
their reasons. The grade's figures from the whole sign-off run of release
1.2's layout (run r34, the layout of run r32), beside release 1.1's (run
r23):

==============================  ===============  ===============
Figure                          release 1.1      release 1.2
==============================  ===============  ===============
clock period                    847 ps           800 ps
cells after synthesis           80,456           80,480
setup, functional mode, SS      +23.8 ps         +26.8 ps
hold, FF                        +9.7 ps          +9.2 ps
power-virus power               145.1 mW         152.6 mW
static drop, VDD and VSS        1.72%, 2.07%     1.84%, 2.19%
clock skew                      19.7 ps          24.6 ps
cell area                       13,569 um2       13,572 um2
SLVT share                      25.8%            16.1%
==============================  ===============  ===============

The SLVT share is the project's own check (run r32). An earlier whole
sign-off (run r30) passed on run r29's layout, whose floorplan had placed
the pins anew, so its LEF differed from release 1.0's in 2,007 of 2,080
pins and it was no drop-in; run r34's rows replace its figures in
``runs/signoff.csv``. The release run from a clean checkout (run r35)
passed with ``--release``, 29 checks and the record 19 of 19, so release
1.2 is signed off (README, section 6).

The 24-entry derivative (release 1.3)
=====================================

The chip's next core variant has a larger out-of-order window and takes 24
entries in each queue, the top of the accepted range of 12 to 24. Release
1.3 is that derivative: release 1.1's function with ``ENTRIES`` at 24,
clocked at 847 ps, synthesized and laid out anew in an outline of its own.
It is signed off under its own configuration,
``signoff/phlox_iq_e24.toml``, which includes the derivative's locked
limits (``signoff/phlox_iq_e24.limits.toml``) and its own bump model, and
its rows of the sign-off record stand under ``phlox_iq_e24``.

Only the entry count changes, and every field that depends on it takes the
count from the parameter. ``ID`` reads 0x5048_1802, with 24 (0x18) in bits
15:8. ``VERSION`` stays 0x02 because the function is release 1.1's, and the
entry count alone tells the derivative from releases 1.1 and 1.2. Each queue returns 24 credits as one count after a core reset, which
its 5-bit ``credit_count`` holds. Every latency and every write window in
cycles is release 1.1's at 847 ps.

The locked testbench reads the entry count from ``ID`` and accepts 12 to
24, and the reference model holds up to 24 entries, so the bench runs on the
derivative unchanged. In the derivative's first function check (run r36,
the sign-off's design and bench items) the design passed 14 of 14 items and
the bench 16 of 16. All 12 bench runs passed, with 6.0 micro-ops a cycle,
1,711 cycles in the workload run and the power-virus window at 141 to
211 ns. An RTL change for timing beyond the parameter is made only where a
report shows a path that the layout cannot close, as a further patch that
equivalence proves equal to release 1.1's RTL elaborated at 24 entries.
The first full pass needed none.

Targets
-------

Every target of release 1.0 holds for the derivative. They are listed once
below.

==========================================  ============================================================
Target                                      Value
==========================================  ============================================================
``clk``                                     847 ps at SS (0.63 V, 100 C) with 25 ps setup and 8 ps hold
                                            uncertainty and 5% OCV
hold corners                                SS and FF
``pclk`` and the shift clocks               10 ns
input budgets                               ``disp_`` 340 ps, ``ld_`` 465 ps, ``flush_`` 425 ps
output budgets                              ``credit_`` 340 ps, ``iss_`` 380 ps, ``train_`` 425 ps
``apb_`` and ``scan_`` (shift) budgets      5 ns in and out
clock skew                                  at most 60 ps
register and SRAM clock pins                every pin between 320 and 380 ps at SS
SLVT cells                                  at most 32% of all cells
static drop                                 at most 2.4% per rail at the derivative's own power-virus
                                            power
16 SRAMs in the power-virus window          at least 19.2 mW
routing layers                              signals on M1 to M7, M8 and M9 for power alone
scan                                        16 chains within one flop, the ``pclk`` flops at the head
                                            of one chain ahead of its lockup latch
throughput                                  6.0 micro-ops a cycle on operand-ready traffic
latency                                     an operand-ready micro-op issued at most 6 cycles after
                                            dispatch
wakeup and select                           one cycle across all eight queues
outline                                     2:1, at 62% routed utilization within 2 points
==========================================  ============================================================

The outline of section 19.4 is a goal of the derivative's locked limits:
a die area (``die_area_um2``) of 29,262.0 to 29,264.5 um², which holds the
448-row outline and no other outline on the placement grid.

Sources and build
-----------------

Releases 1.0 to 1.2 are signed off and their sources are locked. The
derivative adds files of its own, listed below, and changes none of theirs.

==========================================  ============================================================
File                                        Contents
==========================================  ============================================================
``e24/01_rtl.patch``                        the top's default ``ENTRIES`` set to 24 and nothing else,
                                            applied after release 1.1's patches in ``eco/``
``mk/e24.mk``                               the derivative's make targets, every variable starting with
                                            ``E24``
``e24/settings/floorplan.tcl``              the outline, regions and pins
``e24/settings/pdn.tcl``                    the bump array
``e24/settings/place.tcl``                  release 1.2's threshold plan and repair settings
``e24/settings/cts.tcl``                    the clock tree's values for this die (release 1.0's)
``e24/settings.mk``                         release 1.2's trim of early clock leaves, off
``e24/bumps.toml``                          the bump model, written by ``scripts/bump_sources.tcl`` from
                                            the routed DEF
``scripts/entry_check.py``                  the entry count of a synthesized netlist
``signoff/phlox_iq_e24.toml``               the sign-off configuration
``signoff/phlox_iq_e24.limits.toml``        the locked limits
==========================================  ============================================================

make builds the derivative in a copy under ``build/e24``, made from the
committed sources with release 1.1's patches and the derivative's. Each
settings file is appended to release 1.0's file of the same name, so its
values override release 1.0's and the rest stand. The constraints are
release 1.1's, unchanged. The make file keeps ``ENTRIES ?= 20``, and the
derivative's targets pass ``ENTRIES=24`` on the copy's command line, from
where it reaches synthesis and equivalence. The targets are listed below.

==========================================  ============================================================
Target                                      Work
==========================================  ============================================================
``e24-synth``                               synthesis at 24 entries, followed by the entry check
``e24-place``                               placement
``e24-route``                               the layout through detailed routing
``e24-final``                               the final layout and its GDS
``e24-equiv``                               equivalence of the derivative's netlists with release 1.1's
                                            patched RTL, both at 24 entries
``e24-check-entries``                       fails unless the synthesized netlist holds 24 ``fast_ready``
                                            flops in each queue (192 in all)
``e24-bumps``                               writes ``e24/bumps.toml`` from the routed DEF
``e24-check-bumps``                         fails when ``e24/bumps.toml`` differs from the model of the
                                            current layout
``e24-handoff``                             the hand-off views
``e24-checks``                              the project's checks on the derivative's layout, the entry
                                            check and the bump model check
``e24-signoff``                             the final layout, equivalence, the whole sign-off run, the
                                            hand-off views, the port timing table and the project's
                                            checks
==========================================  ============================================================

The released builds collect ``mk/*.mk`` and ``eco/*.patch`` by wildcard.
The derivative's make file therefore sets no variable that a released build
reads, and its patches stay in ``e24/``. A commit that adds or changes a
file under ``mk/`` or ``eco/``, or any other path that a released build
collects by wildcard, is a shared change, and the rebuild check of releases
1.0 to 1.2 follows it. CI runs the derivative's layout through detailed routing with
the flow's gates, the entry check, the bump model check, the early
sign-off, the floorplan and scan check and equivalence, beside the function
checks of all four configurations. Release 1.2's layout has left CI, and
its locked sources, its own make target and the rebuild check cover it.

Size
----

The rule of section 11.1, about 420 cells an entry and 12,800 that do not
scale, gives about 93,400 cells at 24 entries. The age matrix grows from
190 to 276 pairs a queue, so about 95,500 cells and 14,100 flops were
thought likelier. The first synthesis at 847 ps (run r36, 31 s) is compared
below with both estimates and with release 1.0's RTL at 20 entries,
synthesized by the same script.

====================  ============  ==========  ==========  ==============
Figure                Release 1.0   Rule        Age matrix  Release 1.3
                      (20 entries)  estimate    estimate    (run r36)
====================  ============  ==========  ==========  ==============
standard cells        80,829        93,400      95,500      93,502
logic cells           n/a           n/a         n/a         79,101
flops                 12,009        n/a         14,100      14,185
clock gates           184           n/a         n/a         216
cell area (um²)       11,170.3      n/a         n/a         13,062.7
SLVT share            n/a           n/a         n/a         15.8%
====================  ============  ==========  ==========  ==============

The count lands on the rule's estimate and 2% under the age-matrix one, and
the flops are 85 over it. The 216 clock gates are the 192 entry gates and
24 that do not scale. Cells grew 15.7% and cell area 16.9% for 20% more
entries. The count stays well under the locked ceiling of 187,000 cells and
the sign-off's reach of about 110,000 cells in one level.

The entry check counts the ``fast_ready`` flops of each queue in the
synthesized netlist. It passes on run r36's netlist, with 24 in each of the
eight queues (192 flops), and fails on release 1.0's and release 1.2's
netlists, which hold 20 a queue (160 flops), as a derivative synthesized
without the count on its command line would.

Outline
-------

The outline is a 2:1 rectangle at 62% routed utilization, as in release
1.0. The first full pass took its outline from release 1.0's growth between
synthesis and the routed design, applied to the derivative's first
synthesis, as follows.

================================================  ==============
Item                                              Area (um²)
================================================  ==============
cells after synthesis (run r36)                   13,062.7
release 1.0's growth, 13,550.4 / 11,170.3         × 1.2131
routed cells                                      15,846.4
taps and end caps, release 1.0's by rows          132
16 SRAMs                                          1,634
placed total                                      17,612
core at 62%                                       28,407
================================================  ==============

A die twice as tall as it is wide, with that core inside the 1.08 um
margin, is 120.8 um wide. Rounded up to whole rows of 0.27 um it is 448
rows, 120.96 by 241.92 um, with a core of 118.80 by 239.76 um
(28,483.5 um²).

The outline was then fixed from that pass's routed design (run r38). The
project's utilization check measured the following.

================================================  ==============
Item                                              Area (um²)
================================================  ==============
routed cells                                      15,894.3
taps and end caps                                 128.1
16 SRAMs                                          1,634.3
total                                             17,656.7
core for exactly 62%                              28,478.5
routed utilization on 448 rows                    62.0%
================================================  ==============

The 2:1 outlines on the placement grid nearest that core are compared
below.

======  ====================  ==============  ===========
Rows    Die (um)              Core (um²)      Utilization
======  ====================  ==============  ===========
447     120.69 x 241.38       28,354.7        62.3%
448     120.96 x 241.92       28,483.5        62.0%
449     121.23 x 242.46       28,612.5        61.7%
======  ====================  ==============  ===========

The outline therefore stays at 448 rows: 120.96 by 241.92 um, a die of
29,262.64 um², against release 1.0's 112.86 by 225.72 um. Run r39 laid the
block out again from a clean checkout of the committed settings, and its
final DEF equals run r38's.

Floorplan
---------

The floorplan is release 1.0's, scaled to the outline, with every size
derived from the outline by query. Coordinates in this section are
measured from the southwest corner of the die, and the core starts 1.08 um
inside it. The core's height of 239.76 um holds eight strips of 29.97 um in
release 1.0's order from south to north, and each queue's SRAM pair is
centred on its strip. The strips and the macros' places in run r38's layout
are listed below.

======  ==================  ======  ========  ================
Strip   y (um)              Queue   Port      Macros (y, um)
======  ==================  ======  ========  ================
0       1.08 to 31.05       5       AGU0      7.68 to 24.48
1       31.05 to 61.02      6       AGU1      37.63 to 54.43
2       61.02 to 90.99      0       ALU0      67.58 to 84.38
3       90.99 to 120.96     1       ALU1      97.58 to 114.38
4       120.96 to 150.93    2       ALU2      127.54 to 144.34
5       150.93 to 180.90    3       ALU3      157.54 to 174.34
6       180.90 to 210.87    4       ALU4      187.49 to 204.29
7       210.87 to 240.84    7       AGU2      217.44 to 234.24
======  ==================  ======  ========  ================

Each strip is divided from west to east as in release 1.0. The dispatch
column and the issue channel hold logic that does not grow with the entry
count and keep their widths. The SRAM column is two macro widths of
6.08 um, read from the macro's abstract, and the entry array takes the rest
of the core's 118.80 um.

====================  ================  ==========  ============================================
Region                x (um)            Width (um)  Contents
====================  ================  ==========  ============================================
dispatch column       1.08 to 21.08     20.00       as in release 1.0
entry array           21.08 to 96.72    75.64       entries, compares, age matrices and select,
                                                    with the fast bus spine at x = 58.90 um
SRAM column           96.72 to 108.88   12.16       two macros back to back in each strip
issue channel         108.88 to 119.88  11.00       as in release 1.0
====================  ================  ==========  ============================================

The spine stands 57.82 um from the core's west edge, at the centre of the
entry array, against 53.8 um in release 1.0, whose array is 67.54 um wide.

The 2,078 signal pins keep release 1.0's edges, layers and order. Each
pin's place along its edge is release 1.0's scaled by the ratio of the dies
(120.96 / 112.86 = 1.0718) and moved to the nearest track. ``clk`` and
``rst_n`` stay at the southwest corner, now about 7% farther from the far
entries. The floorplan settings also derive a span of 44.8 um for the south
group from the entry array's width, release 1.0's share of 40 um in
67.54 um, but the scaled places replace the pins of that first placement.
In run r38's layout the ``ld_``, ``flush_`` and ``train_``
pins span 42.8 um, centred within 0.1 um under the spine.

Loop at 24 entries
------------------

Release 1.2's worst loop path took 715.9 ps of logic (section 18.4). At 24
entries the age-matrix select of each entry ORs over 23 older entries
instead of 19, about one more gate level or 15 to 20 ps. Each fast bus
drives 192 comparator sets instead of 160 over a bus about 7% longer, which
adds 10 to 15 ps. Compare, OR and ready update do not change. The loop was
therefore estimated at about 750 ps of logic, with about 47 ps of clock
terms and 14 ps of setup, which leaves about 35 ps at 847 ps with release
1.2's threshold plan and repair settings.

The first placement (run r37) timed run r36's netlist at SS with scan
flops, clock gates, 5% OCV, 25 ps of setup uncertainty and ideal clocks.
Its worst ready-to-ready path runs from ``u_queue4.fast_ready[8]`` to
``u_queue5.fast_ready[18]``, with the steps below.

==============================================  ======================  ============
Step                                            Cells                   Arrival (ps)
==============================================  ======================  ============
clock to output of ``fast_ready``               ``SDFHx2``, SLVT        72.9
age-matrix select, fanout 19                    OR3, OR2x6, INV         155.4
grant                                           AO222, OR4, OR3         299.9
destination tag multiplexer                     OA222, AND4, AND3x4     387.6
fast bus, 33 loads on its last buffer           two INVx5, BUFx5        496.0
tag compare                                     XOR2                    562.3
compare reduction                               two AO221, OR5          706.4
ready update                                    AND4, NAND2, AO21       759.3
==============================================  ======================  ============

The estimate and the measured path compare as follows.

==============================================  ==========  ==========
Item                                            Estimate    Run r37
==============================================  ==========  ==========
logic                                           750         759.3
setup                                           14          28.0
clock terms                                     47          25.0
slack against 847 ps (as timed)                 about 35    +34.6
==============================================  ==========  ==========

The totals agree within 1.3 ps, but their parts differ. The logic takes 9 ps
more and the flop's library setup 14 ps more. With ideal clocks the clock
terms are the setup uncertainty alone, so the difference between launch and
capture latency that the estimate held is not in this slack. After routing,
with propagated clocks, the worst setup slack of the whole block is
+39.2 ps (run r38), so the loop meets by at least that.

Clock tree and routing
----------------------

The clock tree keeps release 1.0's structure. Trunk and tree each grow
about 7% with the die and the tree carries about 17% more sinks, so the
latest pin was expected near 373 ps, 7 ps inside the window. The first full
pass (run r38) measured the clock pins at SS as follows.

==============================================  ==============
Figure                                          Run r38
==============================================  ==============
register clock pins                             14,087
SRAM clock pins                                 32
earliest arrival                                351.6 ps
latest arrival                                  372.1 ps
mean arrival                                    364.5 ps
spread                                          20.5 ps
pins outside 320 to 380 ps                      none
==============================================  ==============

On the routed and extracted layout the project's clock window check reads
353.2 to 374.5 ps over 14,103 ``clk`` pins, a spread of 21.4 ps, so the
latest pin stands 5.5 ps inside the window, about where the plan put it.
The window sits about 22 ps later than release 1.0's 331.8 to 350.9 ps
(section 13), and its mean of 365.0 ps 23.6 ps later than release 1.0's
341.4 ps. Release 1.2's trim of early leaves is available to the
derivative as a setting (``E24_CLOCK_TRIM`` = 1 in ``e24/settings.mk``) and
was not needed.

The routed layout of run r38 gives the following in the flow's own timing.

==============================================  ==============
Figure                                          Run r38
==============================================  ==============
setup WNS, functional mode                      +39.2 ps
hold WNS after routing                          +7.9 ps
hold WNS after the functional ECO round         +11.0 ps
hold WNS after the shift ECO round              +11.7 ps
router DRC markers                              0
M3 use, dispatch and entry columns              about 88 to 91%
==============================================  ==============

The one endpoint that failed at placement, ``flush_rob[5]`` to
``u_south.train_valid[7]`` at -0.4 ps in the flush input class, meets
after routing.

Bump array
----------

The bump array is release 1.0's as signed off: one 50 um checkerboard with
20 um pads, VDD where *i* + *j* is even and VSS where it is odd. It is
centred on the die, so that the die centre (60.48, 120.96) um is a site.
The sites then lie at (10.48 + 50\ *i*, 20.96 + 50\ *j*) um from the die
origin, with *i* = 0 to 2 and *j* = 0 to 4, which gives 8 VDD and 7 VSS
sites. Every pad lies wholly on the die.

======  ==============  ==============  ==============
Row     x = 10.48       x = 60.48       x = 110.48
======  ==============  ==============  ==============
220.96  VDD             VSS             VDD
170.96  VSS             VDD             VSS
120.96  VDD             VSS             VDD
70.96   VSS             VDD             VSS
20.96   VDD             VSS             VDD
======  ==============  ==============  ==============

The grid is release 1.0's (section 14.1). Its straps, SRAM grids and via
arrays have the pitches of the cells and macros, not of the outline, and
its core straps keep their phase to the spine. Each bump is modelled as in
release 1.0 (section 14.2), and the derivative's model, ``e24/bumps.toml``,
is generated from its own routed DEF. The bump model check fails when the
committed model differs from the one that the layout gives.

Power and drop
--------------

Release 1.0's 145 mW holds 53.6 mW outside the SRAMs, and 20% more entries
were expected to add about 8 to 10 mW, so about 154 mW over a die of
29,262.64 um², 5.3 W/mm² against release 1.0's 5.7. The lower density alone
does not bound the drop, because the south SRAM pair sits about 43 um from
its nearest VSS site, against 38 um in release 1.0. The whole sign-off of
run r38's layout measured the following in the power-virus window.

==============================================  ================  ==========================
Figure                                          Target            Run r38
==============================================  ================  ==========================
power-virus power                               n/a               150.5 mW
16 SRAMs                                        at least 19.2 mW  92.0 mW
static drop, VDD                                at most 2.4%      1.61% (11.3 mV)
static drop, VSS                                at most 2.4%      2.20% (15.4 mV)
==============================================  ================  ==========================

The worst points are the south SRAM pair on VSS (``u_queue5``) and an
SRAM of ``u_queue3`` on VDD. The grid analysis (``make e24-ir-analysis``)
reproduces the sign-off's drop from its instance powers and compares the
centred array with the array moved 10 um north, 10 um south and 5 um west.
The centred array gives the least drop on VSS (2.19%, tied with the west
shift, against 2.55% and 2.36% north and south) and within 0.01 points of
the least on VDD, so it stays. The mesh and bump feeds carry 12.7 of the
15.4 mV on VSS. With each SRAM at the specification's 1.2 mW the drop is
0.67% on VDD and 0.98% on VSS. The drop maps of run r38 are kept in
``doc/ir`` (``VDD_e24.png`` and ``VSS_e24.png``, on release 1.0's scale of
0 to 55 mV), and a map is kept from before and after any later grid
change.

Scan chains
-----------

The first full pass (run r38) stitched its 14,185 flops by location into
16 chains, nine of 887 flops and seven of 886. The 114 ``pclk`` flops lead
chain 14, followed by its lockup latch. The chain links add up to
24,020.8 um of wire. A shift at 100 MHz loads the longest chain in about
8.9 us.

Margins
-------

Two margins of the first full pass are thin. They are kept as margins, and
no later change of the derivative may spend them.

==============================================  ================  ===================  ==========
Margin                                          Limit             Measured             Run
==============================================  ================  ===================  ==========
latest ``clk`` pin at SS                        380 ps            374.5 ps, 5.5 ps     r38, r41
                                                                  inside
``clk`` window at SS                            320 to 380 ps     353.2 to 374.5 ps,   r38, r41
                                                                  about 22 ps later
                                                                  than release 1.0's
hold at FF inside the block                     slack at least 0  +11.1 ps             r40
dispatch input hold, SS model                   slack at least 0  +10.4 ps             r41
dispatch input hold, FF model                   slack at least 0  +11.9 ps             r41
==============================================  ================  ===================  ==========

The later window is what the core's clock tree must balance when it takes
the derivative: the block's mean insertion is 365.0 ps against release
1.0's 341.4 ps. The input hold figures count from a minimum input delay of
0 with 8 ps of uncertainty (integration notes, section 12).

Sign-off
--------

Release 1.3 was signed off and is superseded by release 1.4 (section 20).
Its final layout is run r38's, rebuilt from
clean checkouts with the same final DEF (MD5 025e7894...) in runs r39 to
r41. Equivalence proves the synthesized netlist equal to release 1.1's RTL
elaborated at 24 entries and the final netlist equal to the synthesized
one (runs r40 and r41). The whole sign-off of the final layout with
``--record`` (run r40) wrote the derivative's rows of ``runs/signoff.csv``,
and the release run from a clean checkout (run r41) judged the release bars
against them. Their results are listed below.

==============================================  ================  ================  ================
Figure                                          Target            Run r40, record   Run r41, release
==============================================  ================  ================  ================
verdict                                         SIGNOFF PASS      FAIL, on the      PASS
                                                                  stale pending
                                                                  row alone
checks passed                                   every check       28 of 29 judged   29 of 29 judged
setup, functional mode, SS                      slack at least 0  +35.5 ps          +35.5 ps
hold, FF                                        slack at least 0  +11.1 ps          +11.1 ps
power-virus power                               n/a               150.5 mW          150.5 mW
static drop, VDD and VSS                        at most 2.4%      1.61%, 2.20%      1.61%, 2.20%
die area                                        29,262.0 to       29,262.6 um²      29,262.6 um²
                                                29,264.5 um²
mutants caught                                  26 of 30, 14 of   29 of 30, 19 of   29 of 30, 19 of
                                                20                20                20
record                                          within bounds     rows written      19 of 19
==============================================  ================  ================  ================

The record run's one failure is the pending record item, which had stood
since run r38. The sign-off fails a pending row under which nothing fails,
so the row had to be removed before the record run. It was removed with
the rows' commit, and the record run was not repeated.

Frozen, antenna, rebuilt, levels and faults do not apply. The sign-off's
``rtl`` check rests 40 of 45,421 compare points, the credit counters, on
random cycles, and the project's two equivalence legs prove them. Every
project check passed after the release run (README, section 7).

The derivative with mended control crossings (release 1.4)
==========================================================

Release 1.4 is release 1.3 with the control crossings described in the
clocks and resets section, and release 1.5 (section 21) supersedes it: BIST starts
and ``ERROR`` clears cross as toggles, the ``pclk`` copies of core state
are not reset by the APB reset, and the counter read's handshake is reset
by neither reset. The function at the ports is release 1.3's. Releases 1.0
to 1.3 break the *Phlox-IQ Interface* in four cases, which release 1.4
meets:

- a second ``ERROR`` clear of one bit, written within one idle ``pclk``
  cycle of the first, is lost (interface, sections 4.2 and 4.4);
- a second BIST start written as soon after a refused one is lost
  (section 4.4);
- after an APB reset alone, ``BIST_STATUS`` and ``ERROR`` read 0 in
  transfers set up in *E* + 1 to *E* + 3, and a transfer to a core register
  during a core reset just after an APB reset ends without the error
  (sections 3.7 and 6.2);
- the core reset clears the counter snapshot while the APB side may still
  take it, so a read can return a mixed word (section 5.6).

Changes
-------

The change is a patch to the control RTL in the derivative's copy, with
one line added to the shift constraints. The derivative's outline, pins,
bump array, settings and functional constraints are release 1.3's, and
release 1.3's own RTL patch (the entry count) stays. The registers that
change are listed below by their instances in the flat netlist.

====================================================  =====  ====  ==========================================
Instance                                              Clock  Bits  Change
====================================================  =====  ====  ==========================================
``u_control.u_apb.start_toggle``, ``clear_toggle``    pclk   4     toggles, reset by ``toggle_reset``,
                                                                   replace the request levels
``u_control.u_apb.toggle_reset``                      pclk   1     new, the APB reset delayed by one edge
``u_control.u_apb.read_select``                       pclk   4     no longer reset
``u_control.u_start_request_sync``,                   clk    12    toggle receivers (``meta``, ``q``,
``u_clear_request_sync``                                           ``seen``), no reset
``u_control.u_apb_reset_core_sync``, its trail         clk    5     new, hold of the toggle receivers
``u_control.u_read_request_sync``                     clk    2     no longer reset
``u_control.u_counters.read_ack``, ``snapshot``       clk    33    no reset, snapshot loads out of reset
``u_control.u_core_reset_apb_sync``,                  pclk   48    no longer reset by the APB reset
``u_read_ack_sync``, ``u_bist_state_sync``,
``u_bist_fail_sync``, ``u_error_sync``
``u_control.u_start_ack_sync``, ``u_clear_ack_sync``  pclk   8     removed with the acknowledges
``u_control.u_bist.start_ack``,                       clk    4     removed
``u_control.u_counters.clear_ack``
====================================================  =====  ====  ==========================================

Layout
------

The derivative was laid out again from synthesis with the committed
settings (run r42). Synthesis gave 94,866 cells with 14,183 registers,
against release 1.3's 93,502 and 14,185. The difference is synthesis's own
choice and not the control change: release 1.3's RTL synthesized again in
the same copy gave 93,518 cells, and the first form of the change 93,022.
The flow's worst setup path is a flush input, as in release 1.3, at +22.0
ps against +39.2 ps, because the new netlist moved the placement and with
it the flush and dispatch input paths. The figures of the final layout are
listed below.

================================================  ==============  ==============
Figure                                            Release 1.3     Release 1.4
================================================  ==============  ==============
cells after synthesis                             93,502          94,866
registers                                         14,185          14,183
routed cell area (um²)                            15,894.3        15,831.6
wire length (um)                                  962,226         989,069
setup, flow (ps)                                  +39.2           +22.0
setup at SS, sign-off (ps)                        +35.5           +20.7
hold at FF, sign-off (ps)                         +11.1           +12.2
``clk`` pins at SS (ps)                           353.2 to 374.5  321.9 to 361.2
``clk`` skew, clock window check (ps)             21.4            39.3
SLVT share                                        16.05%          15.56%
power-virus power (mW)                            150.5           151.3
static drop, VDD and VSS                          1.61%, 2.20%    1.61%, 2.23%
================================================  ==============  ==============

The release 1.3 column is runs r38 and r40, the release 1.4 column runs
r42 and r43. The clock tree was built by release 1.3's settings on the new
placement and came out about 24 ps earlier on average (mean 341.0 ps
against 365.0 ps), near release 1.0's 341.4 ps.

Margins
-------

The margins of release 1.3 are measured again on release 1.4's layout.

==============================================  ================  ===================  ==========
Margin                                          Limit             Measured             Run
==============================================  ================  ===================  ==========
earliest ``clk`` pin at SS                      320 ps            321.9 ps, 1.9 ps     r43
                                                                  inside
latest ``clk`` pin at SS                        380 ps            361.2 ps, 18.8 ps    r43
                                                                  inside
hold at FF inside the block                     slack at least 0  +12.2 ps             r43
static drop, VSS                                at most 2.4%      2.23%                r43
dispatch input hold, SS model                   slack at least 0  +26.5 ps             r43
dispatch input hold, FF model                   slack at least 0  +20.5 ps             r43
==============================================  ================  ===================  ==========

The earliest clock pin is now the thinnest margin, where in release 1.3 it
was the latest. The core's clock tree must balance the block's ``clk`` pin
against a mean insertion of 341.0 ps, 24.0 ps less than release 1.3's
(integration notes, section 13). Later changes of the derivative must not
spend these margins.

Sign-off
--------

Release 1.4 is signed off. Its final layout is run r42's, rebuilt from
clean checkouts with the same final DEF (MD5 57bb1731...) in runs r43 and
r44. Equivalence proves the synthesized netlist equal to the copy's RTL
elaborated at 24 entries and the final netlist equal to the synthesized
one (runs r42 to r44). The whole sign-off of the final layout with
``--record`` (run r43) wrote release 1.4's rows of ``runs/signoff.csv``,
and the release run from a clean checkout (run r44) judged the release bars
against them. Their results are listed below.

==============================================  ================  ================  ================
Figure                                          Target            Run r43, record   Run r44, release
==============================================  ================  ================  ================
verdict                                         SIGNOFF PASS      PASS              PASS
checks passed                                   every check       28 of 28 judged   29 of 29 judged
setup, functional mode, SS                      slack at least 0  +20.7 ps          +20.7 ps
hold, FF                                        slack at least 0  +12.2 ps          +12.2 ps
power-virus power                               n/a               151.3 mW          151.3 mW
static drop, VDD and VSS                        at most 2.4%      1.61%, 2.23%      1.61%, 2.23%
die area                                        29,262.0 to       29,262.6 um²      29,262.6 um²
                                                29,264.5 um²
mutants caught                                  26 of 30, 14 of   28 of 30, 19 of   29 of 30, 19 of
                                                20                20                20
record                                          within bounds     rows written      19 of 19
==============================================  ================  ================  ================

Run r43's mutant draw left mutant 4 alive (``|apb_reset_trail`` stuck at 0
in the toggles' hold). The bench then gained an APB reset of one low edge
with the clear toggles set, which fails on that mutant, before the release
run. Frozen, antenna, rebuilt, levels and faults do not apply. The
sign-off's ``rtl`` check rests 40 of 45,415 compare points, the credit
counters, on random cycles, and the project's two equivalence legs prove
them.

The APB reset's response (release 1.5)
======================================

Release 1.5 is the delivered configuration. It is release 1.4 with the APB
slave's response masked while the APB reset is active. Releases 1.0 to 1.4
drive ``apb_pready`` and ``apb_pslverr`` straight from registers that the
synchronized APB reset clears only at the edge that ends *A* + 2. A
transfer whose setup phase is in *A* + 1, and a counter read whose
acknowledge arrives at the edge that ends *A* + 1, therefore show their
response in *A* + 2, while the reset is active, and the reset then discards
the write or the read's effect (*Phlox-IQ Interface*, sections 3.7 and
6.2). With the mask no transfer completes from *A* + 2 to *E* + 1. A
transfer that the master holds through the reset starts again on
``apb_psel`` after it and is served, a one-cycle access in *E* + 3 and a
counter read a few cycles later.

Changes
-------

The change is a patch to the APB slave in the derivative's copy. The
outline, pins, bump array, constraints and crossings are release 1.4's,
and the derivative's clock settings give the trunk two stages (Layout,
below). The signals that change are listed below.

====================================================  =====  ====  ==========================================
Instance                                              Clock  Bits  Change
====================================================  =====  ====  ==========================================
``u_control.u_apb.ready_reg``, ``slverr_reg``         pclk   2     the response registers, release 1.4's
                                                                   ``apb_pready`` and ``apb_pslverr``
                                                                   registers under new names
``apb_pready``, ``apb_pslverr``                       pclk   2     each register ANDed with the inverse of
                                                                   the synchronized APB reset
====================================================  =====  ====  ==========================================

The read data register ``apb_prdata`` is not masked, because the master
takes it only with ``apb_pready``.

Layout
------

The derivative was laid out again from synthesis (run r45). Synthesis
gave 93,585 cells with 14,183 registers, against release 1.4's 94,866.
The change adds two gates, so the rest of the difference is synthesis's
own choice on a changed netlist. With release
1.0's trunk of three BUFx24 stages the new placement's tree needed a leaf
level more and reached 354.8 to 382.4 ps, past the window. Each trunk
stage takes about 33 ps at SS, so the derivative's trunk has two stages,
whose longer wires give some of that back, and the pins arrive 19 ps
earlier. The figures of the final layout are listed below.

================================================  ==============  ==============
Figure                                            Release 1.4     Release 1.5
================================================  ==============  ==============
cells after synthesis                             94,866          93,585
registers                                         14,183          14,183
routed cell area (um²)                            15,831.6        15,860.2
wire length (um)                                  989,069         970,566
setup, flow (ps)                                  +22.0           +36.8
setup at SS, sign-off (ps)                        +20.7           +44.6
hold at FF, sign-off (ps)                         +12.2           +11.2
``clk`` pins at SS (ps)                           321.9 to 361.2  334.7 to 363.5
``clk`` skew, clock window check (ps)             39.3            28.8
SLVT share                                        15.56%          17.65%
power-virus power (mW)                            151.3           151.9
static drop, VDD and VSS                          1.61%, 2.23%    1.61%, 2.22%
================================================  ==============  ==============

The release 1.4 column is runs r42 and r43, the release 1.5 column runs
r45 and r46. The mean clock insertion at the registers is 353.4 ps, 12.4
ps later than release 1.4's 341.0 ps.

Margins
-------

The margins of release 1.4 are measured again on release 1.5's layout.

==============================================  ================  ===================  ==========
Margin                                          Limit             Measured             Run
==============================================  ================  ===================  ==========
earliest ``clk`` pin at SS                      320 ps            334.7 ps, 14.7 ps    r46
                                                                  inside
latest ``clk`` pin at SS                        380 ps            363.5 ps, 16.5 ps    r46
                                                                  inside
hold at FF inside the block                     slack at least 0  +11.2 ps             r46
static drop, VSS                                at most 2.4%      2.22%                r46
dispatch input hold, SS model                   slack at least 0  +11.2 ps             r46
dispatch input hold, FF model                   slack at least 0  +9.6 ps              r46
==============================================  ================  ===================  ==========

Dispatch input hold is now the thinnest margin, at the level of release
1.3's. The core's clock tree must balance the block's ``clk`` pin against
a mean insertion of 353.4 ps (integration notes, section 14). Later
changes of the derivative must not spend these margins.

Sign-off
--------

Release 1.5 is signed off. Its final layout is run r45's, rebuilt from
clean checkouts with the same final DEF (MD5 51b55024...) in runs r46 and
r47. Equivalence proves the synthesized netlist equal to the copy's RTL
elaborated at 24 entries and the final netlist equal to the synthesized
one (runs r45 to r47). The whole sign-off of the final layout with
``--record`` (run r46) wrote release 1.5's rows of ``runs/signoff.csv``,
and the release run from a clean checkout (run r47) judged the release bars
against them. Their results are listed below.

==============================================  ================  ================  ================
Figure                                          Target            Run r46, record   Run r47, release
==============================================  ================  ================  ================
verdict                                         SIGNOFF PASS      PASS              PASS
checks passed                                   every check       28 of 28 judged   29 of 29 judged
setup, functional mode, SS                      slack at least 0  +44.6 ps          +44.6 ps
hold, FF                                        slack at least 0  +11.2 ps          +11.2 ps
power-virus power                               n/a               151.9 mW          151.9 mW
static drop, VDD and VSS                        at most 2.4%      1.61%, 2.22%      1.61%, 2.22%
die area                                        29,262.0 to       29,262.6 um²      29,262.6 um²
                                                29,264.5 um²
mutants caught                                  26 of 30, 14 of   29 of 30, 19 of   29 of 30, 19 of
                                                20                20                20
record                                          within bounds     rows written      19 of 19
==============================================  ================  ================  ================

Frozen, antenna, rebuilt, levels and faults do not apply. The sign-off's
``rtl`` check rests 40 of 45,415 compare points, the credit counters, on
random cycles, and the project's two equivalence legs prove them.
