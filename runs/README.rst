.. ----------------------------------------------------------------------------
.. README.rst  Run table of the phlox_iq layout
.. ----------------------------------------------------------------------------

==================
Phlox-IQ run table
==================

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at SS (0.63 V, 100 C) with 5% derates and 25 ps of setup
uncertainty; before the clock tree the clocks are ideal. Area is the standard
cell area in um2, without the 16 SRAMs (1,634 um2). A record of each run is in
this folder under the run's name. For routed runs the area is that of the
cells and taps, from the utilization check, and the hold figure of a shift
ECO row is the shift-mode hold after that round. The rows of r08, r09, r11
and r13 give the sign-off's slack, not the flow's, and their area is the
sign-off's cell area. Run r12 judged r07's layout on power and IR drop alone,
and r13 judged r11's layout again with ``--record``. Run r14 is the grid and
floorplan study at the corrected SRAM count, whose variants were flow runs
and grid analyses that led to commit cee8ed1. Run r15 judged r07's layout on
power and IR drop at the corrected count, and r17, on r16's layout, wrote
the ``runs/signoff.csv`` of the release. Run r18 is the release run, from
a clean checkout. The rows of r16 give the flow's slack, and those of r17
and r18 the sign-off's.

Runs r25 on are those of release 1.2, the 1.25 GHz grade, timed at 800 ps.
Run r25 timed release 1.1's routed database at 800 ps (the row "gap") and
laid release 1.1's RTL out at 800 ps with release 1.0's settings; its class
tables are in its record. Run r26 rebuilt releases 1.0 and 1.1 after the
flow's one shared change and found all 26 layout and view files unchanged.
Run r27 is the grade's first attempt with its own settings, which closed.
Run r28, the first whole sign-off of r27's layout, failed one item (a scan
input without its buffer) and was stopped; its row has no figures. Run r29
is the mended layout. Run r30 is ``make grade-signoff`` with ``--record``
from a clean checkout, on r29's layout, whose pins proved to differ from
release 1.0's. Runs r31 and r32 gave the grade release 1.0's pins and
trimmed its earliest clock leaves; r32's is release 1.2's layout, run
r33 the partial sign-off on it, and run r34 its whole sign-off with
``--record``, which wrote the grade's rows of ``runs/signoff.csv`` anew.
Run r35 is the grade's release run from a clean checkout.
The rows of the grade's flow runs give the flow's slack of its last
functional round; hold in the row "gap" is at SS.

Runs r36 to r41 are those of release 1.3, the 24-entry derivative at 847 ps.
Run r36 is its first synthesis (area of the synthesized cells) with its
first function check, run r37 its first placement with the loop path, and
run r38 its first full pass, whose first row gives the flow's slack of the
shift ECO and whose second gives the whole sign-off of that layout, without
``--record``. Run r39 laid it out again from a clean checkout in the outline
fixed from run r38, with the same final DEF. Run r40 is the derivative's
whole sign-off with ``--record`` from a clean checkout, on the same DEF,
which wrote its rows of ``runs/signoff.csv`` and failed on the stale
pending record row alone. Run r41 is its release run from a clean
checkout.

Runs r42 to r44 are those of release 1.4, the derivative with its control
crossings mended. Run r42 is its layout in the working tree, after earlier
forms of the change that its record lists; its row gives the flow's slack
of the shift ECO. Run r43 is its whole sign-off with ``--record`` from a
clean checkout, on the same DEF, and run r44 its release run from a clean
checkout.

Runs r45 on are those of release 1.5, the derivative with the APB reset's
response mended. Run r45 is its layout in the working tree, the second of
two that its record lists; its row gives the flow's slack of the shift ECO.
Run r46 is its whole sign-off with ``--record`` from a clean checkout, on
the same DEF, and run r47 its release run from a clean checkout.

Runs r19 to r24 are those of release 1.1, the throttle ECO on release 1.0's
routed database. Runs r19 to r21 were the first ECO runs, on
uncommitted stages, of which only some figures were noted (one record for
the three). Run r22 made release
1.1's layout, and its row gives the sign-off's slack from checks run on it
alone. Run r23 is the whole sign-off of the ECO with ``--record``, and r24
the release run from a clean checkout.

