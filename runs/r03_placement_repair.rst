.. ----------------------------------------------------------------------------
.. r03_placement_repair.rst  Placement with setup repair
.. ----------------------------------------------------------------------------

=====================================
r03: placement with setup repair
=====================================

After r02 the counters were split into bytes, synthesis aimed at 85% of the
period, and placement gained a setup repair with a 20 ps margin. The RTL is
that of commit c449c36 and the flow that of commit 177468e.

The figures below are from the placement reports at SS with ideal clocks.

=========================  ==========  ==========
figure                     r02         r03
=========================  ==========  ==========
setup WNS                  -155.0 ps   -65.7 ps
setup TNS                  -44.3 ns    -10.0 ns
failing endpoints          764         471
hold WNS                   -11.1 ps    +1.2 ps
cell area                  11,627 um2  12,532 um2
=========================  ==========  ==========

No counter path fails any more. Every failing path starts at the flush
input. A diagnostic session that eased the flush input delay from 425 to
250 ps (not a design run, and not a change of any constraint) let repair
close every path, with the loop paths at +86 to +137 ps. While the flush
misses by more than a tenth of the period, repair stops early on the other
paths too.

Of the worst flush path (``flush_rob[2]`` to ``u_wakeup.divide_busy``, -79.5
ps in an intermediate run), 237 ps went to buffering the flush index to about
180 comparators over the 225 um height of the die, and 210 ps to the compare
and the busy logic. Two RTL attempts made it worse after placement: a
log-depth younger-than compare, which synthesis re-chained while each flush
bit drove more inputs, and a divide grant masked by the per-entry kill match,
which put a 20-input OR after the compare. Both were taken back out.

The specification's flush budget of 110 ps of wire and 90 ps of compare is
not met in this floorplan. The miss is listed in the sign-off pending list
with its figure.
