.. ----------------------------------------------------------------------------
.. r42_crossings_layout.rst  Release 1.4's crossing change and layout
.. ----------------------------------------------------------------------------

=================================================
r42: the control crossings mended and laid out
=================================================

Run r42 is release 1.4's layout: the derivative's copy with the crossing
patches, from synthesis to GDS in the working tree (``make e24-final``,
8 threads, about 6 minutes), with both equivalence legs, the crossing cases
and a partial sign-off on it. Before the change, the same command at commit
bada2df rebuilt release 1.3's final DEF exactly (MD5 025e7894...), so the
machine and tools still reproduce the signed-off layout.

**Defects.** The bench's new crossing cases (commit 2380a2f) fail on release
1.3's RTL, each on its own case, and pass on the mended copy:

.. code-block:: text

   crossing_cases: apb failed on 'ERROR clear pair'
   crossing_cases: bist failed on 'BIST start pair'
   crossing_cases: apb_reset failed on 'APB reset alone'
   crossing_cases: core_reset failed on 'APB reset in core reset'
   crossing_cases: PASS, every run as expected (fail) on .../build/e24/unmended

   ERROR cycle 9262: ERROR clear pair, 0 idle pclk cycles: ERROR reads 00000002
     in read 0 after the second write, expected 0
   ERROR ...: APB reset alone: BIST_STATUS read set up in E + 1 after 3 low
     edges ended with 00000000, pslverr 0, expected 00000002 and 0

The causes were the four-phase start and clear requests, whose rising edge
the core took, so a second write during the first handshake merged with
it; the APB reset of the ``pclk`` synchronizers of core state; and the core
reset of the counter snapshot. The change is specified in *Phlox-IQ
Specification*, section 20. The check was seen to fail both ways:
``-expect fail`` on the mended copy reported all four runs, and ``-expect
pass`` on release 1.3's RTL failed.

**Layouts.** Four layouts were made as the change took its final form.
Each was judged on the flow's slack and a partial sign-off, and only the
last was carried on.

=======  =========================================  ========  =======  ==========
Layout   RTL                                        Setup ps  Hold ps  DEF MD5
=======  =========================================  ========  =======  ==========
1        first form, with a THROTTLE load toggle    +24.4     +10.9    500350bc
2        the same, with the shift capture list      +24.4     +10.9    b214a327
3        THROTTLE load toggle taken out             +24.8     +11.1    b6ffef71
4        toggles reset a ``pclk`` edge late         +22.0     +12.1    57bb1731
=======  =========================================  ========  =======  ==========

The THROTTLE load toggle made two THROTTLE writes back to back both
govern, but the interface allows the first to be skipped (section 5.6), so
it was taken out and the THROTTLE crossing stays as it was. Layout 3 passed
lock, size, structure, design, equivalence, crossings (16 of 16), bench (16
of 16), electrical and slack (+28.6 ps setup, +12.0 ps hold). A record run
was started on it and stopped after 10 minutes, when the review of the
change (review table, K1) showed that a write ending at the edge ending
*A* + 1 was lost. Layout 4 mends that. On it:

.. code-block:: text

   PASS  crossings    16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   figures: ... synth_cells=94866 setup_slack_ns=0.020747 hold_slack_ns=0.012207
   equivalence, both legs: EQUIVALENT (exit 0)

Synthesis gave 94,866 cells against release 1.3's 93,502, which is
synthesis's own choice: release 1.3's RTL synthesized again in the same
copy gave 93,518 and layout 3's RTL 93,022. The worst flow path is a flush
input (``flush_rob[2]`` to ``u_queue2.younger[21]``, +22.0 ps), as in
release 1.3 (+39.2 ps), moved by the new placement. The routed DEF's pins
are release 1.3's byte for byte.

Not run here: the whole sign-off, which runs r43 and r44 made from clean
checkouts of the committed layout.
