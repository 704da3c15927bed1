S10: speed grade 1000
=====================

Speed grade 1000 runs clk_core at 1.0 GHz at SS with the released RTL, benches,
outlines and pins (section "Speed grade 1000" of the specification). It is built by
``make signoff GRADE=1000`` into levels and build folders of its own, and the
900 MHz grade keeps building as released. Eleven trial builds (G1 to G11) took both
levels from synthesis to sign-off's timing, each changing what the one before it
showed to be the cause of a miss. G11 signed off both levels and passed every own
check, and its figures are those of this record. At commit ``35b5c58``, ``make signoff
GRADE=1000`` from a clean checkout (run S10) rebuilt G11's final DEF at each level,
signed off both levels with the record and passed every own check, in 39.8
minutes, and ``make release GRADE=1000`` on S10's build (run R3) passed the release
bars at both levels. ``make signoff`` at the same commit (run S11) rebuilt release
1.1's final DEF at both levels. Release 1.2 is commit ``35b5c58``.

Trials
------

G1, G8, G9 and G10 ran in the main build at eight threads, the others in scratch
clones at four threads, whose commits were not kept. Setup and hold are the final
stage's own figures (setup at SS, hold at FF), with sign-off's in brackets where a
sign-off run judged that build.

=====  =================================================  ===============  ===============  ==========
Run    Change, and the cause that called for it           Tile setup /     Top setup /      Top own
                                                          hold (ps)        hold (ps)        cells
=====  =================================================  ===============  ===============  ==========
G1     first build: 1.0 ns, SLVT held back, setup         +33.8 / +14.1    +0.7 / +3.0      22,833
       repair at 35 ps from placement, hold-checked       (+33.9 / +14.1)  (+25.8 / +2.9)
       faster-Vt step
G2     pins where release 1.1 has them (the pin placer    +34.3 / +13.9    +20.7 / -4.3     --
       had moved 51 tile pins); the tree builder's
       useful skew (50 ps) and hold margin 20 ps at
       the top
G3     no clock gates on the LLR port register            --               -31.6 / +17.3    --
       (synthesis), hold margin 20 ps
G4     two buffers in front of the port register's        --               +35.0 / +17.3    --
       clock gates, hold margin 20 ps
G5     G4 and two buffers in front of the level-table     --               +20.7 / +8.0     24,744
       registers
G6     the tree builder's skew bound 60 ps, no delays     --               -21.4 / +15.0    --
G7     hold margin 14 ps, 6 ps more hold uncertainty at   --               +20.1 / +16.4    --
       the top's registers (one and two buffers on the                     +21.4 / +16.1
       port register's gates)
G8     port budgets counted from each corner's own        +33.6 / +13.7    +34.7 / +15.4    24,619
       register                                           (PASS)           (clocks FAIL)
G9     tile leaves of 60 registers in 80 um, top leaves   +33.9 / +14.4    +35.0 / +15.2    25,330
       of 24 in 60 um, power recovery, one located        (+34.0 / +14.4)  (+35.0 / +15.2)
       buffer on the port register's gates
G10    no delay on the level-table registers              +33.9 / +14.4    +33.6 / +15.8    25,264
                                                          (G9's layout)    (clocks FAIL)
G11    registers behind a clock gate take only their      +33.9 / +14.4    +34.6 / +13.0    25,394
       gate's delay                                       (G9's layout)    (+34.5 / +13.0)
=====  =================================================  ===============  ===============  ==========

G2's tile figures are those of its four-thread build with the released pins, and its
top row is the useful-skew trial on that tile. G5's cell count and the other rows'
come from the Vt-mix check on the final DEF. The stage rows of G1, G8, G9 and G10 are
in runs/README.rst.

The tile
--------

The tile closed in the first trial. Its extracted layout read +70.1 ps before the
recovery stage, which returned 10,150 of 12,887 LVT cells to RVT and left +33.8 ps.
The worst paths are still the add-compare-select loops, now 66 ps shorter through
LVT cells, with the flops and clock buffers RVT. No SLVT cell was needed: the
threshold swaps to SLVT that setup repair may make once LVT is exhausted never ran,
since LVT reached the margin.

The pin placer follows the netlist, and the grade's first tile had 51 data pins in
other places than release 1.1's. From G2 on, each level places its pins from the
record of release 1.1's final DEF. ``make check-lef`` then found every pin of both
abstracts equal to release 1.1's (outline, names, directions, layers, shapes and
edge order).

The top
-------

**llr_ready into the LLR port register.** In G1 the only paths under the margin
ran from llr_ready to the ten clock gates of the LLR port register. The port's
550 ps budget does not shrink with the period, the enable crosses the east strip,
and the gates are clocked about 150 ps before the reference register (60 ps of it
the two derates) with 64 ps of setup:

