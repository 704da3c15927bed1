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
V1     tile      router's sign-off aim off (trial)         final      +37.5    0        +14.4   --        0      4,721
V1     top                                                 final      +16.3    0        +11.5   23 edges  0      131,095
V2     tile      Vt swap stage, 40-register leaves         final      +49.1    0        +13.2   --        0      4,710
V2     top       Vt swap stage, setup margin 35 ps         final      +11.5    0        +11.8   60 edges  0      131,041
V3     top       hold repair keeps the setup margin        final      +48.4    0        +13.1   53 edges  0      131,195
V4     tile      delay cells for hold repair               final      +48.3    0        +13.1   --        0      4,697
V4     top                                                 final      +49.8    0        +12.9   36 edges  0      131,012
V5     tile      extraction as sign-off's, Vt repair       final      +49.9    0        +13.3   --        0      4,697
V5     top                                                 final      +50.1    0        +12.5   14 edges  0      131,073
S7     tile      release 1.1 candidate at 9050e1f          place      +27.2    0        ideal   --        --     4,619
S7     tile                                                cts        +55.3    0        +16.0   --        --     4,687
S7     tile                                                route      +50.1    0        +15.3   --        0      4,697
S7     tile                                                swap       +49.9    0        +13.3   --        --     4,697
S7     tile                                                final      +49.9    0        +13.3   --        --     4,697
S7     top       release 1.1 candidate at 9050e1f          place      -1,125   -758e3   ideal   17 edges  --     130,512
S7     top                                                 cts        +37.4    0        +14.0   --        --     130,862
S7     top                                                 route      +27.0    0        +13.5   14 edges  0      131,073
S7     top                                                 swap       +50.1    0        +12.5   --        --     131,073
S7     top                                                 final      +50.1    0        +12.5   --        --     131,073
S8     tile      release 1.1 candidate at d8cc5ad          place      +27.2    0        ideal   --        --     4,619
S8     tile                                                cts        +55.3    0        +16.0   --        --     4,687
S8     tile                                                route      +50.1    0        +15.3   --        0      4,697
S8     tile                                                swap       +49.9    0        +13.3   --        --     4,697
S8     tile                                                final      +49.9    0        +13.3   --        --     4,697
S8     top       release 1.1 candidate at d8cc5ad          place      -1,125   -758e3   ideal   17 edges  --     130,512
S8     top                                                 cts        +37.4    0        +14.0   --        --     130,862
S8     top                                                 route      +27.0    0        +13.5   14 edges  0      131,073
S8     top                                                 swap       +50.1    0        +12.5   --        --     131,073
S8     top                                                 final      +50.1    0        +12.5   --        --     131,073
G1     tile      grade 1000, first build at 3da92dd        place      +76.3    0        ideal   --        --     4,744
G1     tile                                                cts        +57.3    0        +16.0   --        --     4,821
G1     tile                                                route      +51.7    0        +14.3   --        0      4,818
G1     tile                                                final      +33.8    0        +14.1   --        --     4,818
G1     top       grade 1000, first build at 3da92dd        cts        +1.5     0        +14.0   --        --     130,886
G1     top                                                 route      -7.2     -28.5    +4.1    --        0      131,042
G1     top                                                 final      +0.7     0        +3.0    --        --     131,042
G8     tile      grade 1000 at 693b716                     place      +75.3    0        ideal   --        --     4,744
G8     tile                                                cts        +55.4    0        +16.0   --        --     4,809
G8     tile                                                route      +47.4    0        +15.9   --        0      4,811
G8     tile                                                final      +33.6    0        +13.7   --        --     4,811
G8     top       grade 1000 at 693b716                     place      +105.1   0        ideal   --        --     130,624
G8     top                                                 cts        +27.5    0        +14.0   --        --     130,893
G8     top                                                 route      +34.5    0        +9.1    --        0      131,161
G8     top                                                 final      +34.7    0        +15.4   --        --     131,161
G9     tile      grade 1000 at 17278fb                     place      +75.3    0        ideal   --        --     4,744
G9     tile                                                cts        +50.2    0        +16.0   --        --     4,799
G9     tile                                                route      +49.1    0        +15.9   --        0      4,800
G9     tile                                                final      +33.9    0        +14.4   --        --     4,800
G9     top       grade 1000 at 17278fb                     place      +103.4   0        ideal   --        --     130,702
G9     top                                                 cts        +35.5    0        +14.0   --        --     130,916
G9     top                                                 route      +0.5     0        +11.9   4 edges   0      131,073
G9     top                                                 final      +35.0    0        +15.2   --        --     131,073
G10    top       grade 1000 at 7324578                     place      +103.4   0        ideal   12 edges  --     130,702
G10    top                                                 cts        +35.2    0        +13.9   --        --     130,905
G10    top                                                 route      -6.2     -10.8    +5.1    13 edges  0      131,227
G10    top                                                 final      +33.6    0        +15.8   --        --     131,227
G11    top       grade 1000 at a02130e                     place      +103.4   0        ideal   12 edges  --     130,702
G11    top                                                 cts        +44.9    0        +13.9   --        --     130,913
G11    top                                                 route      +37.9    0        +10.2   13 edges  0      131,140
G11    top                                                 final      +34.6    0        +13.0   --        --     131,140
E1     top       ECO 1 on release 1.1's top (0229e25)      final      +47.6    0        +12.5   --        0      131,076
E2     top       ECO 1 on release 1.2's top (0229e25)      final      +32.9    0        +13.0   --        0      131,144
SP1    tile      spare groups on release 1.1's tile        final      +49.9    0        +13.3   --        0      4,720
SP2    tile      spare groups on release 1.2's tile        final      +33.7    0        +14.4   --        0      4,822
SP3    top       spare groups on E1's top                  final      +47.5    0        +12.5   --        0      131,096
SP4    top       spare groups on E2's top                  final      +32.7    0        +13.0   --        0      131,164
EC1    top       ECO 2 in metal on SP3                     final      +47.5    0        +12.5   --        0      131,096
EC2    top       ECO 2 in metal on SP4                     final      +32.7    0        +13.0   --        0      131,164
=====  ========  ========================================  =========  =======  =======  ======  ========  =====  ============

