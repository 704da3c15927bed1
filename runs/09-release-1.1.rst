R2: release 1.1
===============

Release 1.1 keeps the frozen RTL and the locked benches of release 1.0 and
changes only the layout flow, the constraints' use in the own checks, and the
checks themselves. It makes the layout stages time the design as sign-off
does, gives hold repair margins of its own, recovers leakage after routing,
and removes most of the top's repair buffers. The
candidate build S8 (``make signoff`` from a clean checkout at commit
``d8cc5ad``) repeats S7's figures at every stage (S7's final DEFs were those
of V5) and gives the figures of this record. At commit ``89c688a``, which holds S8's record and these documents,
``make signoff`` from a clean checkout (run S9) rebuilt the same final DEF at
each level, signed off both levels with the record and passed every own check,
and ``make release`` on S9's build (run R2) passed ``signoff run --release``
at both levels. Release 1.1 is commit ``89c688a``.

The commit messages call the trials T1 to T5; this record names them V1 to V5,
since runs/README.rst already has rows T1 to T4 from the RTL freeze.

Trials
------

Five trial builds (V1 to V5) each took the whole flow from synthesis to the
views, in scratch clones, and were judged by ``signoff run --only
slack,clocks,electrical,size,power,goals`` at both levels and by the own flat,
leakage and Vt checks. Each one changed what the one before it showed to be
the cause of a miss.

=====  ============================================  ==============  ==============  ============  ==========
Run    Change                                        Tile setup /    Top setup /     Top own       Flat setup
                                                     hold (ps)       hold (ps)       cells         at SS (ps)
=====  ============================================  ==============  ==============  ============  ==========
R1     release 1.0                                   +58.5 / +10.7   +55.8 / +11.8   29,630        +11.9
V1     router's sign-off aim off; hold margins       +47.9 / +14.0   +27.8 / +9.0    24,633        +34.1
       16 ps (tile) and 14 ps (top)
V2     Vt swap stage; tile leaves of 40 registers;   +53.7 / +13.4   +19.7 / +10.9   23,809        -12.1
       setup margin 35 ps; +6 ps hold into tiles;
       tile view with its mean clock latency
V3     hold repair keeps the setup margin            +53.7 / +13.4   +21.5 / +11.9   about 25,600  --
V4     hold repair may use the kit's delay cells     +55.3 / +13.3   +19.9 / +6.9    23,334        --
V5     routed layout extracted as sign-off does;     +49.8 / +13.3   +50.0 / +12.5   23,689        +49.9
       Vt repair to 50 ps; +8 ps hold at the core
       scan inputs; V2's tile view dropped
=====  ============================================  ==============  ==============  ============  ==========

The flat figures of V1 and V2 come from the flat check with sign-off's
extraction and each mode's own constraints, V5's from the check as released,
with the written constraints (see "Clock balance" below). V3's top cell count
is estimated from its layout's count, since its sign-off run left out the
placement check. The V5 flow is the one released, apart from comments.

The layout's own timer
----------------------

Two things made the layout stages read the top differently from sign-off.

**The router's sign-off aim.** The hook set ``set_signoff_aim`` at its default
factors, which add a late-data factor and a crosstalk allowance that sign-off
does not apply, and the database kept the aim for every later stage. Release
1.0's top read 266 ps worse than sign-off on its register-file paths and was
repaired against that reading. The hook now switches the aim off at every
stage. With the aim off (V1) the top lost about 5,000 cells, but its hold at
sign-off fell to +9.0 ps and its setup to +27.8 ps, since the margins that
over-repair had left were gone.

**The router's own extraction.** In V4 the top's final stage read setup
+49.8 ps where sign-off read +19.9 ps on the same layout, on a long path from
``u_advance.pipe_count[2]`` to ``u_distribute.lt_data[107]``. The layout's timer
read sign-off's own parasitics of that layout at +19.7 ps, so the timers agree
and the extraction was the difference: the router's extractor gave about 4 %
less capacitance on the long wires than the one that sign-off runs, and none of
its options moved it (tools/README.rst). The swap and finish stages now extract
the routed DEF with OpenROAD's extractor and the kit's via resistances.

Correlation on the release build, from ``make check-correlation``
(flow/correlation.py), which compares the final stage's own slack of every
endpoint with sign-off's timer tables:

