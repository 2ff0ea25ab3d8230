.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst  First synthesis at full size
.. ----------------------------------------------------------------------------

====================================
r01: first synthesis, ENTRIES of 20
====================================

The RTL of commit ad69a5e was synthesized at the SS corner with RVT, LVT and
SLVT cells, flops restricted to cells that have scan twins and the 168
instantiated clock gates kept (``make synth``).

The count below is taken from the synthesis report.

==================  ========
item                count
==================  ========
logic cells         66,384
flops               12,003
clock gates         168
standard cells      78,555
SRAM macros         16
cell area um2       10,859
SLVT share          10.9%
==================  ========

The specification plans about 80,000 cells at 20 entries a queue and about
53,000 at 12, which gives about 3,400 cells for each step of ``ENTRIES``. At
20 the count is 1,445 under 80,000. At 21 it would be about 81,900, which is
further away, so ``ENTRIES`` stays at 20. The count at 21 is an estimate from
that slope, not a synthesis run.

Synthesis's own estimate of the layout met 847 ps with no margin. Scan flops
are swapped in after the floorplan and are not in this count.
