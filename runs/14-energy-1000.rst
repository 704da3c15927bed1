ECO 3 at 1.0 GHz: the energy of a wordline (release 1.4)
========================================================

The 1.0 GHz grade's energy goal is release 1.0's 1.552 uJ for one 16 KB wordline:
sign-off's power at TT on the workload, the sixteen tiles counted at their own runs'
11.0958 mW each (177.533 mW), times the wordline time. ECO 3's drain takes a wordline
from 8,196 to 8,256 cycles, and the metal-only ECO 3 top (trial X5 of
runs/13-eco3.rst) read 188.86 mW, 1.5592 uJ (S25, S29). At 8,256 cycles of 1 ns the
goal allows 187.98 mW, so the top's own 11.33 mW had to fall to 10.45 mW. Cells and
wires of a metal-only change stay where they are, so the goal called for a new layout
or a functional change of the top. This record gives the analysis, the trials and the
level that now ships at that grade, ECO 3 as a new layout of the 1.0 GHz top.

Where the top's own power goes
------------------------------

Sign-off's ``power/instances.tsv`` of S29, by kind of instance (names as the flow gives
them; the tiles and the fill count nothing here):

=====================================  ========  =========
Kind                                   Cells     mW
=====================================  ========  =========
Registers (SDFH)                       3,787     4.279
Clock tree buffers                     381       2.477
Clock gates (ICG)                      602       1.401
Slew and load repair buffers           3,151     1.133
Hold buffers                           4,296     0.377
Timing repair buffers                  1,172     0.180
Clock delay buffers                    13        0.071
Other logic                            12,025    1.408
Total                                                11.326
=====================================  ========  =========

About 8.2 mW of the 11.3 is the clock network: the registers' clock pins, the tree and
the gates. The released synthesis lets each gate drive only what ICGx1 drives without a
tree, so 602 gates stood in front of 3,573 register bits that share 97 enables, four to
seven registers behind each gate. A gate took about 2.3 uW. In sign-off's activity of
the workload 166 gates were open at every edge, 256 about 78 % of the time (while soft
reads stream), 44 about 40 % and 136 never. A gate of six registers open 78 % of the time
saves about 0.22 x 6 x 1.1 uW, 1.5 uW, and costs 2.3 uW.

Resizing alone was weighed first, in OpenSTA with S29's parasitics and activity and no
regard to timing: every register as SDFHx1 saved 0.115 mW, the tree's 126 BUFx12f as
BUFx6f 0.34 mW, every gate as ICGx1 0.26 mW, and every buffer, inverter, register and
gate at its smallest drive 1.34 mW. The last is a bound that takes the clock tree to
sizes that break its slew, so a resizing ECO on the routed top was not run.

Trials
------

Each trial is a new layout of the top from ECO 3's patched RTL on the spare tiles'
views, with the top's own stage scripts and the grade's settings, in a scratch folder at
four threads, without spare groups. The trials were synthesised against the spare
tile's slow view with ECO 1's constraints; the level below is synthesised as ECO 1 to 3
were, against the start tile's slow view with the released constraints. Power is
sign-off's power check on a copy of the level's configuration with the trial's netlist
and DEF (``--only power``), and P2 and P3 also ran ``--only timing``. Setup and hold are
the final stage's own figures (SS, FF), with sign-off's in brackets.

=====  ========================================  ===========  ===============  ========  =========  =========
Trial  Change                                    Gates /      Setup / hold     Own       Power      Energy
                                                 tree bufs /  (ps)             cells     (mW)       (uJ)
                                                 hold cells
=====  ========================================  ===========  ===============  ========  =========  =========
S29    metal-only ECO 3 top (X5), for reference  602 / 381 /  +33.1 / +13.0    25,609    188.859    1.5592
                                                 4,296        (+33.5 / +13.0)
P1     new layout, released synthesis settings,  435 / 418 /  +30.6 / +15.3    24,549    188.585    1.5570
       tree leaves of 24 registers in 60 um      4,261