The tables below are flow/correlation.py's output on run S8 at commit
``d8cc5ad`` (build/checks/correlation_icd_tile.rst and
correlation_icd_top.rst), copied unchanged. Each lists the five worst
endpoints by the layout's own reading and the five worst by sign-off's, with
both readings beside each. The worst figures differ by at most 0.1 ps, against
the target of 15 ps. Among the endpoints listed, single readings differ by up
to 4.4 ps (the tile's ``u_forward.result[61]``); the cause of that difference
was not traced.

icd_tile setup at SS: worst +49.9 ps in the layout, +49.8 ps at sign-off, difference +0.1 ps

========  ================================  ===========  =============
Worst by  Endpoint                          Layout (ps)  Sign-off (ps)
========  ================================  ===========  =============
layout    u_forward.state[4]$_DFFE_PP_/D    +49.9        +49.8
layout    u_forward.state[35]$_DFFE_PP_/D   +50.0        +50.1
layout    u_backward.state[55]$_DFFE_PP_/D  +50.0        +50.7
layout    u_backward.state[41]$_DFFE_PP_/D  +50.1        +50.1
layout    u_forward.result[61]$_DFFE_PP_/D  +50.1        +54.5
sign-off  u_forward.state[4]$_DFFE_PP_/D    +49.9        +49.8
sign-off  u_backward.state[41]$_DFFE_PP_/D  +50.1        +50.1
sign-off  u_forward.state[35]$_DFFE_PP_/D   +50.0        +50.1
sign-off  u_backward.state[8]$_DFFE_PP_/D   +50.2        +50.3
sign-off  u_backward.state[38]$_DFFE_PP_/D  +50.2        +50.4
========  ================================  ===========  =============

icd_tile hold at FF: worst +13.3 ps in the layout, +13.3 ps at sign-off, difference -0.0 ps

========  =================================================  ===========  =============
Worst by  Endpoint                                           Layout (ps)  Sign-off (ps)
========  =================================================  ===========  =============
layout    u_warmup.result[60]$_DFFE_PP_/SI                   +13.3        +13.3
layout    u_window.entry[4][48]$_DFFE_PP_/SI                 +14.5        +14.5
layout    u_reorder.entry[4][1]$_DFFE_PP_/SI                 +14.7        +14.7
layout    u_reorder.entry[7][10]$_DFFE_PP_/SI                +14.7        +14.7
layout    u_reorder.entry[7][14]$_DFFE_PP_/SI                +14.8        +14.8
sign-off  u_warmup.result[60]$_DFFE_PP_/SI                   +13.3        +13.3
sign-off  branch_units[1].u_branch.branch[353]$_DFFE_PP_/SI  +15.2        +14.3
sign-off  u_levels.level[451]$_DFFE_PP_/SI                   +15.4        +14.5
sign-off  u_window.entry[4][48]$_DFFE_PP_/SI                 +14.5        +14.5
sign-off  u_reorder.entry[4][1]$_DFFE_PP_/SI                 +14.7        +14.7
========  =================================================  ===========  =============

icd_top setup at SS: worst +50.1 ps in the layout, +50.0 ps at sign-off, difference +0.1 ps

========  ==================================================  ===========  =============
Worst by  Endpoint                                            Layout (ps)  Sign-off (ps)
========  ==================================================  ===========  =============
layout    u_input.cell_codes[7]$_DFFE_PP_/D                   +50.1        +50.0
layout    u_distribute.lt_addr[92]$_DFFE_PP_/D                +50.3        +50.9
layout    u_distribute.lt_we[15]$_DFF_P_/D                    +50.3        +50.9
layout    u_distribute.lt_we[13]$_DFF_P_/D                    +50.3        +50.9
layout    u_distribute.lt_we[14]$_DFF_P_/D                    +50.3        +50.9
sign-off  u_input.cell_codes[7]$_DFFE_PP_/D                   +50.1        +50.0
sign-off  multipliers[8].u_multiplier.carry_q[2]$_DFFE_PP_/D  +50.4        +50.5
sign-off  u_distribute.lt_addr[92]$_DFFE_PP_/D                +50.3        +50.9
sign-off  multipliers[9].u_multiplier.sum_q[1]$_DFFE_PP_/D    +50.8        +50.9
sign-off  u_distribute.lt_we[13]$_DFF_P_/D                    +50.3        +50.9
========  ==================================================  ===========  =============

icd_top hold at FF: worst +12.5 ps in the layout, +12.5 ps at sign-off, difference -0.0 ps

========  ===================================================  ===========  =============
Worst by  Endpoint                                             Layout (ps)  Sign-off (ps)
========  ===================================================  ===========  =============
layout    multipliers[14].u_multiplier.read_q[0]$_DFFE_PP_/SI  +12.5        +12.5
layout    u_collect.side_data[646]$_DFFE_PP_/SI                +12.6        +12.5
layout    u_distribute.lt_addr[82]$_DFFE_PP_/SI                +12.9        +12.9
layout    u_collect.side_data[280]$_DFFE_PP_/SI                +12.9        +12.9
layout    u_collect.side_data[884]$_DFFE_PP_/SI                +13.1        +13.0
sign-off  multipliers[14].u_multiplier.read_q[0]$_DFFE_PP_/SI  +12.5        +12.5
sign-off  u_collect.side_data[646]$_DFFE_PP_/SI                +12.6        +12.5
sign-off  u_cfg_port.access_data[8]$_DFFE_PP_/SI               +13.8        +12.6
sign-off  u_distribute.lt_addr[82]$_DFFE_PP_/SI                +12.9        +12.9
sign-off  u_collect.side_data[280]$_DFFE_PP_/SI                +12.9        +12.9
========  ===================================================  ===========  =============

Margins
-------

Setup repair on estimated wires aims 35 ps past zero at both levels, and hold
repair keeps that much setup (V3: without it, hold buffers on the top's
``llr_ready`` input had left +11.5 ps of setup). Hold repair keeps 16 ps at the
tile and 14 ps at the top. Two allowances apply in the top's repair only: paths
into a tile take 14 ps of hold uncertainty instead of 8, because the tile's view
reads hold 2 to 3 ps better than its netlist does flat, and the core scan inputs
take 8 ps more, because in V4 they lost 6 ps between the route stage and the
final extraction and 6 ps more to sign-off's own choice of reference register
at FF (``scan_in[127]`` into ``u_tile_2_0``: +6.9 ps at sign-off). Hold repair may
use the kit's RVT delay cells (``HB1xp67`` to ``HB4xp67``), which the
platform's weak-cell patterns bar elsewhere: the top's hold cells fell from
4,630 buffers in V3 to 2,860 cells in V4.

After routing, a new stage extracts the layout, brings any path under 50 ps of
setup at SS there with LVT cells (none needed it in V5), and then returns each
LVT cell to RVT where every path through it keeps 50 ps and hold keeps its
floor. Both moves keep the cell's footprint, so the routing stands.

Clock balance across the levels
-------------------------------

The 182.9 ps of release 1.0 was not the clock skew. The flat check took the
earliest early-derated arrival (a tile register) against the latest
late-derated one (a top register), so the figure held the constraints' +-5 %
derates as well, about 10 % of a 700 ps insertion delay. Read at one reading,
release 1.0's registers spanned 697 to 782 ps (late, SS): 85 ps, with the tiles
697 to 745 ps and the top 709 to 782 ps. The check now judges the spread of the
late arrivals at SS (at most 100 ps) and reports the derate window beside it.

The top's tree counts each tile clock pin's insertion delay from the tile's
view, whose ``max_clock_tree_path`` is the tile's latest register, and lines
that up with the top's registers. In release 1.0 it did so under the aim's
factors, which read the clock wires differently from sign-off. With the aim
off (V1) the tiles' registers sat within the top's: the spread was 51 ps
(tiles 36 ps, top 45 ps). V2 gave the tree a copy of the tile's view whose
clock-tree paths were the tile's mean register latency (208.5 ps at SS instead
of 226.7 ps at zero slew). The tree then clocked the tiles some 38 ps later
(the flat port budgets moved from +6.3 to -31.8 ps against the top alone), so
the copy was dropped.

