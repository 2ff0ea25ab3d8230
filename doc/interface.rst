=====================================
Phlox-IQ Issue Scheduler: Interface
=====================================

.. sectnum::
   :suffix: .

Conventions
===========

The block ``phlox_iq`` is seen through the ports and registers below. A cycle
*c* is the ``clk`` period in which a value is on a port. Inputs are sampled at
the rising edge that ends cycle *c*, and every output is driven from a
register and is valid during the cycle. APB cycles are ``pclk`` periods and
are named with capital letters.

Multi-slot ports are flat packed vectors. Slot or port *k* of a field of
width *W* occupies bits [*k*\ ·\ *W* + *W* − 1 : *k*\ ·\ *W*], so slot 0 is in
the low bits. Ports 0 to 4 are ALU0 to ALU4 and ports 5 to 7 are AGU0 to AGU2.
Queue *p* serves port *p*.

The following terms are used throughout.

============  ============================================================
Term          Meaning
============  ============================================================
presented     a slot with ``disp_valid`` set in a cycle in which the core
              is out of reset
D1            the cycle after a slot is presented, in which it is
              allocated or dropped
allocated     written into a free entry of its queue in D1
dropped       discarded in D1 (the reasons are in section 5.1)
requesting    allocated, not yet granted, not killed, every present source
              ready, port enabled, and for a divide the divider not busy
granted       selected as the oldest requesting micro-op of its queue
              (cycle S)
issued        shown on ``iss_`` of its port (cycle I, two cycles after the
              grant)
younger       index *A* is younger than flush index *F* when (*A* − *F*)
              mod 256 lies in 1 to 128
throttled     at release 1.1, kept from granting in a cycle by the issue
              throttle (section 4.5). A throttled port counts as disabled
              in that cycle.
============  ============================================================

Ports
=====

Dispatch port
-------------

The dispatch ports are on the west edge and are sampled on ``clk``. Each slot
carries one renamed micro-op, and at most one slot of a group should name any
queue.

==================  ====  ======  =====  ============================================================
Port                Dir   Width   Slot   Meaning
==================  ====  ======  =====  ============================================================
``disp_valid``      in    6       1      slot valid. The other fields of a slot without it are
                                         ignored.
``disp_queue``      in    18      3      target queue, 0 to 7
``disp_src0_tag``   in    48      8      source 0 tag
``disp_src1_tag``   in    48      8      source 1 tag
``disp_src_valid``  in    12      2      bit 2\ *k* is source 0 present, bit 2\ *k* + 1 is source 1
                                         present. An absent source is ready.
``disp_pred_last``  in    6       1      the source predicted to arrive last (0 for source 0, 1 for
                                         source 1). That source is the fast source and the other is
                                         the slow source.
``disp_dst_tag``    in    48      8      destination tag
``disp_dst_valid``  in    6       1      destination present
``disp_lat``        in    12      2      latency class: 0 single-cycle, 1 multiply (queue 2 only), 2
                                         divide (queue 3 only), 3 external or none
``disp_rob``        in    48      8      reorder-buffer index, bit 7 is the wrap bit
``disp_payload``    in    552     92     payload, passed to ``iss_payload`` unchanged
==================  ====  ======  =====  ============================================================

Credit port
-----------

The credit port is on the west edge.

================  ====  ======  =====  ============================================================
Port              Dir   Width   Queue  Meaning
================  ====  ======  =====  ============================================================
``credit_count``  out   40      5      credits returned this cycle for each queue, 0 to ``ENTRIES``
================  ====  ======  =====  ============================================================

Issue port
----------

The issue ports are on the east edge. The fields of a port are defined only in
a cycle in which its ``iss_valid`` bit is set, and must not be used otherwise.
The tags are shown as dispatched (source 0 and source 1), not as fast and
slow.

=================  ====  ======  =====  ================================
Port               Dir   Width   Port   Meaning
=================  ====  ======  =====  ================================
``iss_valid``      out   8       1      a micro-op is issued on the port
``iss_payload``    out   736     92     its payload
``iss_src0_tag``   out   64      8      its source 0 tag
``iss_src1_tag``   out   64      8      its source 1 tag
``iss_dst_tag``    out   64      8      its destination tag
``iss_dst_valid``  out   8       1      its destination valid bit
``iss_rob``        out   64      8      its reorder-buffer index
=================  ====  ======  =====  ================================

Load tag port
-------------

The load tag ports are on the south edge. Every result produced outside the
ALU ports returns here, on one of three lanes.

================  ====  ======  =====  ==========
Port              Dir   Width   Lane   Meaning
================  ====  ======  =====  ==========
``ld_valid``      in    3       1      lane valid
``ld_tag``        in    24      8      result tag
================  ====  ======  =====  ==========

Flush port
----------

The flush ports are on the south edge.

================  ====  ======  ===============================================
Port              Dir   Width   Meaning
================  ====  ======  ===============================================
``flush_valid``   in    1       flush every micro-op younger than ``flush_rob``
``flush_rob``     in    8       flush index *F*
================  ====  ======  ===============================================

Training port
-------------

The training ports are on the south edge. ``train_rob`` is defined only where
``train_valid`` is set.

================  ====  ======  =====  ============================================================
Port              Dir   Width   Port   Meaning
================  ====  ======  =====  ============================================================
``train_valid``   out   8       1      the micro-op on ``iss_`` of this port in this cycle woke
                                       late and is reported
