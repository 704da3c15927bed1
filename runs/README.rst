Runs
====

One row for each layout run that reached a stage worth recording. Slack and hold
are the worst at the slow (setup) and fast (hold) corners as the flow's own
timer reported them at that stage, in ps; "ideal" marks a stage before the
clock tree. Area is the placed cell area (at the top, with the sixteen tiles). Runs that decided something have a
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
=====  ========  ========================================  =========  =======  =======  ======  ========  =====  ============

The overflow column is 0 where global routing finished without being allowed
to leave congestion. The router prints no overflow figure of its own.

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
