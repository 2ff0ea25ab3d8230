.. ----------------------------------------------------------------------------
.. r05_first_signoff.rst  First whole sign-off run on a routed layout
.. ----------------------------------------------------------------------------

=========================================
r05: first whole sign-off run
=========================================

The frozen RTL (commit ffffcb6) was laid out with the flow of commit 84a951a
(flush compare registered alone, mesh for the alternating bump array) and
the whole sign-off command was run on it in both modes at SS, TT and FF. The
IR check of this run was fed from all M9 straps, because the bump sources
were added to the configuration after it started.

The flow's own figures at SS were:

=================  ==========  ==========
figure             route       ECO round
=================  ==========  ==========
setup WNS          -3.7 ps     -7.7 ps
setup TNS          -0.004 ns   -0.019 ns
hold WNS           +7.0 ps     +11.0 ps
router DRC         0           0
=================  ==========  ==========

Every other check that finished passed (lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, placement, macros, grid,
routing, parasitics, corners, power, drc, lvs). The run was stopped after 75
minutes, in the timing audit behind the sdc, constrained, exceptions and
clocks checks, to leave the machine's memory to r07; those checks are judged
in r07. The failures, from the run's log:

.. code-block:: text

   FAIL  crossings    12 of 13 items passed
         fail other/rst_n: rst_n, presetn: matches no crossing that an
         earlier entry has not taken
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 255 ports meet logic with no buffer or pad between
   FAIL  slack        32 of 36 items passed
         fail setup/func/SS: -0.00377 ns, flush_rob[1] to u_wakeup.divide_busy
         fail hold/shift/SS: -0.22088 ns, u_control.u_apb.clear_request[2]
              to u_control.u_clear_request_sync.meta[2]/D; 60 endpoints
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.9906 % (at most 2.4), at u_queue7.u_payload_hi.u_macro
         fail drop/VSS: 6.1207 % (at most 2.4), at u_queue2.u_payload_hi.u_macro

Diagnosis and fixes:

- The shift-mode crossing entry for the resets matched nothing, because the
  command does not search the shift mode for crossings. It was removed.
- The flow inserted no port buffers. Every switching port now gets one
  (r06).
- The shift-mode hold misses are from ``pclk`` flops into the ``clk``
  synchronizers (the ``pclk`` tree is about 250 ps shorter) and from
  ``scan_in`` into the first flop of each chain. The functional constraints
  of the flow do not time either. A second ECO round in shift mode repairs
  them (r06).
- The IR map (``doc/ir/VDD_before.png``, ``doc/ir/VSS_before.png``) has
  every hot spot on an SRAM, at 42 mV, while the logic stays under 14 mV
  (2.0%). Each macro had one M5 strap of each rail and no M6 strap over the
  stack of two abutted macros, so its current ran up to 17 um along a 0.12
  um M5 strap. The grid change is in r07.
- The setup miss is the flush path of r03, at -3.8 ps on two endpoints.