``train_rob``     out   64      8      its reorder-buffer index
================  ====  ======  =====  ============================================================

APB port
--------

The APB slave is on the north edge and runs on ``pclk``. It follows APB with
``pready`` and ``pslverr``, without ``pprot`` or ``pstrb``.

================  ====  ======  =======================================================
Port              Dir   Width   Meaning
================  ====  ======  =======================================================
``apb_psel``      in    1       select
``apb_penable``   in    1       access phase
``apb_pwrite``    in    1       write
``apb_paddr``     in    12      byte address of a word, bits 1:0 zero
``apb_pwdata``    in    32      write data
``apb_prdata``    out   32      read data, defined when ``apb_pready`` is set in a read
``apb_pready``    out   1       transfer complete
``apb_pslverr``   out   1       transfer error, defined when ``apb_pready`` is set
================  ====  ======  =======================================================

Scan port
---------

The scan ports are on the north edge. ``scan_en`` must be low in functional
operation. In the RTL ``scan_out`` is tied low, and the chains are stitched in
the layout.

================  ====  ======  =====================================================
Port              Dir   Width   Meaning
================  ====  ======  =====================================================
``scan_en``       in    1       scan enable, also the test enable of every clock gate
``scan_in``       in    16      chain inputs, bit *k* feeds chain *k*
``scan_out``      out   16      chain outputs, bit *k* ends chain *k*
================  ====  ======  =====================================================

Clocks and resets
-----------------

``clk`` and ``rst_n`` enter at the southwest corner. ``pclk`` and ``presetn``
enter on the north edge. The two clocks are asynchronous. In ``shift`` both
run at 100 MHz from the tester.

================  ====  ======  ============================================================
Port              Dir   Width   Meaning
================  ====  ======  ============================================================
``clk``           in    1       core clock, 847 ps (800 ps in the 1.25 GHz grade)
``rst_n``         in    1       core reset, active low, may be asserted asynchronously,
                                synchronized by two ``clk`` flops
``pclk``          in    1       APB clock, 10 ns
``presetn``       in    1       APB reset, active low, synchronized by two ``pclk`` flops
================  ====  ======  ============================================================

At power-up both resets must be asserted together, and ``presetn`` must have
acted for at least three ``pclk`` edges before ``rst_n`` is released. The port
enables live in the APB domain, so a core that leaves reset before the APB
reset has acted sees unknown enables. At release 1.1 every assertion of
``presetn`` must be sampled low at two ``pclk`` edges or more, so that
``THROTTLE`` returns to 0 (section 6.4).

Timing in cycles
================

Dispatch to issue
-----------------

A slot presented in cycle *t* is allocated in D1 (*t* + 1), may request in
*t* + 2, and if granted then is read in *t* + 3 and issued in *t* + 4. A
micro-op that is requesting in *t* + 2 and is the oldest requesting micro-op of
its queue is therefore on ``iss_`` exactly four cycles after it was presented.
A micro-op granted in *g* is on ``iss_`` in *g* + 2. Within a queue a slot
presented earlier is older, and the oldest requesting micro-op is granted,
one a cycle for each port. Operand-ready traffic of six slots a cycle, each to a
different queue, issues at six micro-ops a cycle.

Source readiness
----------------

The fast bus is internal, but every wakeup time follows from it. It has eight
slots, and in each cycle they carry the tags listed below.

========  ============================================================
Slot      Tag carried in cycle *c*
========  ============================================================
0 to 4    the destination of a micro-op granted in *c* on that ALU
          port with class 0 and ``disp_dst_valid`` set
2         the destination of a multiply granted in *c* − 2
3         the destination of a divide granted in *c* − 19
5 to 7    the tag on ``ld_`` lane 0 to 2 in *c* − 1
========  ============================================================

Queues 5 to 7 never broadcast. Class 1 outside queue 2 and class 2 outside
queue 3 behave as class 3. A micro-op without a valid destination broadcasts
nothing.

A present source becomes ready by the rules below. An absent source is ready
from D1. When both sources are present and their tags are equal, the slow
source is ready whenever the fast source is.

========================  ============================================================
Source                    Ready
========================  ============================================================
fast, in the array        at the end of the cycle in which its tag is on the fast bus,
                          so the micro-op may request in the next cycle
slow, in the array        at the end of the cycle after the one in which its tag is on
                          the fast bus, so the micro-op may request two cycles after
                          the broadcast
fast, in D1               if the tag's bit is set in the ready table at the start of
                          D1, or the tag is on the fast bus in D1
slow, in D1               if the tag's bit is set in the ready table at the start of
                          D1
either, in D1             not ready, whatever the table and bus show, when the tag
                          equals the valid destination of an older slot (lower slot
                          number) of the same group, in any queue. From D1 + 1 it
                          wakes as in the array, so a slow source also takes the tag
                          from the delayed copy of the D1 bus.
========================  ============================================================

The ready table holds one bit for each tag and is all ones after a core
reset. Each fast bus slot sets its tag's bit at the end of the cycle. Each
slot in D1 with ``disp_dst_valid`` set clears its destination's bit at the end
of D1, whether it is allocated or dropped, and the clear wins over a set in
the same cycle. While BIST runs, slots in D1 are ignored and clear nothing.
Tag 0 is not special.

The earliest grant of a dependent follows from these rules and is given below
for each kind of producer. The same figures hold whether the dependent is in
the array or in D1 when the tag is broadcast.

