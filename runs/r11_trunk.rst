.. ----------------------------------------------------------------------------
.. r11_trunk.rst  Three trunk buffers, whole sign-off of the final layout
.. ----------------------------------------------------------------------------

=========================================================
r11: three trunk buffers, whole sign-off of the layout
=========================================================

Run r11 is the flow of commit d9d838d: the grid of r09, the clock tree and
flush changes of r10, and a clock trunk of three buffers instead of four.
Its layout is the final one. A clean checkout of a later commit (83524c8)
rebuilt it from synthesis with the same six threads, and every stage's
figures came out equal.

Clock tree
==========

r10's tree came out about 22 ps later than on r08's grid and left 1,978
clock pins past 380 ps. One trunk stage less took the whole tree back into
the window. The project's clock window check on the routed, extracted
layout at SS, without derates:

.. code-block:: text

   clock pins (ps)         count earliest   latest   spread     mean
   registers               11899    342.0    368.9     26.9    355.2
   SRAM clock pins            32    352.4    373.1     20.7    361.6
   all                     11931    342.0    373.1     31.1    355.2
   pclk registers            111    118.8    125.8      7.0    122.6
   clk: insertion 373.1 ps (limit 380), skew 31.1 ps (limit 60)
   clock window: PASS

Flow figures
============

=============  ===========  ===========  =========  ==========
Stage          WNS ps       TNS ps       Hold ps    Violations
=============  ===========  ===========  =========  ==========
placement      -10.3        -55.0        +24.3      12
clock tree     -39.5        n/a          +10.0      n/a
route          -4.7         -8.6         +5.9       n/a
ECO            +1.5         0.0          +10.8      0
shift ECO      +775.6       0.0          +11.7      0
=============  ===========  ===========  =========  ==========

The router left no DRC marker and global routing no overflow (40 gcell
edges above the adjusted capacity, all with free tracks). The M7 pairs over
the SRAM column and the issue channel moved wires from M7 to M5 there: M7
use in the issue channel fell from 22.2% (r08) to 14.5% and M5 use rose from
34.3% to 40.4%. The wakeup loop's worst paths (``loop.txt``) gained, from
6.5 to 28.4 ps in r08 to 42.4 to 62.4 ps. The SLVT share is 25.9% and the
routed utilization 62.6% (utilization check).

IR drop
=======

The whole sign-off run of this layout read 2.80% (19.6 mV) on VDD and 3.11%
(21.8 mV) on VSS, both at mirrored SRAMs. The worst drop in each region of
the floorplan, in mV, shows that the drop follows the SRAM column's current
and not the comparators or the clock buffers of the entry array:

=========  ==========  ==========  ==========  ==========
Rail       dispatch    entry       SRAM        issue
=========  ==========  ==========  ==========  ==========
VDD        5.1         13.8        19.6        15.8
VSS        4.7         14.7        21.8        19.7
=========  ==========  ==========  ==========  ==========

So the comparator and clock buffer clusters were not spread or padded. The
entry array stays under the 16.8 mV limit, and the issue channel's worst
cells stand beside the SRAMs.

Sign-off
========

The whole sign-off run on this layout ended SIGNOFF FAIL: 26 checks
passed, slack failed and IR drop and the figure record were open. Slack
failed only because the pending list still held the setup row of r08,
under which nothing failed any more. The row was then removed, and run r13
judged the same layout again with ``--record``.

.. code-block:: text

   FAIL  slack   36 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row
              phlox_iq:slack:setup/func/SS: remove the row
   OPEN  ir      fail drop/VDD: 2.8021 % (at most 2.4), 19.6 mV at
                 u_queue0.u_payload_hi.u_macro (97.734, 76.656)
                 fail drop/VSS: 3.11 % (at most 2.4), 21.8 mV at
                 u_queue5.u_payload_hi.u_macro (97.734, 20.016)
   figures: power_mw=176.84 setup_slack_ns=0.002642 hold_slack_ns=0.010962
            clock_latency_ns=0.354 clock_skew_ns=0.0280 cell_area_um2=13732

Setup at SS meets by 2.6 ps, on ``flush_rob[2]`` to
``u_queue4.younger[16]``: 156 ps of buffering up the spine and 151 ps of
compare, all SLVT. Hold is +11.0 ps at FF. The mutation check caught 29 of
30 mutants and 19 of 20 in control logic, with the queue 5 wrap-bit mutant
now caught by the flush run. The early sign-off on the placed layout, the
equivalence proofs of ``make equiv`` on this layout and the final-netlist
checks all passed.
