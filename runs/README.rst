Runs
====

One row for each layout run that reached a stage worth recording. Slack and hold
are the worst at the slow (setup) and fast (hold) corners as the flow's own
timer reported them at that stage, in ps; "ideal" marks a stage before the
clock tree. Area is the cell area that the stage report gives. At the top that
figure counts each of the sixteen tiles at its whole outline (7,943.6 um2)
rather than at the tile's own cell area. Runs that decided something have a
record of their own beside this file.

=====  ========  ========================================  =========  =======  =======  ======  ========  =====  ============
Run    Level     Change                                    Stage      WNS      TNS      Hold    Overflow  DRC    Area (um2)
=====  ========  ========================================  =========  =======  =======  ======  ========  =====  ============
T1     tile      W = 16, first outline 320 x 1599 sites    place      -92.4    -1,359   ideal   --        --     4,781
T2     tile      W = 16, outline 326 x 1623 sites          final      +41.1    0        +10.8   0         0      5,063
T3     tile      W = 12, outline 326 x 1623 sites          final      +49.8    0        +10.7   0         0      4,796
T4     tile      W = 12, outline 322 x 1611 sites (fixed)  place      -197.4   -1,456   ideal   --        --     4,681
T4     tile                                                cts        +36.3    0        +6.8    --        --     --
T4     tile                                                route      +32.5    0        +10.2   0         0      --
T4     tile                                                final      +41.9    0        +9.8    0         0      4,819
P1     top       real tile views, regions on               global     -18,700  -22.6e6  --      --        --     --
P2     top       port buffers, repair, legalised           place      -1,784   -2.0e6   -0.6    --        --     --
P2     top                                                 cts        -652     -788e3   met     0         --     --
P3     top       scratch tile abstract, first route        route      -723     -555e3   -0.5    --        2,017  131,947
P4     top       0.8 um tile pins, open abstract edges     route      -510     -356e3   +1.5    2 edges   128e3  131,435
P5     top       loose cells into strips, long nets M4-M7  final      -266     -102e3   +6.9    0         0      131,752
P6     top       P5 without the two smallest buffers       route      -379     -217e3   -10.8   --        0      131,292
S5     tile      closure build at 0b04d2f (make signoff)   place      -45.6    -934     ideal   --        --     4,641
S5     tile                                                cts        +36.5    0        +7.2    --        --     4,700
S5     tile                                                route      +21.8    0        +8.2    --        0      4,719
S5     tile                                                final      +44.3    0        +9.5    --        --     4,719
S5     top       closure build at 0b04d2f (make signoff)   place      -1,324   -718e3   ideal   16 edges  --     130,591
S5     top                                                 cts        -145     -15.3e3  +4.7    --        --     131,070
S5     top                                                 route      -313     -90.6e3  -14.2   91 edges  0      131,533
S5     top                                                 final      -149     -25.6e3  +8.2    --        --     131,533
S6     tile      release build at 1836116, S5's layouts    place      -45.6    -934     ideal   --        --     4,641
S6     tile                                                cts        +36.5    0        +7.2    --        --     4,700
S6     tile                                                route      +21.8    0        +8.2    --        0      4,719
S6     tile                                                final      +44.3    0        +9.5    --        --     4,719
S6     top       release build at 1836116, S5's layouts    place      -1,324   -718e3   ideal   16 edges  --     130,591
S6     top                                                 cts        -145     -15.3e3  +4.7    --        --     131,070
S6     top                                                 route      -313     -90.6e3  -14.2   91 edges  0      131,533
S6     top                                                 final      -149     -25.6e3  +8.2    --        --     131,533
=====  ========  ========================================  =========  =======  =======  ======  ========  =====  ============

The overflow column is 0 where global routing finished without being allowed
to leave congestion. The router prints no overflow figure of its own.

Closure and release builds
--------------------------

The S5 and S6 rows are read from each build's stage reports (place.rpt,
cts.rpt, route.rpt and final.rpt in build/icd_tile/reports and
build/icd_top/reports). S6 rebuilt S5's layouts, and its stage reports hold
the same figures.

Note that the top's stage figures were read with the place-and-route tool's
own sign-off aim on. With it, the paths from the register file read about
266 ps worse in setup than in sign-off (see "The layout's own timer" in the
record "S5: closure build of both levels"). The top's final stage reads
-149.3 ps on such a path where sign-off reads +117 ps, and sign-off's worst
setup slack on the S5 layout is +55.8 ps. The tile's stages run with the aim
on too, and its final stage reads +44.3 ps where sign-off reads +58.5 ps.