==============================  ============  ==============  ==============  ===============
Producer                        Tag on bus    Fast dependent  Slow dependent  Producer issued
                                              granted         granted
                                              (issued)        (issued)
==============================  ============  ==============  ==============  ===============
single-cycle, granted in *g*    *g*           *g* + 1 (*g* +  *g* + 2 (*g* +  *g* + 2
                                              3)              4)
multiply, granted in *g*        *g* + 2       *g* + 3 (*g* +  *g* + 4 (*g* +  *g* + 2
                                              5)              6)
divide, granted in *g*          *g* + 19      *g* + 20 (*g*   *g* + 21 (*g*   *g* + 2
                                              + 22)           + 23)
load tag on ``ld_`` in *l*      *l* + 1       *l* + 2 (*l* +  *l* + 3 (*l* +  none
                                              4)              5)
==============================  ============  ==============  ==============  ===============

Multiply, divide and reservation
--------------------------------

A slot that carries a multiply or divide tag in a cycle is reserved. In that
cycle port 2 (for a multiply) or port 3 (for a divide) grants no micro-op that
would broadcast, that is of class 0 with a valid destination, and it may grant
the oldest requesting micro-op that does not broadcast. In a cycle in which the
reservation skips the oldest requesting micro-op of the port, the port grants
no multiply (port 2) or divide (port 3) either. The skipped micro-op, while it
stays the oldest requesting micro-op and its port stays enabled, is granted
within two cycles. At release 1.1 the two cycles count only cycles in which
the port is enabled and not throttled.

Port 3 grants no divide in *g* + 1 to *g* + 19 after a divide granted in *g*,
so the next divide is granted in *g* + 20 at the earliest. While the divider is
busy a divide does not request, and other micro-ops of queue 3 are granted as
usual.

Training
--------

For each present source let *b* be the cycle in which the tag that made it
ready was on the fast bus. A source found ready in the ready table in D1
counts as *b* = D1 − 1. A micro-op is reported when both sources are present,
their tags differ, and *b* of the slow source is greater than *b* of the fast
source. Absent sources and equal tags are never reported.

A reported micro-op sets ``train_valid[p]`` and ``train_rob[p]`` in the cycle
in which it is on ``iss_`` of port *p*. Nothing is reported for a micro-op
that never issues.

The table below gives the outcome for a gap between the two broadcasts, where
the gap is *b* of the slow source minus *b* of the fast source, and the fast
source's tag is broadcast in *c* in the array.

======  ==================  ========
Gap     Earliest grant      Reported
======  ==================  ========
−2      *c* + 1             no
−1      *c* + 1             no
0       *c* + 2             no
+1      *c* + 3             yes
+2      *c* + 4             yes
======  ==================  ========

Credits
-------

The count for a queue in cycle *c* is the number of its entries freed at the
end of *c* − 1 plus the number of its slots dropped with a credit in D1 in
*c* − 1. An entry is freed at the end of its R, so the credit of an issued
micro-op appears in the cycle in which it is on ``iss_``. Every presented slot
returns exactly one credit, except one dropped because its queue was full,
which returns none. After a core reset every queue returns ``ENTRIES``
credits as one count (section 6.1).

Flush
-----

A flush is ``flush_valid`` in cycle *f* with index *F*. It affects every
micro-op presented in cycle *f* or earlier that is younger than *F* and has not
been on ``iss_`` before *f* + 1. From *f* + 1 on, no affected micro-op
requests, is granted, broadcasts, is on ``iss_`` or ``train_``, or stays
allocated. From *f* + 1 on, no pending multiply or divide tag of a micro-op
younger than *F* is broadcast, even of a divide already issued, and a flushed
pending divide frees the divider, so a divide can be granted in *f* + 1. The
execution unit must abandon such a divide too. A single-cycle micro-op granted
in *f* still broadcasts in *f* but never reaches ``iss_``. Micro-ops presented
in *f* + 1 or later are not affected.

Each affected micro-op returns its credit exactly once, in *f* + 1 to *f* + 3.
Section 5.4 gives the usual cycle for each stage, and a check must accept any
cycle in that window.

No load tag of a flushed micro-op may appear on ``ld_`` after cycle *f*. Load
tags carry no reorder-buffer index, so a tag on ``ld_`` in *f* is broadcast in
*f* + 1 whatever the flush.

APB transfers
-------------

A transfer has a setup phase of one cycle (``apb_psel`` set, ``apb_penable``
clear) and an access phase from the next cycle until ``apb_pready`` is set.
The access phase lasts as follows, where the core's state is as seen by the
APB side.

===========================================================  ============  ==============  ==============================================
Transfer                                                     Core          Access phase    Response
===========================================================  ============  ==============  ==============================================
``PORT_EN`` access, ``ID`` read                              any           1 cycle         ``apb_pslverr`` 0
``BIST_CTRL`` or ``ERROR`` access, ``BIST_STATUS`` read      out of reset  1 cycle         ``apb_pslverr`` 0
counter read                                                 out of reset  2 to 10 cycles  snapshot, ``apb_pslverr`` 0
``BIST_CTRL``, ``BIST_STATUS``, ``ERROR`` or counter access  in reset      1 cycle         ``apb_prdata`` 0, ``apb_pslverr`` 1, no effect
``BIST_STATUS``, ``ID`` or counter write                     any           1 cycle         ``apb_pslverr`` 1, no effect
unmapped address                                             any           1 cycle         ``apb_prdata`` 0, ``apb_pslverr`` 1, no effect
any transfer during the APB reset                            any           none            ``apb_pready`` stays low
===========================================================  ============  ==============  ==============================================