::

    550.0 1231.3 ^ input external delay
     21.1 1257.9 ^ input33/Y (BUFx6f_ASAP7_75t_SL)
     43.7 1301.7 ^ u_collect._2209_/Y (OA21x2_ASAP7_75t_SL)
    ...  five BUFx12f_ASAP7_75t_SL along the east strip
          1442.1 ^ u_collect.clockgate$_196/ENA (ICGx4_ASAP7_75t_R)
    528.8 1528.8   clock network delay (propagated)
    -63.9 1434.9   library setup time
            -7.2   slack (VIOLATED)                       (G1, route stage)

Without the gates (G3) the enable reached all 240 flops and the flops sit about
100 ps before the reference, so the path grew worse (-31.6 ps). Two RVT buffers in
front of the gates (G4, G5) closed it, but sign-off then found twelve of the
register's flops 119 ps after the mean clock arrival, over its 50 ps for port
registers (G8's clocks check). One buffer, placed at the gates (G9), closes the
path at +35 ps, but in G10 six of the register's flops still sat 62 ps after the
mean clock arrival. The tree builder had put a buffer behind their gate, and the
delay step took them for ungated registers and gave them a chain of their own on
top of their gate's. From G11 on a register takes a chain only where no gate lies
between it and the clock root, and every port register is within 50 ps.

**The level-table broadcast.** The table-write enable leaves the south strip and
climbs the west strip to the 224 level-table registers beside the tile rows.
G4's route stage read it at -4.5 ps, from a launch at 644.6 ps to a capture at
536.5 ps, all SLVT after the first gates:

::

     79.3  724.0 v u_input.count[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)
     ...   six gates and thirteen BUFx12f_ASAP7_75t_SL
     28.9 1499.3 ^ u_distribute._0399_/Y (AO21x2_ASAP7_75t_SL)
    536.5 1536.5   clock network delay (propagated)
           -4.5   slack (VIOLATED)                        (G4, route stage)

Two buffers in front of the level-table registers (G5 to G9) closed it by 40 ps,
but they put those registers up to 180 ps after the top's earliest, and G9's flat
check read clk_core's skew across the hierarchy at 190.6 ps, over the limit of
100 ps. Without them (G10) the paths end at +35.3 ps, with the port budgets
counted as sign-off counts them, the hold margins of G7 and the faster-Vt step
after routing. No multicycle or false path was set on them.

**Port budgets and the reference register.** G7's two builds missed by 13 to 20 ps
on llr_valid, one port that had read +39 ps before. Every port budget counts from
the register nearest the mean clock arrival. With the slow and the fast corner in
one session the constraints choose one register for both, and the layout stages
read the constraints before the wires had parasitics. Sign-off reads them after
extraction, one corner a session. On G1's final layout:

=================================================  ============  ============
Reading of G1's final layout at SS                 llr_ready to  llr_valid
                                                   the gates     output
=================================================  ============  ============
Constraints read before the parasitics (the flow)  +0.8 ps       +39.1 ps
Constraints read after the parasitics, SS and FF   +24.0 ps      -14.7 ps
Sign-off (SS alone)                                +25.8 ps      +47.2 ps
=================================================  ============  ============

Read after the parasitics with both corners loaded, the constraints took
u_distribute.lt_we[12] as the reference, about 30 ps before the slow corner's
mean, where sign-off took u_input.entry_codes[3]. From G8 on the grade's
stages read the constraints again once the wires have parasitics and count each
maximum from the slow corner's register and each minimum from the fast corner's.

**Hold after detailed routing.** G1's route stage repaired hold to +14 ps on the
global router's estimates and read +4.1 ps after detailed routing. The paths were
scan paths between registers of the west strip whose clocks differ by 50 to 90 ps
at FF, made up with delay cells. A general hold margin of 20 ps (G2 to G5) also
padded the LLR outputs, whose setup then fell to +20.7 ps. From G7 on, repair asks
6 ps more hold of paths into the top's own registers only.

**Energy of a wordline.** G8's tile took 11.48 mW, 1.93 mW of it in the clock tree
(1.42 mW at 900 MHz), and the block 195 mW, over the 189.4 mW that 1.552 uJ for
8,196 cycles of 1 ns allow. The setup repair at placement placed the tile's
registers so that the tree builder took 165 buffers with leaves of 40 registers.
In four-thread trials of the tile alone:

===========================================  ==============  ===========
Tile trial (power at TT on the workload)     Clock buffers   Power (mW)
===========================================  ==============  ===========
G8 (leaves of 40 registers in 60 um)         165             11.482
no setup repair at placement                 109             11.221
leaves of 60 in 80 um                        107             11.134
leaves of 80 in 100 um                       100             11.088
leaves of 60 in 80 um, power recovery        107             11.088
===========================================  ==============  ===========

Leaves of 80 gave a clock slew of 72.8 ps at SS. G9 took leaves of 60 registers in
80 um and the power recovery in the tile, and leaves of 24 in 60 um at the top,
whose own power fell from 11.75 to 11.37 mW.

Placement and global routing
----------------------------

The grade's placement stage repairs setup, so its report is taken after the
repair. G11's top reads -2,931.6 ps after global placement and +103.4 ps after
the placement stage, on ideal clocks.

In G11 the last global route ahead of detailed routing leaves 13 gcell edges over their
adjusted capacity by 14 tracks in all (GRT-9010 in route.log, where the router
notes that every one still has free tracks). Release 1.1's top (S9) left 14 edges
and 15 tracks. All lie
between x = 6.8 and 22.2 um and y = 15.4 and 17.1 um, at the corner where the
register file's 370 wires turn from the south strip into the west strip. The
adjustment of 0.25 keeps a quarter of each layer's tracks out of the global
router's capacity, and detailed routing uses them: route.rpt shows no violation,
and sign-off's routing and drc checks pass.

The reset check
---------------

On G8's netlists the own reset check found sr_ready unknown for 297 of 300
cycles after reset. Tracing the unknown back through the synthesized top showed
CTRL.run and SEG_LEN becoming unknown at the edge where the core domain leaves
reset: the register domain's request flag, which the core domain synchronises,
still held its power-up value, because rst_cfg_n had been held for only the two
clk_cfg cycles that the interface asked, and the core domain took the unknown
flag as a register write. At 1.0 GHz the core domain leaves reset 1.1 ns sooner
than at 900 MHz, where the same stimulus passed. Holding rst_core_n for three
clk_core cycles already made every watched output known from the third cycle.
The interface and the integration notes now ask that rst_core_n stay low until
rst_cfg_n has been sampled low at two clk_cfg edges, and the check holds
rst_core_n for eight clk_core cycles. The hazard is the released grade's too.

Worst paths
-----------

Sign-off's five worst endpoints of G11 at each level, which the correlation
tables below repeat. Every setup endpoint lies at the recovery stage's floor of
35 ps, less the 1 ps that the stage's per-cell test leaves: the recovery returns
cells to RVT until their paths reach it, so the floor, not a structure, sets
them. The coefficient paths run from the register file in the south strip to
the multipliers beside each tile row. The hold endpoints are scan inputs, the
shortest paths, where hold repair on estimated wires aimed at 16 ps in the tile
and 20 ps at the top's registers, and routing took a few ps of it.

=========  ======  ==================================================  ========  ==========================================
Level      Check   Endpoint                                            Slack     Path
=========  ======  ==================================================  ========  ==========================================
tile       setup   branch_units[1].u_branch.branch[48]/D               +34.0     sample buffer to branch metric
tile       setup   branch_units[0].u_branch.branch[274]/D              +34.1     sample buffer to branch metric
tile       setup   u_forward.state[42]/D                               +34.1     branch metric into the forward loop
tile       setup   branch_units[1].u_branch.branch[165]/D              +34.3     sample buffer to branch metric
tile       setup   branch_units[0].u_branch.branch[275]/D              +34.5     sample buffer to branch metric
tile       hold    branch_units[0].u_branch.branch[356]/SI             +14.4     scan chain
tile       hold    u_levels.level[112]/SI                              +14.7     scan chain
tile       hold    u_levels.level[324]/SI                              +15.0     scan chain
tile       hold    u_combiner.pair_minimum_q[23]/SI                    +15.1     scan chain
tile       hold    u_window.entry[0][45]/SI                            +15.2     scan chain
top        setup   multipliers[9].u_multiplier.sum_q[2]/D              +34.5     coefficient into the coupling multiplier
top        setup   multipliers[15].u_multiplier.sum_q[2]/D             +34.8     coefficient into the coupling multiplier
top        setup   multipliers[12].u_multiplier.sum_q[3]/D             +35.2     coefficient into the coupling multiplier
top        setup   u_distribute.lt_data[123]/D                         +35.6     table-write enable up the west strip
top        setup   multipliers[15].u_multiplier.sum_q[0]/D             +35.6     coefficient into the coupling multiplier
top        hold    u_advance.pipe_count[3]/SI                          +13.0     scan chain in the south strip
top        hold    u_input.entry_codes[35]/SI                          +15.6     scan chain in the west strip
top        hold    multipliers[7].u_multiplier.sum_q[6]/SI             +16.0     scan chain in the west strip
top        hold    u_collect.side_data[39]/SI                          +18.3     scan chain in the east strip
top        hold    u_input.entry_codes[19]/SI                          +18.5     scan chain in the west strip
=========  ======  ==================================================  ========  ==========================================

The register names end in ``$_DFFE_PP_`` in the netlists. The llr_ready paths to
the LLR port register's gates come next at the top, from +35.8 ps.

Layout timing against sign-off
------------------------------

``make check-correlation GRADE=1000`` on G11, five worst endpoints each way:

=====  ======  ===================  ===================  ==============
Level  Check   Layout (ps)          Sign-off (ps)        Largest apart
=====  ======  ===================  ===================  ==============
tile   setup   +33.9                +34.0                0.2 ps
tile   hold    +14.4                +14.4                0.1 ps
top    setup   +34.6                +34.5                0.5 ps
top    hold    +13.0                +13.0                0.1 ps
=====  ======  ===================  ===================  ==============

Hold allowances
---------------

The flat check now also reports hold at FF through each group of tile inputs.
On G11 it reads +35.1 ps through the core inputs and +26.3 ps through the scan
inputs, where the top's own final stage, through the tile's view, reads +34.8 ps
and +26.4 ps at the same pins. The top's reading is within 0.3 ps of the flat
one, so the allowances (14 ps of hold uncertainty into the tiles, 8 ps more at
the core scan inputs) need cover no difference of the two. They were kept. On
release 1.1's layouts (S9) the same reports give +45.8 and +19.2 ps flat against
+45.8 and +23.3 ps for the top alone.

The grade against the 900 MHz grade
-----------------------------------

Release 1.1's figures come from S8 (runs/09-release-1.1.rst), the grade's from
G11. Power is at TT on the workload, and the energy of a wordline is that power
times 8,196 cycles of the grade's period.

=========================================  =================  =================
Figure                                     900 MHz (S8)       Grade 1000 (G11)
=========================================  =================  =================
clk_core period                            1.111 ns           1.000 ns
Tile setup / hold (sign-off)               +49.8 / +13.3 ps   +34.0 / +14.4 ps
Top setup / hold (sign-off)                +50.0 / +12.5 ps   +34.5 / +13.0 ps
Flat setup at SS (top alone)               +49.9 (+50.0) ps   +33.9 (+34.5) ps
Flat hold at FF                            +12.5 ps           +13.0 ps
clk_core skew across the hierarchy, SS     66.8 ps            87.0 ps
Inside the tiles / inside the top          47.7 / 59.7 ps     68.2 / 87.0 ps
Tile placed cells                          30,572             31,869
Top's own placed cells                     23,689             25,394
Block placed cells                         512,841            535,298
Tile cell area                             4,664.5 um2        4,766.9 um2
Top's own cell area                        3,527.9 um2        3,595.6 um2
Tile utilisation (floorplan check)         62.1 %             63.5 %
Tile power                                 9.75 mW            11.09 mW
Block power                                166.5 mW           188.7 mW
Energy per wordline                        1.517 uJ           1.547 uJ
Block leakage at TT                        69.6 uW            108.7 uW
Tile RVT / LVT / SLVT                      97.7 / 2.3 / 0 %   90.0 / 10.0 / 0 %
Top RVT / LVT / SLVT                       99.4 / 0.6 / 0 %   99.0 / 0.5 / 0.5 %
Tile / top wire length                     157,128 / 383,106  164,428 / 383,648
                                           um                 um
IR drop sum, VDD / VSS                     1.00 / 1.15 %      1.19 / 1.30 %
=========================================  =================  =================

Commands
--------

======  ===================================================  ==============================================
Run     Command                                              Logs
======  ===================================================  ==============================================
G11     ``make GRADE=1000 tile-handoff tile-picture          build/icd_tile_g1000/*.log,
        top-handoff top-picture``                            build/icd_top_g1000/*.log
G9      ``signoff run signoff/icd_tile_g1000.toml -r``       build/signoff/icd_tile_g1000
G11     ``signoff run signoff/icd_top_g1000.toml -r``        build/signoff/icd_top_g1000
G11     ``make GRADE=1000 top-sdc own-checks                 build/checks_g1000
        check-handoff-sdc``
D9-10   ``signoff run signoff/icd_tile_g1000.toml --only     build/signoff-runs/g1000-tile-drc-s2, -s3
        drc --seed N -j 2`` (N = 2, 3)
D11-12  ``signoff run signoff/icd_top_g1000.toml --only      build/signoff-runs/g1000-top-drc-s2, -s3
        drc --seed N -j 2`` (N = 2, 3)
======  ===================================================  ==============================================

``-r`` stands for ``--record``. G9's tile is G11's: the grade's later changes
touched only the top.

What was not run
----------------

The mutant check ran only in each sign-off run's own draw. The grade's hold
allowances were not lowered, and no trial moved the level-table or LLR paths by
placement instead of by the clock. The top's last global route leaves 13 edges
over their adjusted capacity (above). S11's first top sign-off run was stopped by
the machine running out of memory, with S10, R3, CI and two DRC draws beside it, and
was run again alone.
