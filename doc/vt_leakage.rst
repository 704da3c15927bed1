Chiffchaff-ICD threshold-voltage mix and leakage
================================================

The macro is built from the kit's RVT and LVT cells. Synthesis maps to both,
the timing repair of the layout stages picks LVT where a path needs it, and a
stage after routing then returns every LVT cell to RVT whose paths keep 50 ps
of setup at SS. No SLVT cell is used at either level. The requirements allow
at most 25 % SLVT and ask for at least 35 % RVT at each level, with setup and
hold met at both corners, and the leakage of each level at the typical corner.

All figures here come from the release 1.1 build, run S8 (``make signoff``
from a clean checkout, runs/09-release-1.1.rst). The sixteen tile instances
share one layout, so the tile's figures hold for each copy and the block's
figures count the tile sixteen times. Release 1.0's figures are given beside
them.

Cells by threshold voltage
--------------------------

The shares count every cell that has a timing model: logic, flops, clock
buffers, and the repair and hold cells. Tap, fill and decap cells are left
out. They carry no logic and no timing model, and their count follows the core
area rather than the design, so counting them would raise the RVT share
without saying anything about the logic.

==============================  ========  =======  ========  =======  ======  ============
Level                           RVT       Share    LVT       Share    SLVT    RVT, 1.0
==============================  ========  =======  ========  =======  ======  ============
icd_tile (each copy)            29,874    97.72 %  698       2.28 %   0       92.25 %
icd_top, own cells              23,537    99.36 %  152       0.64 %   0       80.61 %
Whole block (16 tiles and top)  501,521   97.79 %  11,320    2.21 %   0       91.59 %
==============================  ========  =======  ========  =======  ======  ============

The counts come from ``make check-vt-tile check-vt-top`` (checks/vt_mix.py on
each level's final DEF). The block's row adds sixteen tiles to the top's own
cells.

Before the recovery stage the layouts held 1,904 LVT cells in the tile and
3,049 at the top. The stage returned 1,206 and 2,897 of them to RVT
(``reports/swap_cells.rpt`` of each level). The others lie on paths with less
than 50 ps of setup at SS.

Leakage at TT
-------------

Leakage is taken at the typical corner (0.70 V, 25 C) from the kit's Liberty
with its state-dependent tables, by ``make check-leakage``
(checks/leakage.tcl on the routed netlists), which fails above 80 uW for the
block.

==============================  ===========  ===========  ============  ===========  ============
Level                           RVT (uW)     LVT (uW)     SLVT (uW)     Total (uW)   Total, 1.0
==============================  ===========  ===========  ============  ===========  ============
icd_tile (each copy)            3.473        0.633        0             4.106        5.041
icd_top, own cells              3.259        0.472        0             3.911        9.577
Whole block                     --           --           --            69.607       90.443
==============================  ===========  ===========  ============  ===========  ============

The sign-off power check reports leakage too, as part of the workload's power
(4.17 uW for the tile in S8). It takes the cells' input states from the bench's
activity, where the figures here take the timer's default activity, so the two
differ by a few percent.

The block's total is timed with the tiles in place. The top's own figure is
the block's total less sixteen stand-alone tiles (3.911 uW); summed cell by
cell over its own cells it is 3.731 uW, because the tiles' cells see other
input states inside the top, and state-dependent leakage follows them.

Most of the saving is the top's. Release 1.0's top was repaired against a
reading 266 ps worse than sign-off's and held 5,745 LVT cells, two thirds of
its leakage. With the layout timed as sign-off times it, and after the
recovery stage, 152 remain.

Timing after the final assignment
---------------------------------

=========  ====================  =================
Level      Setup at SS (ps)      Hold at FF (ps)
=========  ====================  =================
icd_tile   +49.8                 +13.3
icd_top    +50.0                 +12.5
=========  ====================  =================

Setup and hold are the sign-off figures of run S8 at each level, after the
recovery stage. At the top they time the tiles by their Liberty views. The
flat timing of the whole block is in the release record.

Speed grade 1000
----------------

The 1.0 GHz grade takes data cells in LVT first and in SLVT only by threshold
swaps where LVT did not reach the margin. Flops, clock gates and clock buffers
stay RVT at both levels, and the Vt-mix check fails on any clock-network cell
that is not. The recovery stage returns cells to RVT, and SLVT cells to LVT,
where their paths keep 35 ps of setup at SS and the level's hold floor at FF.
The figures come from trial G11, the grade's candidate build (the record
"S10: speed grade 1000"), beside the 900 MHz grade's from S8.

==============================  ========  =======  ========  =======  ======  =======  ============
Level                           RVT       Share    LVT       Share    SLVT    Share    RVT, 900 MHz
==============================  ========  =======  ========  =======  ======  =======  ============
icd_tile (each copy)            28,668    89.96 %  3,201     10.04 %  0       0 %      97.72 %
icd_top, own cells              25,134    98.98 %  126       0.50 %   134     0.53 %   99.36 %
Whole block (16 tiles and top)  483,822   90.38 %  51,342    9.59 %   134     0.03 %   97.79 %
==============================  ========  =======  ========  =======  ======  =======  ============

Every one of the 4,670 clock-network cells of the tile and the 4,768 of the
top is RVT. Ahead of the recovery stage the tile held 12,876 LVT cells and
returned 9,675 of them to RVT (``reports/swap_cells.rpt``). The SLVT cells are
all the top's, taken by the threshold swaps that ran once LVT had not reached
the margin, mostly buffers of the long wires and cells of the multipliers and
the LLR collection.

==============================  ===========  ===========  ============  ===========  ============
Level                           RVT (uW)     LVT (uW)     SLVT (uW)     Total (uW)   900 MHz (uW)
==============================  ===========  ===========  ============  ===========  ============
icd_tile (each copy)            3.290        3.116        0             6.406        4.106
icd_top, own cells              3.252        0.200        2.639         6.243        3.911
Whole block                     --           --           --            108.739      69.607
==============================  ===========  ===========  ============  ===========  ============

The leakage check (``make check-leakage GRADE=1000``) fails the grade above
180 uW for the block. The top's 134 SLVT cells, half a percent of its cells,
take 42 % of its own leakage.