At release 1.1 a ``THROTTLE`` access behaves as a ``PORT_EN`` access, in
any core state. The APB side sees a change of the core's reset state within
3 ``pclk`` cycles. A change of ``BIST_STATUS`` or ``ERROR`` in the core is visible to a
read whose access phase starts 3 ``pclk`` cycles later.

Port budgets
------------

The external delays of every port, counted from the mean clock arrival, are
the specification's targets and are listed in the *Phlox-IQ Specification*,
section 15.4; those of the 1.25 GHz grade (release 1.2) in its section 18.1.
The 24-entry derivative (release 1.3) keeps release 1.0's budgets, listed
again in its section 19.1.

Throttled ports
---------------

At release 1.1 a port can be throttled in some cycles (section 4.5). The
timing of this section holds for every cycle in which the port is
unthrottled, and a throttled cycle counts as one in which the port is
disabled. A micro-op that would be granted in a throttled cycle is granted
in its port's next cycle that allows it, so a dependent is granted in the
cycle after its producer's grant only if its port is unthrottled in that
cycle. Dispatch, wakeup, credits, flushes and the multiply and divide
broadcasts keep their timing. The longest time from dispatch to issue of
each port, and the throughput bound, are given for every limit in the
*Phlox-IQ Specification*, section 16.5. At ``LIMIT`` 0 every figure of this
section is that of release 1.0.

Registers
=========

Register map
------------

The registers are 32 bits wide at word addresses on ``pclk``. Bits not listed
read 0 and ignore writes. The map is as follows.

==============  ================  ======  ============  ===========================================
Address         Name              Access  Reset         Contents
==============  ================  ======  ============  ===========================================
0x000           ``PORT_EN``       RW      0x0000_00FF   port enables
0x004           ``BIST_CTRL``     W       0             BIST start, reads 0
0x008           ``BIST_STATUS``   R       0             BIST busy, done, refused and fail bits
0x00C           ``ERROR``         RW1C    0             sticky dispatch errors
0x010           ``ID``            R       0x5048_1401   identity, at ``ENTRIES`` 20
0x014           ``THROTTLE``      RW      0             issue limit, release 1.1
0x100 + 4\ *p*  ``ISSUED_``\ *p*  R       0             micro-ops issued on port *p* (*p* = 0 to 7)
0x120           ``DISPATCHED``    R       0             slots allocated
0x124           ``TRAINED``       R       0             ``train_valid`` bits set
0x128           ``FLUSHES``       R       0             cycles with ``flush_valid``
0x12C           ``DROPPED``       R       0             slots dropped in D1, for any reason
==============  ================  ======  ============  ===========================================

At release 1.0 address 0x014 is unmapped. At release 1.1 it holds
``THROTTLE``, and ``ID`` resets to 0x5048_1402. In the 24-entry derivative
(release 1.3) ``ID`` resets to 0x5048_1802, with ``ENTRIES`` 24 (0x18) and
``VERSION`` 0x02. Every other address is unmapped, including any with bits
1:0 not zero. Writes to ``BIST_STATUS``, ``ID`` and the counters end with an
error and have no effect, and ``BIST_CTRL`` reads 0.

Fields
------

The fields of every register are listed below.

===============  ======  =================  ======  ============================================================
Register         Bits    Field              Access  Meaning
===============  ======  =================  ======  ============================================================
``PORT_EN``      7:0     ``EN``             RW      bit *p* enables port *p*. A disabled port's queue neither
                                                    requests nor grants, and dispatch into it is still accepted.
``BIST_CTRL``    0       ``START``          W       writing 1 requests a BIST start, writing 0 has no effect
``BIST_STATUS``  0       ``BUSY``           R       the march runs
``BIST_STATUS``  1       ``DONE``           R       the last accepted march has ended
``BIST_STATUS``  2       ``REFUSED``        R       the last start found traffic or an enabled port
``BIST_STATUS``  31:16   ``FAIL``           R       bit 16 + 2\ *q* is the low macro of queue *q*, bit 17 + 2\
                                                    *q* its high macro. The bits read 0 while ``DONE`` is clear.
``ERROR``        0       ``BIST_DROP``      RW1C    a slot was dropped during BIST
``ERROR``        1       ``SLOT_CONFLICT``  RW1C    two or more slots of one group named one queue
``ERROR``        2       ``QUEUE_FULL``     RW1C    a slot named a queue with no free entry
``ID``           31:16   ``MAGIC``          R       0x5048
``ID``           15:8    ``ENTRIES``        R       entries in each queue
``ID``           7:0     ``VERSION``        R       0x01, and 0x02 at release 1.1
``THROTTLE``     2:0     ``LIMIT``          RW      the number *n* of ports throttled in each cycle, 0 to 7
                                                    (section 4.5). At 0 no port is throttled.
counters         31:0    ``COUNT``          R       event count, wraps at 2\ :sup:`32`
===============  ======  =================  ======  ============================================================

Counters and errors live in the core domain and are cleared by a core reset.
``BIST_STATUS`` is core state too and reads 0 after a core reset. ``PORT_EN``
lives in the APB domain and keeps its value through a core reset, and so does
``THROTTLE``.

Counter events
--------------

Each counter adds the events of one ``clk`` cycle at the end of that cycle, as
listed below. No event is counted while the core is in reset.