The overflow column is 0 where global routing finished without being allowed
to leave congestion. The router prints no overflow figure of its own.

SP1 to SP4, EC1 and EC2 are release 1.4's levels from build B1 (scripts of
``323a01c``, runs/12-spares-eco2.rst). Each starts from a routed, signed-off
database and places or connects cells in metal, so only its final stage is
recorded; the DRC column gives the router's markers after the incremental
route.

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

Release 1.1 trials and builds
-----------------------------

The V rows are the trials of runs/09-release-1.1.rst, read from each trial's
final.rpt; the record gives their sign-off figures. The trials ran in scratch
clones whose commits were not kept, so the table of sign-off runs names no
commit for them. The S7 and S8 rows are read from each build's stage reports
(place.rpt, cts.rpt, route.rpt, swap.rpt and final.rpt). S8 repeats S7's
figures at every stage.

From release 1.1 on, the route rows are timed on the global router's
parasitic estimates, and the swap and final rows on the routed layout
extracted as sign-off extracts it. The swap stage's own report of the
extracted layout before the swap (route_extracted.rpt) reads the tile at
+68.6 ps and the top at +65.8 ps in S8: the swap then spends the setup above
its 50 ps floor on leakage. The top's cts and route hold figures include the
repair allowances of the top's flow (14 ps of hold uncertainty on paths into
the tiles, 8 ps more at the core scan inputs), and its swap and final figures
do not.

The overflow column of these rows counts the gcell edges over their adjusted
capacity in the router's log (GRT-9010 in place.log and route.log, the last
global route of the stage). The log adds that every such edge still has free
tracks. The tile's logs give no such line, so its rows show "--".

Speed grade 1000 trials and builds
----------------------------------

The G rows are trials of runs/10-grade-1000.rst built in the main build folder at
eight threads and read from each build's stage reports. The other trials, G2 to
G7, ran in scratch clones at four threads, and the record gives their final
figures. The grade's placement stage repairs setup, so its row is read after that
repair. G10's tile is G9's layout, rebuilt with the same final DEF. The overflow
of G10 counts GRT-9010 in place.log and route.log. For G9 it counts the entries of
route's congestion report, since the log was overwritten. G1's place row and its
top's overflow were not kept.

Sign-off runs
-------------