======  ===========  ============  ========  =========  ========  ========  =====  ========
run     commit       stage         WNS ps    TNS ns     hold ps   overflow  DRC    area um2
======  ===========  ============  ========  =========  ========  ========  =====  ========
r01     ad69a5e      synthesis     n/a       n/a        n/a       n/a       n/a    10,859
r02     f90cc7e      placement     -155.0    -44.3      -11.1     n/a       n/a    11,627
r03     177468e      placement     -65.7     -10.0      +1.2      n/a       n/a    12,532
r04     177468e      route         -74.8     -15.6      +5.0      0         0      n/a
r04     177468e      ECO           -70.0     -15.9      +8.0      0         0      n/a
r05     84a951a      ECO           -7.7      -0.019     +11.0     0         0      13,611
r06     1d02fff      shift ECO     -4.5      -0.013     +12.3     0         0      n/a
r07     5cb531f      shift ECO     -17.8     -0.348     +12.3     0         0      13,759
r08     fdac07c      shift ECO     -23.1     -0.529     +9.7      0         0      n/a
r09     1580ee8      sign-off      -12.1     -0.149     +11.0     0         0      13,643
r10     7899957      ECO           +5.7      0.0        +11.0     0         0      n/a
r11     d9d838d      sign-off      +2.6      0.0        +11.0     0         0      13,732
r12     5cb531f      IR only       n/a       n/a        n/a       n/a       n/a    n/a
r13     d9d838d      sign-off      +2.6      0.0        +11.0     0         0      13,732
r14     cee8ed1      IR study      n/a       n/a        n/a       n/a       n/a    n/a
r15     5cb531f      IR only       n/a       n/a        n/a       n/a       n/a    n/a
r16     cee8ed1      shift ECO     +15.6     0.0        +11.7     0         0      13,672
r17     cee8ed1      sign-off      +21.6     0.0        +9.9      0         0      13,550
r18     7038b2a      release       +21.6     0.0        +9.9      0         0      13,550
r19     n/a          ECO           -8.3      n/a        n/a       n/a       n/a    n/a
r20     n/a          ECO           n/a       n/a        n/a       n/a       n/a    n/a
r21     n/a          ECO           n/a       n/a        +7.5      n/a       n/a    n/a
r22     2e640e8      ECO           +23.8     0.0        +9.7      0         0      13,569
r23     3d0f1b1      sign-off      +23.8     0.0        +9.7      0         0      13,569
r24     3d1aa4d      release       +23.8     0.0        +9.7      0         0      13,569
r25     60d1761      gap           -27.0     -1.84      +26.4     n/a       n/a    n/a
r25     60d1761      ECO           -25.7     -1.27      +4.3      0         0      n/a
r26     adf8f0f      rebuild       n/a       n/a        n/a       n/a       n/a    n/a
r27     7e064b3      ECO           +23.1     0.0        +12.1     0         0      13,653
r28     7e064b3      sign-off      n/a       n/a        n/a       0         0      n/a
r29     8f0bdf2      ECO           +31.8     0.0        +11.0     0         0      13,718
r30     8f0bdf2      sign-off      +35.7     0.0        +11.2     0         0      13,597
r31     691e357      ECO           +16.0     0.0        +11.3     0         0      n/a
r32     70af42c      ECO           +16.5     0.0        +11.3     0         0      13,693
r33     0bc41ac      sign-off      +26.8     0.0        +9.2      0         0      n/a
r34     722319c      sign-off      +26.8     0.0        +9.2      0         0      13,572
r35     6595170      release       +26.8     0.0        +9.2      0         0      13,572
r36     f098909      synthesis     n/a       n/a        n/a       n/a       n/a    13,063
r37     f098909      placement     -0.4      -0.0004    +22.3     n/a       n/a    15,176
r38     f098909      shift ECO     +39.2     0.0        +11.7     0         0      16,022
r38     f098909      sign-off      +35.5     0.0        +11.1     0         0      15,894
r39     5b05a2b      shift ECO     +39.2     0.0        +11.7     0         0      16,022
r40     d847bbe      sign-off      +35.5     0.0        +11.1     0         0      15,894
r41     6f5f166      release       +35.5     0.0        +11.1     0         0      15,894
r42     44e3847      shift ECO     +22.0     0.0        +12.1     0         0      15,960
r43     d924312      sign-off      +20.7     0.0        +12.2     0         0      15,832
r44     90ab319      release       +20.7     0.0        +12.2     0         0      15,832
r45     45b038c      shift ECO     +36.8     0.0        +11.6     0         0      15,988
r46     44423b7      sign-off      +44.6     0.0        +11.2     0         0      15,860
r47     9455f04      release       +44.6     0.0        +11.2     0         0      15,860
======  ===========  ============  ========  =========  ========  ========  =====  ========