================  =============================================
Counter           Adds in cycle *c*
================  =============================================
``ISSUED_``\ *p*  1 if ``iss_valid[p]`` is set in *c*
``DISPATCHED``    the number of slots allocated in D1 in *c*
``TRAINED``       the number of ``train_valid`` bits set in *c*
``FLUSHES``       1 if ``flush_valid`` is set in *c*
``DROPPED``       the number of slots dropped in D1 in *c*
================  =============================================

Every presented slot is counted exactly once, in ``DISPATCHED`` or in
``DROPPED``.

Crossings
---------

Writes reach the core through synchronizers, with the delays below. A ``clk``
cycle *w* is the one in which the ``pclk`` edge that ends the write's access
phase falls, and *w*\ :sub:`s` the one in which the next ``pclk`` edge falls.
At 10 ns and 847 ps *w*\ :sub:`s` is *w* + 11 or *w* + 12.

==============  ============================================================
Write           Effect in the core
==============  ============================================================
``PORT_EN``     new enables govern select from a cycle in *w* + 2 to *w* + 4
                on
``BIST_CTRL``   the start is sampled in a cycle *s* in *w* + 2 to *w* + 4
``ERROR``       the written bits clear in the core by *w* + 4, and a read
                whose access phase starts 4 ``pclk`` cycles after the write
                shows the clear
``THROTTLE``    release 1.1, the new limit governs the throttle from a cycle
                in *w*\ :sub:`s` + 5 to *w*\ :sub:`s` + 6 on (*w* + 16 to
                *w* + 18 at 10 ns and 847 ps), and the old one until then.
                No other value governs in between.
==============  ============================================================

In the 1.25 GHz grade (release 1.2) ``clk`` is 800 ps, so a ``pclk``
period spans 12.5 core cycles and *w*\ :sub:`s` is *w* + 12 or *w* + 13.
The windows then read as follows; those counted from *w* do not depend on
the ratio and stand as above.

==============  ============================================================
Write           Effect in the core at 10 ns and 800 ps
==============  ============================================================
``PORT_EN``     new enables govern select from a cycle in *w* + 2 to *w* + 4
                on
``BIST_CTRL``   the start is sampled in a cycle *s* in *w* + 2 to *w* + 4
``ERROR``       the written bits clear in the core by *w* + 4, and a read
                whose access phase starts 4 ``pclk`` cycles after the write
                shows the clear
``THROTTLE``    the new limit governs the throttle from a cycle in
                *w*\ :sub:`s` + 5 to *w*\ :sub:`s` + 6 on, which is *w* + 17
                to *w* + 19, and the old one until then
==============  ============================================================

The grade changes nothing else at the ports: every port, width, edge,
layer, reset rule and cycle count of this document holds. Only the port
timing changes, with the clock: the budgets are given in the
specification, section 18.1, and section 3.8 points to them.

The 24-entry derivative (release 1.3) runs at 847 ps, so the windows of the
first table hold for it. At the ports it differs from release 1.1 in the
entry count alone. Each queue holds 24 entries and returns 24 credits as
one count in *r* + 8 after a core reset (section 6.1), which the 5-bit
``credit_count`` of the queue holds, and ``ID`` reads 24 in bits 15:8.
Every other latency, window and cycle count of this document holds as at
release 1.1.

Issue throttle
--------------

At release 1.1 ``THROTTLE`` holds a limit *n*, and in every cycle *n* of the
eight ports are throttled. Let phase(*c*) be (*c* − *r*) mod 8, with *r* the
first cycle after a core reset (section 6.1), and *L*\ (*c*) the limit that
the core holds in cycle *c*. Port *p* is throttled in cycle *c* when
(phase(*c*) + *p*) mod 8 < *L*\ (*c* − 2). *L* is 0 after a core reset until
*r* + 2 and then takes ``LIMIT`` (section 6.4). It follows writes as section
4.4 gives and the APB reset as section 6.4 gives. While *L* is constant, exactly
*n* ports are throttled in every cycle, and each port in *n* consecutive
cycles of every eight. At ``LIMIT`` 0 no port is ever throttled.

A throttled port behaves in that cycle as a disabled port (section 5.3). A
port grants only in a cycle in which it is enabled by ``PORT_EN`` and not
throttled. The pattern counts all eight ports, enabled or not. The BIST
start check sees ``PORT_EN`` alone (section 5.6).

Outcomes where requests meet
============================

Where two requests can meet on one resource, the outcome is given below, or
the order is stated to be free.

Dispatch
--------

The dispatch cases are as follows. A dropped slot is counted in ``DROPPED``
and never issues.

===================================================================  ============================================================
Case                                                                 Outcome
===================================================================  ============================================================
two or more slots of one group name one queue                        The lowest-numbered slot is allocated. The others are
                                                                     dropped with their credits returned in the next cycle, and
                                                                     ``SLOT_CONFLICT`` is set, also when a flush kills the
                                                                     slots.
a slot names a queue with no free entry                              The slot is dropped without a credit and ``QUEUE_FULL`` is
                                                                     set. This happens only when the sender sent without a
                                                                     credit. An entry freed at the end of a cycle is free in the
                                                                     next D1.
both of the above in one queue                                       The lowest-numbered slot is dropped without a credit
                                                                     (``QUEUE_FULL``), the others with their credits
                                                                     (``SLOT_CONFLICT``).