P2     gates of up to 64 registers               77 / 512 /   +35.0 / +16.1    25,369    188.003    1.5522
       (``-max_bits 64``), leaves as P1          5,319        (+35.3 / +16.1)
P3     P2 with leaves of 40 registers in 80 um   77 / 338 /   +34.8 / +16.8    25,814    187.670    1.5494
                                                 5,763        (+35.3 / +16.9)
P4     P2 with leaves of 32 registers in 70 um,  77 / 472 /   +35.1 / +18.3    25,611    187.743    1.5500
       scan multiplexers, eight threads          5,395        (+35.2 / +18.3)
=====  ========================================  ===========  ===============  ========  =========  =========

P1 and P2 miss the goal, P2 by 0.02 mW; P3 and P4 meet it. P1 to P3 and the three
layouts below ran at four threads; P4 is the committed flow's own base layout at eight
threads, in a scratch build folder, before the spare groups. Three more layouts bound the
choice: gates of up to 128 registers (52 gates) read -114.1 ps after the tree and
-209.9 ps after routing, since the enables of the larger gates reach them too late; P2
with leaves of 60 in 100 um read 187.392 mW but hold +6.7 ps at its final stage, under
the 10 ps goal; and leaves of 32 in 70 um read 187.962 mW with 25,905 own cells, which
with the 191 spare cells would exceed the goal's 26,000. P3 with its spare cells would
have counted 26,005 as well.

