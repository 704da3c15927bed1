Chiffchaff-ICD threshold-voltage mix and leakage
================================================

The macro is built from the kit's RVT and LVT cells. Synthesis maps to both,
and the timing repair of the layout stages picks LVT where a path needs it. No
SLVT cell is used at either level. The requirements allow at most 25 % SLVT
and ask for at least 35 % RVT at each level, with setup and hold met at both
corners, and the leakage of each level at the typical corner.

All figures here come from the release build, run S6 (``make signoff`` from a
clean checkout at commit 1836116, runs/08-release.rst). Its layouts and figures
are the same as those of the closure build S5 (runs/05-closure.rst). The
sixteen tile instances share one layout, so the tile's figures hold for each
copy and the block's figures count the tile sixteen times.

Cells by threshold voltage
--------------------------

The shares count every cell that has a timing model: logic, flops, clock
buffers, and the repair and hold buffers. Tap, fill and decap cells are left
out. They carry no logic and no timing model, and their count follows the core
area rather than the design, so counting them would raise the RVT share
without saying anything about the logic.

==============================  ========  =======  ========  =======  ======  ======
Level                           RVT       Share    LVT       Share    SLVT    Share
==============================  ========  =======  ========  =======  ======  ======
icd_tile (each copy)            28,393    92.25 %  2,386     7.75 %   0       0 %
icd_top, own cells              23,885    80.61 %  5,745     19.39 %  0       0 %
Whole block (16 tiles and top)  478,173   91.59 %  43,921    8.41 %   0       0 %
==============================  ========  =======  ========  =======  ======  ======

The counts come from ``make check-vt-tile check-vt-top`` (checks/vt_mix.py on
each level's final DEF). The block's row adds sixteen tiles to the top's own
cells.

Leakage at TT
-------------

Leakage is taken at the typical corner (0.70 V, 25 C) from the kit's Liberty
with its state-dependent tables, by ``make check-leakage``
(checks/leakage.tcl on the routed netlists).

==============================  ===========  ===========  ============  ===========
Level                           RVT (uW)     LVT (uW)     SLVT (uW)     Total (uW)
==============================  ===========  ===========  ============  ===========
icd_tile (each copy)            3.417        1.623        0             5.041
icd_top, own cells              3.254        6.322        0             9.577
Whole block                     --           --           --            90.443
==============================  ===========  ===========  ============  ===========

The sign-off power check reports leakage too, as part of the workload's power
(5.09 uW for the tile in S6). It takes the cells' input states from the bench's
activity, where the figures here take the timer's default activity, so the two
differ by about 1 %. The figures in this report and in the README are this
check's.

The block's total is timed with the tiles in place. It is 0.21 uW above the
top's own cells plus sixteen stand-alone tiles (90.23 uW), because the tiles'
cells see other input states inside the top, and state-dependent leakage
follows them. LVT cells are under a tenth of the block's cells and give about
a third of its leakage.

Timing after the final assignment
---------------------------------

The mix above is the one that the layout stages leave. The slack-driven swap
from LVT back to RVT that the specification plans after closure was not run,
because both levels already meet the mix with a wide margin. The swap would
save part of the LVT leakage (about 6.3 uW of the top's own 9.6 uW), and it is
listed as open in the README.

=========  ====================  =================
Level      Setup at SS (ps)      Hold at FF (ps)
=========  ====================  =================
icd_tile   +58.5                 +10.7
icd_top    +55.8                 +11.8
=========  ====================  =================

Setup and hold are the sign-off figures of run S6 at each level. At the top
they time the tiles by their Liberty views. The flat timing of the whole block
is in the closure record.