a slot whose D1 falls while BIST is busy                             The slot is dropped with its credit returned in the next
                                                                     cycle, and ``BIST_DROP`` is set, with ``SLOT_CONFLICT``
                                                                     where two or more slots of the group name one queue.
a slot during a core reset                                           The slot is ignored. No credit is returned and nothing is
                                                                     counted.
a source names the destination of an older slot of the same group    The source is not ready in D1, and wakes from D1 + 1 as
                                                                     section 3.2 gives.
a source names the destination of its own slot or of a younger slot  The source reads the table as it stood at the start of D1.
two slots of one group have the same destination                     Both clear the bit. Rename never sends this.
a destination clear and a broadcast of the same tag in one cycle     The bit ends clear. Entries that compare the tag on the bus
                                                                     in that cycle still wake.
a dropped slot with a valid destination                              Its destination still clears the bit, except while BIST
                                                                     runs.
===================================================================  ============================================================

Wakeup
------

The wakeup cases are as follows.

==============================================  ============================================================
Case                                            Outcome
==============================================  ============================================================
two present sources with equal tags             The micro-op is ready when the fast source is, and is never
                                                reported.
one source absent                               The present source alone decides, in its own role. The block
                                                does not change ``disp_pred_last``, so a micro-op whose only
                                                present source is the slow one wakes from the delayed copy.
                                                It is never reported.
both sources absent                             The micro-op is ready in D1 and may request in *t* + 2.
a load tag and an ALU tag equal in one cycle    Both slots carry the tag. A dependent wakes once, the bit is
                                                set once, and no order or error arises. The same holds for
                                                two ``ld_`` lanes with one tag.
a tag broadcast in the D1 cycle of a dependent  A fast source sees it on the live bus, unless it names the
                                                destination of an older slot of the group (section 3.2). A
                                                slow source sees it on the delayed copy in the next cycle,
                                                in the array.
==============================================  ============================================================

Select
------

The select cases are as follows.

=========================================================================  ============================================================
Case                                                                       Outcome
=========================================================================  ============================================================
reservation against a single-cycle select                                  In a reserved cycle the port skips micro-ops of class 0 with
                                                                           a valid destination, and may grant the oldest requesting
                                                                           micro-op that does not broadcast (section 3.3).
a run of multiplies against an older single-cycle micro-op                 By the starvation rule the port grants no multiply while the
                                                                           reservation skips the oldest requesting micro-op, so that
                                                                           micro-op is granted within two cycles.
a reserved slot whose multiply or divide was flushed                       No tag is broadcast, and the slot is not reserved in that
                                                                           cycle.
a multiply or divide without a valid destination                           Nothing is broadcast and nothing is reserved. A divide still
                                                                           makes the divider busy.
a divide while the divider is busy                                         The divide does not request, and does not count as the
                                                                           oldest requesting micro-op for the starvation rule.
a divide in queue 2, a multiply in queue 3, or any class in queues 5 to 7  It behaves as class 3 and broadcasts nothing.
a port disabled                                                            Its queue neither requests nor grants. Micro-ops already
                                                                           granted still issue, and pending multiply and divide tags
                                                                           are still broadcast.
``PORT_EN`` written mid-traffic                                            From the cycle in which the new value governs select
                                                                           (section 4.4), the port stops or starts granting. A micro-op
                                                                           granted before still issues two cycles after its grant.
a port throttled (release 1.1)                                             In that cycle it behaves as a disabled port, whatever
                                                                           ``PORT_EN`` holds.
a reserved cycle that is also throttled (release 1.1)                      The port grants nothing. A micro-op that the reservation
                                                                           skips is granted within two of its port's unthrottled cycles.
``THROTTLE`` written mid-traffic (release 1.1)                             From the cycle in which the new limit governs (section 4.4),
                                                                           the new set of ports is throttled. The phase runs on. A
                                                                           micro-op granted before still issues two cycles after its
                                                                           grant.
=========================================================================  ============================================================

Flush against each stage
------------------------

The outcome for a micro-op younger than *F* depends on where it is in cycle
*f*, as follows. A micro-op at *F* itself, or older, is not affected. The
credit cycles are the usual ones within the window of *f* + 1 to *f* + 3.

======================================  ==============  ==================  ==============  =============================
Place in cycle *f*                      ``iss_``        Broadcast           Credit          Counted in
======================================  ==============  ==================  ==============  =============================
D0, presented in *f*                    never           none                *f* + 2         ``DROPPED``
                                                                            (dropped in
                                                                            D1)
D1, presented in *f* − 1                never           none                *f* + 1 or *f*  ``DISPATCHED`` or ``DROPPED``
                                                                            + 2
array, not granted                      never           none                *f* + 2         ``DISPATCHED``
S, granted in *f*                       never           a single-cycle tag  *f* + 2         ``DISPATCHED``
                                                        still in *f*, a
                                                        multiply or divide
                                                        tag never
R, granted in *f* − 1                   never (none in  made in *f* − 1     *f* + 1         ``DISPATCHED``
                                        *f* + 1)
I, on ``iss_`` in *f*                   in *f*          as usual            in *f*          ``DISPATCHED``
multiply granted in *f* − 1 or *f*      never           cancelled (due in   as R or S       ``DISPATCHED``
                                                        *f* + 1 or *f* +
                                                        2)
divide granted in *g*, *f* − 18 to *f*  *g* + 2 if *g*  cancelled, divider  as its stage    ``DISPATCHED``
                                        ≤ *f* − 2,      free from *f* + 1
                                        else never