======  ========  =======  ===========================================  ==================================================
Run     Level     Commit   Command                                      Result
======  ========  =======  ===========================================  ==================================================
S1      tile      f4dae1e  ``signoff run signoff/icd_tile.toml``        PASS, setup +53 ps, hold +10 ps
S2      tile      bbea2ab  ``signoff run signoff/icd_tile.toml -r``     PASS, same figures as S1 (runs/signoff.csv)
S3      top       314ce35  ``signoff run signoff/icd_top.toml``         FAIL: gatesim, structure, crossings, drc (28 V6),
                                                                        levels, record; slack +43.8 / +11.9 ps passes
S3a     top       bbea2ab  ``--only structure,crossings,gatesim``       PASS on the S3 layout (3 of 3 groups)
S4      top       bdab167  ``signoff run signoff/icd_top.toml -r``      PASS, setup +41.2 ps, hold +11.9 ps, DRC clean
C1      both      7854f00  ``make signoff`` (clean build)               tile PASS; top FAIL on record only (cell area
                                                                        +3.4 %, synthesized cells -2.3 % against S4)
C1r     both      7854f00  ``signoff run signoff/NAME.toml -r``         PASS at both levels on C1's build; runs/signoff.csv
S5      both      0b04d2f  ``make signoff`` (clean build)               PASS at both levels, every own check passes
                                                                        (runs/05-closure.rst)
M1-4    both      0b04d2f  ``--only mutants``, two draws each           tile 30/30 twice; top 27/30 and 28/30
                                                                        (runs/06-mutants.rst)
D1-4    both      7854f00  ``--only drc``, seeds 2 and 3                no judged marker (runs/07-drc-windows.rst)
R0      both      0b04d2f  ``signoff run --release`` on S5's build      PASS at both levels
CI      --        1836116  ``.ci/run``, fresh clone, empty HOME         pass in 21.4 min on a loaded machine
S6      both      1836116  ``make signoff`` (clean build)               PASS at both levels, every own check; S5's layouts
R1      both      1836116  ``make release`` on S6's build               release 1.0 (runs/08-release.rst)
A1      both      77fe82a  aim off (scratch), ``--only slack,...``      pass; top hold +2.9 ps (runs/05-closure.rst)
V1-5    both      --       ``--only slack,clocks,electrical,size,``     trial figures in runs/09-release-1.1.rst
                            ``power,goals`` on each trial build
