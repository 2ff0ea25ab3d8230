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

The specification plans about 80,000 cells at 20 entries a queue. After the
counter change and with the synthesis aim of 85% of the period (commit
c449c36), both sizes were synthesized on the same RTL:

=========  ========  ======  ========  ==========
ENTRIES    cells     flops   area um2  SLVT share
=========  ========  ======  ========  ==========
20         79,023    12,003  10,978    16.0%
21         82,195    12,530  11,391    13.9%
=========  ========  ======  ========  ==========

At 20 the count is 977 under 80,000 and at 21 it is 2,195 over, so
``ENTRIES`` stays at 20.

Synthesis's own estimate of the layout met 847 ps with no margin. Scan flops
are swapped in after the floorplan and are not in this count.
