.. ----------------------------------------------------------------------------
.. r08_shift_exception.rst  Crossing hold check in shift mode, scan input buffers
.. ----------------------------------------------------------------------------

==============================================================
r08: crossing hold check in shift mode and scan input buffers
==============================================================

The layout of the flow of commit fdac07c drops the shift-mode hold
check from ``pclk`` into the data inputs of the ``clk`` registers that
capture the crossings, and buffers the scan inputs. It was judged by the
sign-off command on slack and electrical rules only
(``--only slack,electrical``), in both modes at SS, TT and FF.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.023057 ns (at least 0), flush_rob[1] to
              u_queue3.younger[3]$_DFF_P_/D; 81 of 25105 endpoints miss,
              by 0.5294 ns in all
   figures: period_ns=0.847 setup_slack_ns=-0.023057 hold_slack_ns=0.009685

The crossing miss of r07 is gone, hold passes in every mode and corner, and
every port has a buffer. The setup miss is again the flush input: from the
425 ps input delay the flush index is buffered to the younger-than compare
of all 160 entries, and the placement of this run left 23 ps on 81 of
those endpoints, where r07 left none. The flow's own figure after the
functional ECO was -28.5 ps.

Three attempts at the flush path are recorded: a log-depth compare (r03,
worse after placement), the divide grant masked by the per-entry match (r03,
worse), and the compare registered alone with the kill bit masking the
request (r05 onward, from -44 to -4 ps at placement). The miss stays listed
with this figure.

The scan shift test passed on this layout's netlist (16 chains of 750 and
751 flops, every bit checked), and both equivalence proofs passed (the RTL
against the synthesized netlist, and that against the routed netlist).

The early sign-off on this layout's placed design (``--early``) passed its
sdc, constrained and exceptions checks in both modes, so the new shift-mode
exception matches real paths.