By kind (mW, from each run's ``power/instances.tsv``):

==========================  =======  =======  =======  =======  =======  =======
Kind                        S29      P1       P2       P3       S30      P4
==========================  =======  =======  =======  =======  =======  =======
Registers                   4.279    4.240    4.248    4.222    4.223    4.236
Clock tree buffers          2.477    2.761    2.850    2.429    2.575    2.620
Clock gates                 1.401    0.874    0.187    0.186    0.186    0.178
Slew and load repair        1.133    1.164    1.085    1.089    1.130    1.059
Hold buffers                0.377    0.412    0.513    0.561    0.488    0.470
Timing repair               0.180    0.189    0.210    0.227    0.190    0.249
Clock delay buffers         0.071    0.077    0.022    0.028    0.019    0.027
Other logic                 1.408    1.335    1.355    1.394    1.341    1.373
Total                       11.326   11.052   10.470   10.137   10.152   10.210
==========================  =======  =======  =======  =======  =======  =======

The larger gates take 1.2 mW off the gates. The trees behind them give part of it back
in buffers and hold cells, and larger leaves take the tree's part back off again.

The level
---------

``flow/eco3_layout.mk`` makes the 1.0 GHz ECO 3 top (``icd_top_g1000_eco3``) a new
layout: synthesis of the patched RTL with ``SYNTH_GATE_MAX_BITS=64`` (77 gates for 3,569
register bits, of which 992 keep a multiplexer), the top's stages with
``flow/eco3/layout_g1000.tcl`` into ``build/icd_top_g1000_eco3/base``, then the spare
top's insertion, routing and fill with ``flow/eco3/spare_g1000.tcl``. At 900 MHz ECO 3
stays the metal-only patch. The 1.0 GHz metal patch's rules stay in ``flow/eco3.mk``
for the 900 MHz grade and its cone map in ``flow/eco3/hold_g1000.toml``; at 1.0 GHz they
ran up to commit ``cc8ef46``. Every build below kept the final DEF hashes of the earlier
1.0 GHz levels and of every 900 MHz level.

Three builds of the level ran before the one that stands:

- **S30** (leaves of 40 in 80 um, P3's settings at eight threads; final DEF
  ``73bd07085d54``): every check passed but two. The goals check found the energy goal
  met (187.685 mW, 1.5495 uJ) and asked for the pending row to go, and the record check
  found the new layout's cell area, timed endpoints and wire length off S29's record,
  as a new layout must be (the run was made without ``--record``). Its own checks (O7)
  stopped at the scan check: ECO 1's two up flags, the kit's flop with an asynchronous
  clear, have no scan twin, so the top's scan step left them off the chains. ECO 1's
  edit had put a multiplexer in front of each; the scan step now does the same for the
  masters that a level names in ``scan_muxed`` (``flow/scan.tcl``), and no other level
  names any.
- **S31** (the same settings, with the multiplexers): the layout moved, and the clocks
  check failed on the LLR port registers, 57.2 ps after the mean clock arrival at SS
  against 50 ps (60 of 528 port registers over). The run was stopped in its DRC.
  Without the grade's clock delay in front of the LLR port's gates the setup fell to
  +3.7 ps (a trial at eight threads), so the delay stays. With leaves of 32 in 70 um
  (P4) the port registers stay within 50 ps: sign-off's clocks and slack checks pass on
  P4's base layout, at +35.2 / +18.3 ps.
- In the first spare insertions the flop of group g05 found its nearest qualifying leaf
  28.1 um away (the reach is 40 um here), g13's and g10's none within 80 um, g04's clk_cfg
  flop came up to 0.1 ps after the latest clk_cfg register once routed (the spread of
  clk_cfg's registers is under 4 ps), and in P4 the synchroniser that g01 and g02 follow
  sat on two leaves. ``flow/eco3/spare_g1000.tcl`` moves g13's flop to g03, puts g04's
  on clk_core, and gives g01 and g02 the leaf of the synchroniser's output stage. This
  level has no spare flop on clk_cfg.

During S31 a trial make with ``THREADS=4`` on the command line began rebuilding the
1.0 GHz tile's floorplan and global placement in the main build folder, since the thread
count is a stage input. It was stopped within a minute, before any later stage, and
``make GRADE=1000 tile-finish`` at eight threads restored those stages; the tile's
final DEF kept its hash (``c092adfadffa``).

The level (P4's base layout with the spare groups, final DEF ``4f7dbe2e5781``, base
``8bb6dcf34362``) reads +32.0 / +18.3 ps at its final stage.
S32 (``signoff run signoff/icd_top_g1000_eco3.toml --record`` at ``2fe693e``) signed it
off: SIGNOFF PASS with 30 checks passed, setup +32.4 ps at SS, hold +18.3 ps at FF, the
LLR port registers within 46.6 ps of the mean clock arrival, 187.761 mW on the
workload and 1.5502 uJ a wordline of 8,256 cycles, 25,802 own placed cells, 3,493.8 um2,
27 of 30 mutants, 100 % of lines and branches, and the frozen check against the base
with the nine spare flops as the only new clock sinks (1,081 s). The top's own power is
10.228 mW. Its own checks (O9, ``make eco3-own-checks GRADE=1000``) all pass: flat setup
+32.0 ps and hold +14.4 ps, clk_core skew 88.6 ps across the hierarchy, leakage 109.4
uW, IR sums 1.19 % (VDD) and 1.30 % (VSS), 208 chains with every flop on them, the
frozen table equal to the build's, release 1.1's outline and pins, and ECO 3's and
ECO 2's testbenches passing on the new RTL and netlists. The pending row of the energy
goal is gone from signoff/pending.

The tiles and the ECO 1, spare and ECO 2 tops at 1.0 GHz are unchanged. From a clean
checkout at ``6055508``, ``make signoff GRADE=1000`` (S33) rebuilt every level of the grade
with the same final DEFs (ECO 3 ``4f7dbe2e5781``), signed off all seven with the lock
compared, and passed every own check, ECO 3's fault run and the hand-off folders, in
7,277 s. ``make release GRADE=1000`` on that build (R9, in a new clone of ``6055508``)
passed the release bars at all seven levels and wrote the hand-off folders in 6,164 s, so
release 1.4 is declared at 1.0 GHz at ``6055508`` (runs/releases.rst).

R9's release runs, one line each::

    SIGNOFF PASS icd_tile_g1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS icd_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS icd_top_g1000_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS icd_tile_g1000_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS icd_top_g1000_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS icd_top_g1000_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS icd_top_g1000_eco3: 31 passed; not applicable: antenna, rebuilt, faults