S7      both      9050e1f  ``make signoff`` (clean build)               tile PASS; top FAIL on record only (release
                                                                        1.0's figures recorded)
S7r     tile      9050e1f  ``signoff run signoff/icd_tile.toml -r``     PASS; the top's record run was cut off by a
                                                                        machine stop, which also lost S7's build
CI      --        9050e1f  ``make ci``                                  FAIL: the tile's floorplan check took a clock
                                                                        inverter on a scan chain for a break
S8      both      d8cc5ad  ``make signoff`` (clean build)               tile PASS; top FAIL on record only, as S7
S8r     both      d8cc5ad  ``signoff run signoff/NAME.toml -r``         PASS at both levels on S8's build;
                                                                        runs/signoff.csv
S8c     both      d8cc5ad  ``make top-sdc own-checks handoff``          every own check passes, check-handoff-sdc too
                            ``check-handoff-sdc``
CI      --        d8cc5ad  ``.ci/run``, fresh clone, empty HOME         pass in 13.2 min, beside S8 (load about 15)
S9      both      89c688a  ``make signoff`` (clean build)               PASS at both levels with the record, every own
                                                                        check; S8's layouts (same final DEFs)
R2      both      89c688a  ``make release`` on S9's build               release 1.1: PASS at both levels
                                                                        (runs/09-release-1.1.rst)
CI      --        89c688a  ``.ci/run``, fresh clone, empty HOME         pass in 15.0 min, beside S9
M5-6    both      89c688a  ``--only mutants --seed 2`` on S9's build    tile 30/30, top 28/30 (runs/09-release-1.1.rst)
D5-8    both      89c688a  ``--only drc``, seeds 2 and 3, S9's build    no judged marker (runs/09-release-1.1.rst)
G1t     top       3da92dd  ``--only timing`` on G1's top                slack passes: setup +25.8 ps, hold +2.9 ps at FF
G8      both      693b716  ``signoff run`` on each level                tile PASS (-r); top FAIL on clocks (port skew
                                                                        119 ps) and record
G9r     tile      17278fb  ``signoff run signoff/icd_tile_g1000.toml    PASS, setup +34.0 ps, hold +14.4 ps;
                           -r``                                         runs/signoff.csv
G10     top       7324578  ``signoff run ... -r`` (stopped)             clocks FAIL: port skew 61.7 ps (6 registers)
G11r    top       a02130e  ``signoff run signoff/icd_top_g1000.toml     PASS, setup +34.5 ps, hold +13.0 ps,
                           -r``                                         1.547 uJ a wordline; runs/signoff.csv
G11c    both      a02130e  ``make GRADE=1000 top-sdc own-checks``,      every own check passes, check-handoff-sdc too
                           ``check-handoff-sdc``
D9-10   tile      17278fb  ``--only drc``, seeds 2 and 3, G9's layout   no judged marker
D11-12  top       a02130e  ``--only drc``, seeds 2 and 3, G11's         no judged marker (6,198 s and 6,264 s)
                           layout
S10     both      35b5c58  ``make signoff GRADE=1000`` (clean build)    PASS at both levels with the record, every own
                                                                        check; G11's layouts (same final DEFs)
S11     both      35b5c58  ``make signoff`` (clean build)               PASS at both levels with the record, every own
                                                                        check; release 1.1's final DEFs
R3      both      35b5c58  ``make release GRADE=1000`` on S10's build   release 1.2: PASS at both levels
CI      --        35b5c58  ``.ci/run``, fresh clone, empty HOME         pass in 16.7 min (1,002 s), beside R3, D11-12
E1r     top       0229e25  ``signoff run signoff/icd_top_eco1.toml      PASS, setup +47.9 ps, hold +12.5 ps, 33 cells
                           -r``                                         added; runs/signoff.csv (runs/11-eco1.rst)
E2r     top       0229e25  ``signoff run                                PASS, setup +33.3 ps, hold +13.0 ps, 1.547 uJ
                           signoff/icd_top_g1000_eco1.toml -r``         a wordline; runs/signoff.csv (second try: the
                                                                        first was killed by the machine's memory)
E1c     top       0229e25  ``make eco-own-checks                        every own check passes
                           eco-check-handoff-sdc``
E2c     top       0229e25  the same with ``GRADE=1000``                 every own check passes
F1      top       0c170e4  ``make eco-fault``, ``make check-reset-      the fault shows on the released RTL and
                           orders`` on the released netlists, both      netlists at both grades (runs/11-eco1.rst)
                           grades
D13-14  top       0c170e4  ``--only drc``, seeds 2 and 3, E1's layout   stopped at 202 and 196 of 353 windows, to
                                                                        free memory for S12 and S13; no verdict
CI      --        0c170e4  ``.ci/run``, fresh clone, empty HOME         pass in 18.5 min (1,111 s), beside S12, D13-14
S12     all       0c170e4  ``make signoff`` (clean build)               PASS at all three levels with the record, every
                                                                        own check; release 1.1's and E1's final DEFs
S13     all       0c170e4  ``make signoff GRADE=1000`` (clean build)    PASS at all three levels with the record, every
                                                                        own check; release 1.2's and E2's final DEFs
R4      all       0c170e4  ``make release`` on S12's build              release 1.3 at 900 MHz: PASS at all three levels
R5      all       0c170e4  ``make release GRADE=1000`` on S13's build   release 1.3 at 1.0 GHz: PASS at all three levels
D15-16  top       5fd45b8  ``--only drc``, seeds 2 and 3, at            no judged marker, 353 windows each (4,050 s and
                           ``icd_top_eco1``, E1's layout rebuilt        4,150 s) (runs/11-eco1.rst)
D17-18  top       5fd45b8  the same at ``icd_top_g1000_eco1``, E2's     no judged marker, 353 windows each (4,105 s and
                           layout rebuilt                               4,155 s)
S14     all       043e446  ``make signoff`` (clean build)               PASS at all three levels with the record, every
                                                                        own check; release 1.1's and E1's final DEFs
S15     all       043e446  ``make signoff GRADE=1000`` (clean build)    PASS at all three levels with the record, every
                                                                        own check; release 1.2's and E2's final DEFs
R6      all       043e446  ``make release`` on S14's build              release 1.3 at 900 MHz: PASS at all three levels
R7      all       043e446  ``make release GRADE=1000`` on S15's build   release 1.3 at 1.0 GHz: PASS at all three levels
CI      --        95c1aa5  ``.ci/run``, fresh clone, empty HOME         pass in 13.3 min (797 s), machine otherwise idle
B1      all       323a01c  every level of both grades from empty build  release DEFs again; spare and ECO 2 layouts (SP1-4,
                           folders (runs/12-spares-eco2.rst)            EC1-2)
F2      top       323a01c  ``make eco2-fault``, both grades             release 1.3 fails short_pulse, cfg_pulse_sweep and
                                                                        busy_edge_write, as required
F3      top       323a01c  ``make eco2-powerup``, both grades           12 of 12 cases pass on ECO 2 RTL and netlists
BND1    top       0c1c54f  ``make eco2-bound``, both grades             23 of 23 pass; delays within the bound
S16     tile      323a01c  ``signoff run signoff/icd_tile_spare.toml``  PASS, 28 passed, setup +49.8 ps, hold +13.3 ps
                           with ``-r``
S17     tile      323a01c  the same at ``icd_tile_g1000_spare``         PASS, 28 passed, setup +33.9 ps, hold +14.4 ps
S18     top       323a01c  ``signoff run signoff/icd_top_eco2.toml``    PASS, 30 passed, setup +48.1 ps, hold +12.5 ps
                           with ``-r``
S19     top       323a01c  the same at ``icd_top_g1000_eco2``           PASS, 30 passed, setup +33.0 ps, hold +13.0 ps
S20     top       323a01c  ``signoff run signoff/icd_top_spare.toml``   PASS, 30 passed, setup +48.1 ps, hold +12.5 ps
                           with ``-r``
S21     top       323a01c  the same at ``icd_top_g1000_spare``          PASS, 30 passed, setup +33.1 ps, hold +13.0 ps
O1-2    top       c1f2d05  ECO 2 tops' own checks, both grades          every check passes
O3-4    top       f10b1a3  spare tops' own checks, both grades          every check passes (the 900 MHz LEF and power-up orders after a fix, see record)
D19-20  tile      323a01c  ``--only drc``, seeds 2 and 3, spare tile    no judged marker, 36 windows each
D21-22  tile      323a01c  the same at the grade's spare tile           no judged marker, 36 windows each
D23     top       323a01c  ``--only drc``, seed 2, ``icd_top_eco2``     no judged marker, 353 windows (7,427 s)
D24     top       323a01c  the same, seed 3                             no judged marker, 353 windows (6,963 s)
D25     top       5e8c738  ``--only drc``, seed 2,                      no judged marker, 353 windows (6,499 s), on B1
                           ``icd_top_g1000_eco2``
D26     top       1ba57e7  the same, seed 3                             no judged marker, 353 windows (8,763 s), on B1
CI      --        f10b1a3  ``.ci/run``, fresh clone, empty HOME         pass in 24.6 min (1,477 s), beside S20, S21, D24
CI      --        5e8c738  ``.ci/run``, fresh clone, empty HOME         pass in 17.1 min (1,025 s), machine otherwise idle
S22a    all       5e8c738  ``make signoff``, clone outside the project  stopped after two levels: the checkout stood where
                           folder                                       the lock is not found (lock not applicable)
S22     all       5e8c738  ``make signoff`` (clean checkout, empty      SIGNOFF PASS at all six levels, lock compared, the
                           build)                                       same final DEFs as B1; stopped after 252 min in the
                                                                        ECO 2 top's own checks, no verdict
S23     all       5e8c738  ``make signoff GRADE=1000`` (clean           SIGNOFF PASS at all six levels, lock compared, every
                           checkout, empty build)                       own check; B1's final DEFs; 14,131 s
CI      --        45fd5ff  ``.ci/run``, fresh clone, empty HOME         pass in 17.8 min (1,069 s), machine otherwise idle,
                                                                        with the mutant check's unit tests
EM1     top       e5a7ead  ``make eco2-mutants``                        11 of 11 mutants of ECO 2's lines killed; one by the
                                                                        register file's done testbench only
EM2     top       e5a7ead  ``make eco2-mutants GRADE=1000``             the same at 1.0 ns
EM3     top       e5a7ead  ``make eco2-mutants`` with an equivalent     fails as it must: the mutant survives both testbenches
                           change as the only mutant
B2      all       0377110  every level of both grades from empty build  B1's final DEFs at every level (257 s and 331 s)
                           folders, this machine
X1-4    top       000a605  ECO 3 trials on the ECO 2 tops               X1 -211.7 ps, X2 hold -17.0 ps, X3 +13.2 ps, X4 (the
                                                                        patch) +47.5 / +12.5 ps (runs/13-eco3.rst)
X5      top       6bf5f03  ECO 3 at 1.0 GHz, the count's net through a  +33.1 / +13.0 ps, 28 nets rerouted, no worst
                           spare buffer near its driver                 clk_core net rewired; floorplan, LEF, layers pass
S26     tile      0377110  ``signoff run signoff/icd_tile_spare.toml``  PASS, 29 passed, setup +49.8 ps, hold +13.3 ps
                           on B2
S27     tile      0377110  the same at ``icd_tile_g1000_spare``         PASS, 29 passed, setup +33.9 ps, hold +14.4 ps
S24     top       000a605  ``signoff run signoff/icd_top_eco3.toml``    PASS, 30 passed, setup +48.1 ps, hold +12.5 ps,
                           with ``-r``                                  8,256 cycles, 1,232 s
S25     top       000a605  the same at ``icd_top_g1000_eco3``           FAIL: goals, wordline_energy_uj 1.5592 (at most
                                                                        1.552); setup +32.3 ps, hold +13.0 ps; 2,632 s
F4      top       1bb92a7  ``make eco3-fault``, with the RTL of         releases 1.1 and 1.3 and release 1.4 without ECO 3
                           releases 1.1 and 1.3                         (RTL and both netlists) each fail 6 of 12 runs, as
                                                                        required
F5      top       1bb92a7  ``make eco3-fault GRADE=1000``               5 of 12 on each (the random runs that meet a pause
                                                                        differ by period and release; see record)
O5      top       000a605  ``make eco3-own-checks``                     every check passes; ECO 3 testbench and ECO 2's pass
                                                                        on the ECO 3 RTL and netlists
O6      top       3be1bdb  ``make eco3-own-checks GRADE=1000``          the layers check fails: the router rewired one worst
                                                                        clk_core net; the other checks, see record
EM4     top       3be1bdb  ``make eco3-mutants``                        6 of 6 mutants of ECO 3's lines killed
EM5     top       3be1bdb  ``make eco3-mutants GRADE=1000``             6 of 6 killed
EM6     top       3be1bdb  ``make eco3-mutants-equivalent``             fails as it must: the equivalent change survives
RV1     --        000a605  review of ECO 3 after it was made            WB-1 to WB-5 (doc/design_review.rst)
CI      --        9443388  ``.ci/run``, fresh clone, empty HOME         pass in 10.3 min (617 s), beside S28's top sign-off,
                                                                        with the ECO 3 copy's runs
S28a    all       39ccd03  ``make signoff`` (clean checkout, empty      stopped in the top's sign-off after the tile's PASS,
                           build)                                       to run again at the commit with the fault run of
                                                                        releases 1.1 and 1.3
S28     all       6b5e982  the same                                     SIGNOFF PASS at all seven levels, lock compared, every
                                                                        own check, ECO 3's fault run; B1's and B2's final
                                                                        DEFs; 9,366 s, memory at most 33.4 GB
S29     top       04663cb  ``signoff run                                OPEN: goals, wordline_energy_uj 1.5592 (at most
                           signoff/icd_top_g1000_eco3.toml -r``         1.552, pending); the rest passes, setup +33.5 ps,
                           on X5's layout (DEF ``7eb2617ed847``)        hold +13.0 ps, 27 of 30 mutants; 1,316 s
O6b     top       04663cb  ``make eco3-own-checks GRADE=1000`` on X5's  every check passes: flat +33.1 / +13.0 ps, skew
                           layout                                       87.0 ps, leakage 109.2 uW, IR 1.19 / 1.30 %; 221 s
R8      all       6b5e982  ``make release`` on S28's build              SIGNOFF PASS at all seven levels with
                                                                        ``--release``, hand-off folders; 6,961 s, memory
                                                                        at most 33.7 GB
P1-3    top       cc8ef46  new 1.0 GHz layouts of the ECO 3 RTL, four   P1 188.585 mW (1.5570 uJ), P2 188.003 (1.5522), P3
                           threads, scratch (runs/14-energy-1000.rst)   187.670 (1.5494); sign-off's power check
S30     top       (tree)   ``signoff run                                FAIL: goals (the pending row, the energy met:
                           signoff/icd_top_g1000_eco3.toml`` on the     1.5495 uJ) and record (new layout); the rest
                           new layout, leaves 40 in 80 um               passes, +34.4 / +15.2 ps; 1,222 s
O7      top       (tree)   ``make eco3-own-checks GRADE=1000``, S30's   stopped at the scan check: ECO 1's two up flags off
                           layout                                       the chains
S31     top       (tree)   the same with ``--record``, with scan        clocks fail: LLR port registers 57.2 ps after the
                           multiplexers                                 mean arrival (at most 50); stopped in its DRC
P4      top       2fe693e  the committed flow's base layout, leaves 32  clocks and slack pass, +35.2 / +18.3 ps; 187.743 mW
                           in 70 um, scratch build folder               (1.5500 uJ)
S32     top       2fe693e  ``signoff run                                PASS, 30 passed, setup +32.4 ps, hold +18.3 ps,
                           signoff/icd_top_g1000_eco3.toml --record``   187.761 mW, 1.5502 uJ, 25,802 own cells; 1,081 s
                           on the level (DEF ``4f7dbe2e5781``)
O9      top       2fe693e  ``make eco3-own-checks GRADE=1000``          every check passes: flat +32.0 / +14.4 ps, skew
                                                                        88.6 ps, leakage 109.4 uW, IR 1.19 / 1.30 %; 177 s
CI      --        6055508  ``.ci/run``, fresh clone, empty HOME         pass in 12.0 min (718 s), beside S33's tile and top
                                                                        sign-off runs
S33     all       6055508  ``make signoff GRADE=1000`` (clean           SIGNOFF PASS at all seven levels, lock compared, every
                           checkout, empty build)                       own check, ECO 3's fault run; the same final DEFs as
                                                                        the main build (ECO 3 ``4f7dbe2e5781``); 7,277 s,
                                                                        memory at most 34.6 GB beside CI
R9      all       6055508  ``make release GRADE=1000`` on S33's build   SIGNOFF PASS at all seven levels with
                           (a new clone of that commit)                 ``--release``, hand-off folders; the same final
                                                                        DEFs; 6,164 s, memory at most 34.7 GB
CI      --        b1316a4  ``.ci/run``, fresh clone, empty HOME         pass in 12.4 min (741 s), otherwise idle
======  ========  =======  ===========================================  ==================================================

``-r`` stands for ``--record``. R9 ran in a new clone of ``6055508`` on S33's build, and
after the seven release runs its hand-off step redid the finish stages of the 1.0 GHz
tops (the top, ECO 1, spare, ECO 2, and ECO 3's base and level) once, since their bump feed
points followed the date of their script, which the new clone had renewed. Every final DEF
came out as S33's, and every hand-off file has S33's hash but the tops' SPEF, which equals
the main build's but for its ``*DATE`` line. From ``4c1f42e`` those points follow a content
stamp. S30, O7 and S31 ran on the working tree on the way to
``2fe693e``: S30 and O7 without the scan multiplexers, S31 with them, both with leaves of
40 in 80 um and the spare settings of that time (runs/14-energy-1000.rst). S3 and S4 ran on a top built by ``make top-handoff``
at the commit named; S4's layout has the V6 cut spacing of the router raised to 45 nm.
C1, C1r, D1 to D4, S5, R0, S6 and R1 have the same layouts: the final DEF of each level has
the same hash in the C1, S5 and S6 builds.

S8's own checks were first started with ``THREADS=4``. The thread count is
part of each stage's inputs, so that run rebuilt both levels at four threads,
while the tile's record run was reading them. Both were stopped before either
finished, the levels were rebuilt at eight threads, and S8r and S8c ran on that
rebuild. The rebuild's final DEFs matched S8's own: the GDS and picture stages,
whose inputs are the final DEF's content, were not redone.
