.. ----------------------------------------------------------------------------
.. r25_grade_gap.rst  The 1.25 GHz grade's first run: the gap at 800 ps
.. ----------------------------------------------------------------------------

======================================================
r25: the 1.25 GHz grade's first run, the gap at 800 ps
======================================================

Run r25 is the grade's first run, at commit 60d1761. It has three parts.

**Locked bench at 800 ps.** ``signoff run signoff/phlox_iq_1g25.toml
--only lock,design,bench`` on the grade's copy (release 1.1's patched RTL,
bench and model, with the grade's design description at 0.800 ns) gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  bench        16 of 16 items passed, 398 s
   figures: bench_virus_start_ns=131 bench_virus_end_ns=185 bench_uops_per_cycle=6 bench_cycles=1693

**Release 1.1's routed database at 800 ps** (``make grade-gap``). The
final database of release 1.1 was timed at SS with the grade's functional
constraints (``clk`` at 800 ps, the grade's port budgets), parasitics
extracted afresh by the flow's rules and clocks propagated, scan enable held
low. 197 endpoints fail, worst -27.0 ps, -1.84 ns in all; hold at SS is
+26.4 ps. The plan's table for release 1.0's database had 186 endpoints at
-27 ps and -1.66 ns. By class (``gap_1.1/classes.txt``):

==============================================================  =========  ========
Class                                                           Endpoints  Worst ps
==============================================================  =========  ========
wakeup loop into ``fast_ready``                                 123        -27.0
R-stage select to the SRAM read address and read enable         14         -24.7
flush state to the ready table's ``recent_valid``               5          -17.7
slow-source ready update into ``slow_ready``                    27         -11.1
``disp_pred_last`` to the dispatch equal and bypass flags       7          -12.5
late-wake flags (``late``, from the delayed tag copy)           5          -26.4
``flush_rob`` to ``younger``, ``iss_valid``, ``train_valid``    12         -7.2
and ``divide_busy``
credit counts, ``fast_early``                                   4          -6.0
total                                                           197        -27.0
==============================================================  =========  ========

The late-wake flags stand out against the plan's table, which had them at
-8 ps or better: in release 1.1's layout the path from
``u_wakeup.delayed_tag`` to ``u_queue2.late[12]`` is 26.4 ps short.

**Release 1.1's RTL laid out at 800 ps with release 1.0's settings.**
``make grade-route`` with no grade settings, so the layout differs from
release 1.0's in the netlist and the constraints alone. The flow's last
functional round ended at -25.7 ps, -1.27 ns, 142 endpoints, hold +4.3 ps;
SLVT 26.4% of 102,960 cells. The tree builder spent skew on the failing
paths: 1,722 clock buffers against release 1.0's 1,075, a mean arrival of
369.3 ps and a spread of 34.7 ps after routing, with 331 clock pins later
than 380 ps. The gap run on this database (``gap_r25``): 105 endpoints,
worst -19.2 ps, -0.72 ns. The classes had moved. The worst were the credit
counts (5 at -19.2 ps, a chain of RVT full adders from ``r_select`` with 63
ps of launch-to-capture skew against it), the SRAM read enable (-18.6 ps,
ending in a hold buffer), ``flush_rob`` into ``younger`` (38 at -18.1 ps),
the loop (33 at -15.7 ps), ``iss_valid`` (4 at -14.2 ps), ``train_valid``
(6 at -13.8 ps) and ``slot_kill`` (3 at -11.9 ps). The database was
replaced by run r27's; its class files remain in the run's folder.

What the paths showed, and what run r27 took from them:

- The flush paths hold 327 ps of data in SLVT already (release 1.0's
  flush cone), of which 140 ps are the buffer tree of ``flush_rob``; the
  capture flops are clocked 53 ps before the late mean arrival that the
  input delay counts from. Repair with SLVT free where it pays, and a tree
  that does not stretch the mean, are the remedies within the layout.
- Setup repair swapped no flavour (release 1.0's setting), so the RVT
  adders of the credit counts and the RVT and LVT cells of the ready table's
  set path stayed slow; the threshold plan's cone started at ``fast_ready``
  alone.
- Repair at the normal effort left the paths that a restructuring of their
  cones would shorten.
