.. ----------------------------------------------------------------------------
.. r06_port_buffers_shift_hold.rst  Port buffers and the shift-mode hold round
.. ----------------------------------------------------------------------------

===============================================
r06: port buffers and the shift-mode hold round
===============================================

The layout of r05 was rebuilt with a buffer at every switching port (commit
b13f2ed) and a second ECO round that reads the shift constraints and repairs
hold (commit 1d02fff). It was not run through the whole sign-off, because
r07 followed at once.

The table gives the flow's figures at SS.

=======================  ==========  ==========
figure                   r05         r06
=======================  ==========  ==========
setup WNS after ECO      -7.7 ps     -4.5 ps
setup TNS after ECO      -0.019 ns   -0.013 ns
shift hold WNS           -219.7 ps   +12.3 ps
router DRC               0           0
=======================  ==========  ==========

The shift figure of r05 is the flow's report before the new round, which
agrees with the sign-off's -220.9 ps.
