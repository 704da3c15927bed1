DRC window draws
================

The sign-off drc check runs the flow's KLayout deck on a sample of 10 um
windows: 36 of the tile's 81 and 353 (a fifth) of the top's 1,764. A marker in
a rule that stock blocks break too is counted but not judged. To see more of
each layout, two more draws of each level were run with ``signoff run
signoff/NAME.toml --only drc --seed N --out build/drc-NAME-sN``, on a clean
build of commit 7854f00 whose final DEF of each level has the same hash as run
S5's. The default draw is the one in run S5.

No draw has a judged marker. The stock markers by rule:

=======================  =========  =========  =========  =========  =========  =========
Rule                     Tile S5    Tile s2    Tile s3    Top S5     Top s2     Top s3
=======================  =========  =========  =========  =========  =========  =========
V7.M8.AUX.2              --         --         --         90,439     89,836     91,513
V4.M5.AUX.2              4,868      4,896      4,870      47,262     47,056     47,112
V5.M6.AUX.2              2,854      2,789      2,829      34,966     34,891     35,792
V6.M7.AUX.2              --         --         --         31,989     32,417     32,171
V2.M3.AUX.2              2,434      2,448      2,435      23,631     23,528     23,556
M1.S.2                   2,064      1,734      1,844      12,947     12,646     13,887
LIG.S.4-5                2,003      1,701      1,755      12,294     11,989     13,127
M4.S.5                   717        671        681        6,473      6,265      6,869
V0.S.1                   398        325        346        2,240      2,173      2,364
M5.S.5                   102        72         84         1,748      1,730      1,727
M4.S.3                   12         19         13         78         89         114
M4.S.4                   8          9          7          32         37         48
GATE.S.1                 --         --         --         11         11         --
GATE.ACTIVE.S.4          --         --         --         1          1          --
M6.S.3                   --         --         --         --         2          --
Judged markers           0          0          0          0          0          0
=======================  =========  =========  =========  =========  =========  =========

The counts follow the windows drawn, and each rule keeps about the same share
in every draw, so no rule is confined to one part of a layout. The three draws
of a level overlap, so together they cover less than three times one draw's
windows. No window list was kept beside the counts, and the union of windows
is not reported.