The flat check's port budgets had a cause of their own. Read afresh in a flat
session, each mode's constraints take the budgets' mean clock arrival over all
65,075 registers, the tiles' 61,360 among them, where the top alone (as sign-off
times it) leaves the tiles out. The flat budgets so moved with any offset between
the levels' means (V5: flat setup +15.8 ps at SS against +50.0 ps alone). The
check now reads the top's written constraints, whose budgets name the reference
register that the top uses at SS, and sign-off's own extraction of both levels,
so that it differs from the top's sign-off only by the tiles' netlists in place
of their views.

The flat check (checks/flat_timing.tcl, ``make check-flat``) on run S8 reads
both levels' netlists with sign-off's parasitics of each, the tile's once for
each of the sixteen instances, under the top's written constraints of each
mode. Its report, build/checks/flat_func.rpt and flat_shift.rpt:

==========================  ====================  ====================  ====================
Figure                      ``func``              ``shift``             Release 1.0 (``func``)
==========================  ====================  ====================  ====================
Setup at SS, flat           +49.9 ps              +170.5 ps             +11.9 ps
  register to register      +49.9 ps              +170.5 ps             not split
  port paths                +59.9 ps              +978.3 ps             not split
Setup at SS, top alone      +50.0 ps              +171.0 ps             +55.8 ps
Hold at FF, flat            +12.5 ps              +12.5 ps              +10.9 ps
  register to register      +12.5 ps              +12.5 ps              not split
  port paths                +12.7 ps              +12.7 ps              not split