======================================  ==============  ==================  ==============  =============================

Further flush cases are as follows.

=========================================================  ============================================================
Case                                                       Outcome
=========================================================  ============================================================
a full reorder buffer flushed from its last retired index  The micro-op at distance 128 is younger and is flushed.
flushes in consecutive cycles                              Each acts as if alone. ``FLUSHES`` counts each cycle.
a flush that matches nothing                               Only ``FLUSHES`` changes.
a flush while BIST is busy                                 Nothing is killed. ``FLUSHES`` counts it.
a flush during a core reset                                It is ignored and not counted.
a load tag on ``ld_`` in *f*                               It is broadcast in *f* + 1 and sets its bit.
a load tag of a flushed micro-op after *f*                 Not allowed by the interface. The testbench's load unit
                                                           asserts it never sends one.
=========================================================  ============================================================

Memories
--------

The memory cases are as follows.

======================================================  ============================================================
Case                                                    Outcome
======================================================  ============================================================
a read and a write of one macro word on one clock edge  Never happens. An entry's words are read at the end of S,
                                                        the entry is freed at the end of R, and a new allocation
                                                        writes at the end of a later D1. BIST never addresses one
                                                        word with both ports on one edge. Were it to happen, the
                                                        read would return the old data.
BIST against dispatch                                   BIST holds both ports of every macro while busy, and every
                                                        slot whose D1 falls then is dropped.
======================================================  ============================================================

APB and BIST
------------

The APB and BIST cases are as follows.

=================================================================  ============================================================
Case                                                               Outcome
=================================================================  ============================================================
a counter read against a count                                     The value is the count at the end of one ``clk`` cycle
                                                                   between the start of the access phase and the cycle in which
                                                                   ``apb_pready`` is set, modulo 2\ :sup:`32`.
an ``ERROR`` clear against a new error in one cycle                The new error wins and the bit stays set.
a BIST start against traffic                                       The start is sampled in cycle *s*. It is accepted only if
                                                                   every port enable is 0 as seen in the core, no queue holds
                                                                   an allocated entry, no slot is in D1 in *s*, and nothing is
                                                                   in R or I. Otherwise ``REFUSED`` is set and nothing else
                                                                   changes.
an accepted BIST start                                             It clears ``DONE``, ``REFUSED`` and ``FAIL``, and sets
                                                                   ``BUSY`` from *s* + 1.
a refused BIST start                                               It sets ``REFUSED``. ``DONE`` and ``FAIL`` keep the result
                                                                   of the last completed march.
the end of the march                                               ``BUSY`` clears and ``DONE`` sets in the same cycle, with
                                                                   the ``FAIL`` bits. The march ends within 1,000 cycles of
                                                                   *s*.
a slot presented in *s* − 1                                        It is in D1 in *s*, so the start is refused.
a slot presented in *s* or later while ``BUSY``                    It is dropped with its credit returned, and ``BIST_DROP`` is
                                                                   set.
``ld_`` or a flush against a BIST start                            Neither blocks acceptance.
a BIST start while ``BUSY``                                        It is ignored.
a BIST start during a core reset                                   The write ends with ``apb_pslverr`` 1 once the reset is
                                                                   seen, and the start is lost. Neither ``BUSY`` nor
                                                                   ``REFUSED`` is set.
a BIST start whose window *w* + 2 to *w* + 4 reaches a core reset  It is lost, or sampled in *r* or later. Sampled in *r* or
                                                                   *r* + 1, it is refused (section 6.1).
an APB reset while BIST runs                                       The march goes on to its end. ``PORT_EN`` returns to 0xFF.
                                                                   At release 1.1 ``LIMIT`` returns to 0.
a core reset while BIST runs                                       The march stops, and ``BIST_STATUS`` reads 0.
an APB register access during a core reset                         ``PORT_EN`` and ``ID`` accesses complete normally, and a
                                                                   ``PORT_EN`` write reaches the core after the reset. Accesses
                                                                   to ``BIST_CTRL``, ``BIST_STATUS`` and ``ERROR`` end at once
                                                                   with ``apb_prdata`` 0 and ``apb_pslverr`` 1 once the reset
                                                                   is seen, and have no effect. Within 3 ``pclk`` cycles of the
                                                                   reset's start or end either outcome may occur. At release
                                                                   1.1 ``THROTTLE`` accesses complete normally too.
a counter read during a core reset                                 It ends at once with ``apb_prdata`` 0 and ``apb_pslverr`` 1.
a core reset during a counter read                                 The read ends with ``apb_prdata`` 0 and ``apb_pslverr`` 1
                                                                   within 3 ``pclk`` cycles of the core's internal reset, or
                                                                   completes with the snapshot if that arrived first. The order
                                                                   is free.
a counter read within 3 ``pclk`` cycles after the core reset ends  It ends either with the error or with a snapshot. The order
                                                                   is free.
an APB reset during a counter read                                 The read is abandoned on both sides. The next read returns a
                                                                   fresh snapshot.
a BIST start with a nonzero ``LIMIT`` (release 1.1)                The throttle does not count as disabling a port, so a start
                                                                   with ``PORT_EN`` 0x01 and ``LIMIT`` 7 is refused.
a ``THROTTLE`` read after a write (release 1.1)                    It returns the written value at once. The core takes the
                                                                   value up within the window of section 4.4.