The top's area is mostly tile outline. The route log (build/icd_top/route.log)
splits the final 131,532.67 um2 into 3,987.99 um2 of movable cells and
127,544.67 um2 of fixed ones. In the final DEF (build/icd_top/final.def) the
fixed part is the sixteen tiles at 7,943.62 um2 each (127,097.94 um2) and
446.73 um2 of tap cells. Sign-off records only the top's own 3,988 um2. The
tile's 4,719 um2 includes its 32.95 um2 of tap cells, and sign-off records the
tile's cells without them (4,686 um2).

DRC is the router's count after detailed routing (drc_violations in
route.rpt, and route_drc.rpt is empty at both levels). The final reports carry
no DRC count, so the final rows show "--". Sign-off's drc check on the same
layouts is in the table below.

For these runs the overflow column gives the number of global-routing edges
whose use exceeds their adjusted capacity, as the router's log counts them.
At the top the congestion pass of placement found 16 edges, 17 tracks over in
all (build/icd_top/place.log and build/icd_top/reports/place_congestion.rpt).
The global route ahead of detailed routing found 91 edges, 93 tracks over
(build/icd_top/route.log and build/icd_top/reports/congestion.rpt, which lists
the same 93 tracks in 74 entries). The log notes that every one of these edges
still has free tracks. An earlier global route in the same stage, before
timing repair, counted 66 edges. The clock-tree and final stages run no global
route, so their rows show "--". The tile's place stage runs none either. Its
route log shows two global routes without any congestion figure, and the flow
writes no congestion report for the tile, so the tile's rows show "--" and
not 0.

Sign-off runs
-------------

=====  ========  =======  ===========================================  ==================================================
Run    Level     Commit   Command                                      Result
=====  ========  =======  ===========================================  ==================================================
S1     tile      f4dae1e  ``signoff run signoff/icd_tile.toml``        PASS, setup +53 ps, hold +10 ps
S2     tile      bbea2ab  ``signoff run signoff/icd_tile.toml -r``     PASS, same figures as S1 (runs/signoff.csv)
S3     top       314ce35  ``signoff run signoff/icd_top.toml``         FAIL: gatesim, structure, crossings, drc (28 V6),
                                                                       levels, record; slack +43.8 / +11.9 ps passes
S3a    top       bbea2ab  ``--only structure,crossings,gatesim``       PASS on the S3 layout (3 of 3 groups)
S4     top       bdab167  ``signoff run signoff/icd_top.toml -r``      PASS, setup +41.2 ps, hold +11.9 ps, DRC clean
C1     both      7854f00  ``make signoff`` (clean build)               tile PASS; top FAIL on record only (cell area
                                                                       +3.4 %, synthesized cells -2.3 % against S4)
C1r    both      7854f00  ``signoff run signoff/NAME.toml -r``         PASS at both levels on C1's build; runs/signoff.csv
S5     both      0b04d2f  ``make signoff`` (clean build)               PASS at both levels, every own check passes
                                                                       (runs/05-closure.rst)
M1-4   both      0b04d2f  ``--only mutants``, two draws each           tile 30/30 twice; top 27/30 and 28/30
                                                                       (runs/06-mutants.rst)
D1-4   both      7854f00  ``--only drc``, seeds 2 and 3                no judged marker (runs/07-drc-windows.rst)
R0     both      0b04d2f  ``signoff run --release`` on S5's build      PASS at both levels
CI     --        1836116  ``.ci/run``, fresh clone, empty HOME         pass in 21.4 min on a loaded machine
S6     both      1836116  ``make signoff`` (clean build)               PASS at both levels, every own check; S5's layouts
R1     both      1836116  ``make release`` on S6's build               release 1.0 (runs/08-release.rst)
A1     both      77fe82a  aim off (scratch), ``--only slack,...``      pass; top hold +2.9 ps (runs/05-closure.rst)
=====  ========  =======  ===========================================  ==================================================

``-r`` stands for ``--record``. S3 and S4 ran on a top built by ``make top-handoff``
at the commit named; S4's layout has the V6 cut spacing of the router raised to 45 nm.
C1, C1r, D1 to D4, S5, R0, S6 and R1 have the same layouts: the final DEF of each level has
the same hash in the C1, S5 and S6 builds.