clk_core late arrivals, SS  650.8 to 717.6 ps     same                  697 to 782 ps
clk_core skew, SS           66.8 ps               same                  85 ps (182.9 as then
                                                                        reported)
  inside the tiles          47.7 ps               same                  48 ps
  inside the top            59.7 ps               same                  73 ps
Tiles' mean against top's   -7.6 ps               same                  --
clk_cfg skew, SS            6.8 ps                same                  28.0 ps (as then
                                                                        reported)
==========================  ====================  ====================  ====================

The check fails above 100 ps of skew, above 15 ps between flat and top-alone
setup at SS, and below +10 ps of hold at FF; it passes in both modes. The
window columns of each corner are in the clock table of the release history (runs/releases.rst) and in
doc/integration.rst. The skew inside the tiles (47.7 ps) is the floor that
the tile's own tree and its clock gates set; the top's own registers span
59.7 ps, and the two levels' means lie 7.6 ps apart, so most of the skew is
the top's own tree and not the alignment between the levels.

Leakage recovery
----------------

The swap stage of each level (flow/swap.tcl, flow/top/swap.tcl, both through
flow/vt_swap.tcl) reads the routed database, extracts it as sign-off does and
times it at SS and FF. It first brings any path under 50 ps of setup at SS up
with LVT twins (``repair_timing -setup -sequence vt_swap``); in S8 no path at
either level needed it. It then tries each LVT cell off the clock network, the
most slack first, on its RVT twin, and keeps the twin only where every pin of
the cell keeps 50 ps of setup at SS and the level's hold floor at FF (16 ps at the
tile, 12 ps at the top, reports/swap_cells.rpt). The twins
share footprint and pins, so the routing stands and the final stage only
extracts and times again.

=========  ================  ==============  =======================  ==================
Level      LVT before swap   Returned to     Setup at SS / hold at    Leakage at TT
                             RVT             FF after (sign-off)      (uW, release 1.0)
=========  ================  ==============  =======================  ==================
icd_tile   1,904             1,206           +49.8 / +13.3 ps         4.106 (5.041)
icd_top    3,049             2,897           +50.0 / +12.5 ps         3.911 (9.577)
block      --                --              +49.9 / +12.5 ps flat    69.607 (90.443)
=========  ================  ==============  =======================  ==================

The counts come from each level's ``reports/swap_cells.rpt``, the slacks from
the sign-off runs of S8 and the flat check, and the leakage from ``make
check-leakage`` (limit 80 uW for the block), which passes. doc/vt_leakage.rst
splits the figures by Vt class. Most of the saving is the top's: with the
layout timed as sign-off times it, its repair used far fewer LVT cells in the
first place (5,745 at release 1.0), and the swap returned most of the rest.

Before and after
----------------

Sign-off figures of release 1.0 (run S6) beside those of S8. Power is the
sign-off power check's at TT on the bench's workload; the top's includes the
sixteen tiles.

==============================  ===============  ===============  ===============  ===============
Figure                          Tile, 1.0        Tile, 1.1        Top, 1.0         Top, 1.1
==============================  ===============  ===============  ===============  ===============
Setup at SS (ps)                +58.5            +49.8            +55.8            +50.0
Hold at FF (ps)                 +10.7            +13.3            +11.8            +12.5
Own placed cells                30,779           30,572           29,630           23,689
Synthesized cells               27,996           27,996           14,772           14,609
Cell area (um2)                 4,685.9          4,664.5          3,988.0          3,527.9
Power at TT (mW)                9.909            9.746            170.45           166.54
Wire length (um)                155,639          157,128          405,613          383,106
RVT share                       92.25 %          97.72 %          80.61 %          99.36 %
Leakage at TT (uW)              5.041            4.106            9.577 own        3.911 own
==============================  ===============  ===============  ===============  ===============