two ``THROTTLE`` writes in a row (release 1.1)                     The limits govern in write order, each within its own window.
                                                                   A value whose access phase is followed at once by the setup
                                                                   phase of another ``THROTTLE`` write may never govern.
=================================================================  ============================================================

Resets
======

No port accepts a transfer while the logic behind it is in reset. Each reset
may be asserted alone, in mid-traffic, and the other domain goes on.

Core reset alone
----------------

Let ``rst_n`` be first sampled low at the edge that ends cycle *a*, and first
sampled high again at the edge that ends cycle *d*. The core's internal reset
is active from *a* + 2 to *d* + 1, and *r* = *d* + 2 is the first cycle with
it released. The ports behave as follows.

========================  ============================================================
Cycles                    Behaviour
========================  ============================================================
*a* + 1 and *a* + 2       the outputs may still show the traffic of the last cycles
                          before the reset
*a* + 3 to *r* + 7        ``credit_count``, ``iss_valid`` and ``train_valid`` are 0
*a* + 2 to *d* + 1        ``disp_``, ``ld_`` and ``flush_`` are ignored
*r* + 8                   every queue shows ``credit_count`` = ``ENTRIES``
========================  ============================================================

The reset empties the queues, sets the ready table to all ones, clears the
counters, the error bits and ``BIST_STATUS``, frees the divider and stops
BIST. No micro-op presented before *r* is issued after *a* + 2. The APB
registers keep their values. The core takes every port as enabled from
*a* + 3 and sees ``PORT_EN`` again from *r* + 2. The sender shares
``rst_n`` and must ignore ``credit_count`` while it is in reset itself. Its
counters must be at zero by *r* + 8.

APB reset alone
---------------

Let ``presetn`` be first sampled low at the ``pclk`` edge that ends cycle *A*,
and first sampled high again at the edge that ends cycle *E*. The APB
internal reset is active from *A* + 2 to *E* + 1. In that time
``apb_pready`` is low, no transfer is accepted, and the registers hold their
reset values. A transfer in flight when the reset starts is abandoned, and a
write in flight may or may not have taken effect. ``PORT_EN`` returns to 0xFF,
which the core sees within 4 cycles. The core's queues, counters, errors and
BIST are untouched.

First access after each reset
-----------------------------

The first accesses allowed after each reset are listed below, with their
outcome.

===================================  ============================================================
Port                                 First access and outcome
===================================  ============================================================
``disp_``                            the first credits appear in *r* + 8, so the first slot is
                                     presented in *r* + 9. No slot is sent before.
``ld_``, ``flush_``                  take effect from *r* on
APB after an APB reset               a transfer whose setup phase is in *E* + 1 completes after
                                     one wait state, and one from *E* + 2 on is served
                                     normally. ``PORT_EN`` reads 0xFF.
APB counter read after a core reset  served normally when its access phase starts 3 ``pclk``
                                     cycles or more after *r*, and returns the events since *r*
===================================  ============================================================

The throttle through each reset
-------------------------------

At release 1.1 each reset alone acts on the throttle as follows, in the
cycle terms of sections 6.1 and 6.2.

A core reset alone keeps ``LIMIT`` and restarts the phase, so that
phase(*r*) is 0. The core holds limit 0 until *r* + 2, so no port is
throttled before *r* + 5, and from *r* + 5 on the throttle follows
``LIMIT``, unless a ``THROTTLE`` write is under way in *r* (below). A sender
that keeps to its credits has its first grant in *r* + 11 at the earliest,
so every grant after the reset follows the register, except in that case.
A ``THROTTLE`` access during the core reset completes normally,
and a limit written with *w*\ :sub:`s` before *r* governs from *r* + 5. A
write under way in *r* (its setup phase ended in *r* or earlier,
*w*\ :sub:`s` in *r* or later) governs from its own window of section 4.4,
and limit 0 governs until then. A later write acts as in section 4.4.

An APB reset alone returns ``LIMIT`` to 0 when ``presetn`` is sampled low at
two edges or more (*E* ≥ *A* + 2), as section 2.9 requires. After a single
edge ``LIMIT`` may keep its value, and the core follows whichever value the
register holds. The core keeps its old limit through the APB reset, and the
phase runs on. Let *w*\ :sub:`s` be the ``clk`` cycle in which the ``pclk``
edge that ends *E* + 2 falls. Limit 0 then governs from a cycle in
*w*\ :sub:`s` + 5 to *w*\ :sub:`s` + 6 on, as after a write. If a
``THROTTLE`` write is under way in *E* + 2, limit 0 may never govern, and the
written limit governs within that write's window. ``THROTTLE`` reads 0 in
the first transfer after the reset.

Properties that always hold
===========================

The testbench checks the following properties in every run.

* Every reorder-buffer index that is presented and not flushed or dropped
  issues exactly once, on the port of its queue, with the fields it was
  dispatched with.
* For each queue in each cycle, the sender's credits, the credits on
  ``credit_count``, the slots in D0 and D1 and the allocated entries add up to
  ``ENTRIES``, allowing the flush window of section 3.6.
* No micro-op is granted before its sources are ready by the rules of section
  3.2, and within a queue no micro-op is granted while an older one is
  requesting, except as section 3.3 allows.
* ``credit_count``, ``iss_valid``, ``train_valid``, ``apb_pready`` and
  ``apb_pslverr`` are never unknown after the resets.
* At release 1.1, no port is granted in a cycle in which it is throttled by
  the rule of section 4.5, and while the limit is constant exactly *n* ports
  are throttled in every cycle.
