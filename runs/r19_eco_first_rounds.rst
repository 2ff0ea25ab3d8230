.. ----------------------------------------------------------------------------
.. r19_eco_first_rounds.rst  First runs of the throttle ECO
.. ----------------------------------------------------------------------------

======================================
r19 to r21: first runs of the ECO
======================================

Runs r19 to r21 are the first runs of the release 1.1 ECO stages on release
1.0's routed database, each judged at the ECO rounds and by the sign-off's
frozen, structure, size and crossings checks. Their build folders were not
kept, so this record holds only the figures noted from their logs. Each
decided one rule of the ECO stages, and run r22 is the first run with all
three.

Run r19 appended each new flop at the tail of the chain nearest it. One
chain then ended on a ``fast_ready`` flop of the wakeup loop, whose output
drove a long new scan wire, and setup after the functional round was
-8.3 ps on the loop. The fix places each new flop between two
neighbouring flops of a chain that has room, at the link that grows least.

In run r20 the functional round's hold repair inserted 1,173 buffers, most
of them on nets between release cells whose margin the release had judged
already. The fix holds every release cell and every net between release
cells before the repair, so that repairs reach only the nets that the ECO
touches.

Run r21 hung the new ``clk`` flops on the nearest ``clknet_leaf`` net that
reached the port through buffers. Some of those nets drive branch buffers
as well as flops, and the throttle flops on them were clocked at 277 ps,
43 ps ahead of the clock check's window of 320 to 380 ps. Hold on
``apb_pwdata`` to the ``port_enable`` flops was +7.5 ps, because their
leaf gained sinks and the held nets could take no buffer. The port timing
of its views showed the ``iss_dst_tag`` outputs 98 ps later, where issue
flops fed new scan links. Three fixes followed. A new flop joins only a
leaf that drives flops alone, the data inputs of release flops on a leaf
that gained sinks are left free for hold repair, and a scan link is fed
only by a flop with 150 ps of setup slack in the release that drives no
port through four buffers or fewer.

======================================  =========  =========  =========
Figure                                  r19        r20        r21
======================================  =========  =========  =========
setup after the functional round, SS    -8.3 ps    n/a        n/a
hold buffers of the functional round    n/a        1,173      n/a
hold after the functional round, FF     n/a        n/a        +7.5 ps
earliest new clock pin, SS              n/a        n/a        277 ps
======================================  =========  =========  =========

Figures marked n/a were not noted. None of these layouts went to a whole
sign-off run.