The block places 512,841 cells with its sixteen tiles (522,094 at release
1.0) and leaks 69.6 uW at TT (90.4 uW). Setup at SS now ends near 50 ps at
both levels by design: the swap spends the slack above its 50 ps floor on
leakage. In the layouts' own timing it took the tile's extracted setup from
+68.6 to +49.9 ps and the top's from +65.8 to +50.1 ps (reports/route_extracted.rpt
and reports/swap.rpt of each level in S8). The tile gains 2.6 ps of hold from its
own hold margin. The top's synthesis differs
from release 1.0's only through the tile's new Liberty views, which it reads.

CI
--

``.ci/run`` ran in a fresh clone of commit ``d8cc5ad`` with an empty HOME
(``env -i PATH="$PATH" HOME=$(mktemp -d) bash .ci/run``) and passed in 789 s
(13.2 minutes), against the aim of 20 and release 1.0's 21.4 minutes. The
build S8 ran beside it on eight threads, and the load average stood at about
15 on 15 cores. At the release commit ``89c688a`` it passed the same way in
897 s (15.0 minutes), beside the release build S9. ``make ci`` now runs as two make jobs: the top's function run
(four cores), whose mutant check takes most of the time, and the other checks
in turn beside it (three cores each). The locked bench was not touched.

Command summaries
-----------------

The last lines of S8r's runs, each with its log folder (``--out``), and the
figures that it wrote to runs/signoff.csv:

.. code-block:: text

   signoff 1.6d: icd_tile (block, asap7); logs in build/record/icd_tile
   figures: synth_cells=27996 die_area_um2=7943.6 core_area_um2=7563.3 cell_area_um2=4664.5
     wire_length_um=1.5713e+05 power_mw=9.7463 period_ns=1.111 setup_slack_ns=0.049811
     hold_slack_ns=0.013316 timed_endpoints=16924 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS icd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   signoff 1.6d: icd_top (block, asap7); logs in build/record/icd_top
   figures: bench_wordline_cycles=8196 bench_latency_cycles=60 bench_window_steps=12 synth_cells=14609
     die_area_um2=1.732e+05 core_area_um2=1.714e+05 cell_area_um2=3527.9 wire_length_um=3.8311e+05
     power_mw=166.54 period_ns=1.111 setup_slack_ns=0.050047 hold_slack_ns=0.012499
     timed_endpoints=19722 exceptions=14 excepted_endpoints=4632 max_delays_ns=1.111 latency_margin=0
   SIGNOFF PASS icd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures lines are wrapped here. ``record`` is not applicable in a
recording run, which writes the figures instead of comparing them.

The last lines of R2, the release runs on S9's build at ``89c688a`` (S9's own
sign-off runs, in build/signoff/NAME, end in the same figures with ``record``
passed):

.. code-block:: text

   signoff 1.6d: icd_tile (block, asap7); logs in build/release/icd_tile
   figures: synth_cells=27996 die_area_um2=7943.6 core_area_um2=7563.3 cell_area_um2=4664.5
     wire_length_um=1.5713e+05 power_mw=9.7463 period_ns=1.111 setup_slack_ns=0.049811
     hold_slack_ns=0.013316 timed_endpoints=16924 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS icd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff 1.6d: icd_top (block, asap7); logs in build/release/icd_top
   figures: bench_wordline_cycles=8196 bench_latency_cycles=60 bench_window_steps=12 synth_cells=14609
     die_area_um2=1.732e+05 core_area_um2=1.714e+05 cell_area_um2=3527.9 wire_length_um=3.8311e+05
     power_mw=166.54 period_ns=1.111 setup_slack_ns=0.050047 hold_slack_ns=0.012499
     timed_endpoints=19722 exceptions=14 excepted_endpoints=4632 max_delays_ns=1.111 latency_margin=0
   SIGNOFF PASS icd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hand-off manifest that ``make release`` wrote at the end (build/handoff)
names commit ``89c688a`` and gives PASS for the sign-off and release runs of
both levels.


The new checks seen to fail
---------------------------

