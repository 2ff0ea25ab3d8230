.. ----------------------------------------------------------------------------
.. r29_grade_final.rst  The 1.25 GHz grade's layout, scan port buffers held
.. ----------------------------------------------------------------------------

=========================================================
r29: the 1.25 GHz grade's layout, scan port buffers held
=========================================================

Run r29 is ``make grade-route`` at commit 8f0bdf2: run r27's settings with
the scan port buffers held against repair (run r28's one failure). The
change reaches the flow at the placement stage, so every stage from global
placement on ran again; synthesis was not rerun, and its netlist equals one
made again at 6 threads byte for byte. This is release 1.2's layout: the
clean clone of run r30 rebuilt its routed DEF byte for byte.

============================  ==========================  ==========================
Figure                        r27                         r29
============================  ==========================  ==========================
setup after placement         +19.2 ps                    +15.9 ps
setup after the tree          +1.0 ps                     +1.4 ps
setup, last functional round  +23.1 ps                    +31.8 ps
hold, last functional round   +12.1 ps                    +11.0 ps
gap run, SS, failing          none, worst +30.9 ps        none, worst +24.8 ps
SLVT share                    16.9%                       18.2%
clock pins, SS, routed        332.6 to 363.4 ps, mean     328.2 to 347.8 ps, mean
                              346.3, spread 30.8          336.8, spread 19.6
clock buffers                 1,558                       1,022
standard cell area            13,653 um2                  13,718 um2
scan port buffers             16 of 33 removed,           all 33 held
                              ``scan_in[0]`` bare
============================  ==========================  ==========================

Every scan port now has its buffer (``port_scan_in_0`` and so on). The
tree came out as release 1.0's (1,022 clock buffers, a spread of 19.6 ps),
so the worst class moved from the dispatch flags to the flush input. Hold
repair added 7,006 buffers over all stages, and setup repair rebuilt
11,785 cones of logic after the tree and 1,496 at routing.

The worst path of each class on the routed database (gap run,
``gap_r29/class_worst.txt``):

==================================  =================  =================
Class                               r27                r29
==================================  =================  =================
loop into ``fast_ready``            +41.4 ps           +40.3 ps
SRAM read address and enable        +49.3 ps           +38.1 ps
ready table ``recent_valid``        +51.9 ps           +53.5 ps
slow update ``slow_ready``          +56.6 ps           +46.9 ps
dispatch flags                      +30.9 ps           +25.5 ps
flush into ``younger``              +32.8 ps           +24.8 ps
whole block, setup                  +30.9 ps           +24.8 ps
==================================  =================  =================

The worst ready-to-ready path, from ``u_queue2.fast_ready[7]`` to
``u_queue6.fast_ready[10]``, meets by +42.0 ps; the specification's loop
budget at 800 ps (section 18.4) is read from it.