Each new comparison was run once on S8's build with a limit tighter than the
figure that it judges, into a folder of its own (``CHECKS_OUT=build/checks-tight``):

* ``make check-flat FLAT_MODES=func FLAT_SKEW_LIMIT_PS=50 FLAT_AGREEMENT_PS=0.05
  FLAT_HOLD_FLOOR_PS=20`` failed on the clk_core skew (66.8 ps, limit 50), the
  setup agreement at SS (-0.1 ps) and the hold floor at FF (12.5 ps, floor 20),
  and exited non-zero. The report prints the 0.05 ps agreement as "at most 0".
* ``make check-handoff-sdc FLAT_MODES=func HANDOFF_AGREEMENT_PS=0.05`` failed on
  the setup difference of +0.1 ps.
* flow/correlation.py at ``--agreement 0.05`` on the top failed on the setup
  difference of +0.1 ps.

The leakage limit and the file and report checks of each are seen to fail in
the unit tests (tests/test_own_checks.py). In V5, before the flat check read
the written constraints, it read flat setup +15.8 ps at SS against +50.0 ps
for the top alone, 34 ps apart, on a real layout.

Mutant and DRC draws
--------------------

The RTL and the benches are those of release 1.0, so the mutant draws were
repeated to confirm them, and the DRC window draws because the layouts are
new. Each ran on S9's build at ``89c688a`` into a folder of its own
(``signoff run signoff/NAME.toml --only mutants --seed 2 --out
build/draws/LEVEL-mut-s2``, and ``--only drc --seed N --out
build/draws/LEVEL-drc-sN``). The default draws are those of S9's sign-off
runs.

========  =======  ============  ================  ==================
Level     Draw     All (bar 26)  Control (bar 14)  Survivors
========  =======  ============  ================  ==================
icd_tile  default  30 of 30      20 of 20          none
icd_tile  seed 2   30 of 30      20 of 20          none
icd_top   default  27 of 30      18 of 20          2, 4, 11, 100, 107
icd_top   seed 2   28 of 30      20 of 20          17, 19
========  =======  ============  ================  ==================

The survivors are those of release 1.0, worked out in runs/06-mutants.rst.

No DRC draw has a judged marker. The stock markers by rule, counted from each
run's drc/violations.txt (their sums equal each report's drc_stock_markers):

=======================  =========  =========  =========  =========  =========  =========
Rule                     Tile S9    Tile s2    Tile s3    Top S9     Top s2     Top s3
=======================  =========  =========  =========  =========  =========  =========
V7.M8.AUX.2              --         --         --         90,544     90,558     91,452
V4.M5.AUX.2              4,868      4,978      4,870      47,002     46,798     47,038
V5.M6.AUX.2              3,240      2,886      3,239      35,667     35,658     36,251
V6.M7.AUX.2              --         --         --         31,968     32,813     32,174
V2.M3.AUX.2              2,434      2,489      2,435      23,501     23,399     23,519
M1.S.2                   2,068      1,715      1,842      13,678     13,142     14,392
LIG.S.4-5                1,991      1,670      1,733      12,466     12,055     13,167
M4.S.5                   667        626        677        5,562      5,440      5,951
V0.S.1                   413        316        334        2,300      2,193      2,402
M5.S.5                   128        93         122        1,910      1,974      1,970
M4.S.3                   17         11         10         94         94         106
M4.S.4                   5          1          6          18         7          15
GATE.S.1                 --         --         --         22         --         --
LIG.LISD.S.7             --         --         --         --         4          --
Judged markers           0          0          0          0          0          0
=======================  =========  =========  =========  =========  =========  =========

The rules are those of release 1.0's draws (runs/07-drc-windows.rst), at about
the same counts, apart from a few with a handful of markers each:
GATE.ACTIVE.S.4 and M6.S.3 no longer appear, and LIG.LISD.S.7 appears with four
markers in the top's seed 2 draw. The check counts LIG.LISD.S.7 among the rules
that stock blocks break too, so the judged count stays 0. The top's two draws
took about 90 minutes each at two cores.

What was not run
----------------

* The Vt recovery returns cells to RVT only. No SLVT cell is used, and none was
  tried on the paths that keep LVT.
* The tree builder's own handling of the tiles' insertion delay was judged by
  its results (V1, V2), not traced inside the tool.
* V3 and V4 were judged at sign-off without the placement check, so their own
  cell counts are estimates or partial.
