R1: release 1.0
===============

Release 1.0 is commit 1836116. In a fresh clone at that commit, with
``build/`` empty, ``make signoff THREADS=8`` built and signed off both levels
and ran every own check and the hand-off folder (run S6, 40 minutes). ``make
release`` then ran ``signoff run --release`` at both levels on that build
(run R1, 24 minutes) and wrote the hand-off folder again, whose manifest
names the release verdicts. The layouts are those of S5: the final DEF of
each level has the same hash.

The release bars add nothing that this design leaves open: signoff/pending has
no rows, no check fails, and the benches have no extra bench that a release
would leave out.

A trial of the release bars ran first on S5's build at commit 0b04d2f (run R0:
tile PASS, top PASS).

Command summaries
-----------------

Each summary's log folder is shown relative to the project.

The tile::

    signoff 1.6d: icd_tile (block, asap7); logs in build/release/icd_tile
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  bench        13 of 13 items passed, 15 s
    PASS  placement    4 of 4 items passed, 16 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 27 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  crossings    2 of 2 items passed, 59 s
    PASS  equiv        5 of 5 items passed, 71 s
    PASS  parasitics   3 of 3 items passed, 74 s
    PASS  electrical   13 of 13 items passed, 74 s
    PASS  slack        30 of 30 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 77 s
    PASS  corners      11 of 11 items passed, 77 s
    PASS  routing      6 of 6 items passed, 124 s
    PASS  lvs          7 of 7 items passed, 131 s
    PASS  constrained  19 of 19 items passed, 150 s
    PASS  exceptions   3 of 3 items passed, 151 s
    PASS  clocks       10 of 10 items passed, 151 s
    PASS  sdc          20 of 20 items passed, 151 s
    PASS  rtl          5 of 5 items passed, 154 s
    PASS  gatesim      20 of 20 items passed, 195 s
    PASS  power        3 of 3 items passed, 236 s
    PASS  drc          3 of 3 items passed, 254 s
    PASS  ir           2 of 2 items passed, 266 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS icd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top::

    signoff 1.6d: icd_top (block, asap7); logs in build/release/icd_top
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  placement    4 of 4 items passed, 29 s
    PASS  crossings    5 of 5 items passed, 55 s
    PASS  bench        16 of 16 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  rtl          6 of 6 items passed, 67 s
    PASS  parasitics   3 of 3 items passed, 79 s
    PASS  electrical   13 of 13 items passed, 80 s
    PASS  slack        36 of 36 items passed, 81 s
    PASS  corners      11 of 11 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  macros       7 of 7 items passed, 123 s
    PASS  gatesim      24 of 24 items passed, 238 s
    PASS  power        4 of 4 items passed, 259 s
    PASS  routing      6 of 6 items passed, 272 s
    PASS  clocks       16 of 16 items passed, 302 s
    PASS  constrained  19 of 19 items passed, 302 s
    PASS  exceptions   3 of 3 items passed, 303 s
    PASS  sdc          23 of 23 items passed, 307 s
    PASS  lvs          7 of 7 items passed, 406 s
    PASS  ir           2 of 2 items passed, 440 s
    PASS  mutants      2 of 2 items passed, 893 s
    PASS  drc          3 of 3 items passed, 1161 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS icd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off manifest
-----------------

::

    Chiffchaff-ICD hand-off views
    =============================
    
    Commit: 18361169ccabac6d45fdb126d509d67d9abd5c0c
    icd_top sign-off: PASS (sign-off run, signoff 1.6d)
    icd_tile sign-off: PASS (sign-off run, signoff 1.6d)
    icd_top release: PASS (release run, signoff 1.6d)
    icd_tile release: PASS (release run, signoff 1.6d)
    
    Clock-tree paths moved from the timing model's own to the closure report's figures:
    
    - SS: clk_core min -27.3 ps, clk_core max +45.6 ps, clk_cfg min +2.4 ps, clk_cfg max +15.6 ps
    - TT: clk_core min -19.2 ps, clk_core max +32.6 ps, clk_cfg min +1.7 ps, clk_cfg max +10.6 ps
    - FF: clk_core min -14.6 ps, clk_core max +25.0 ps, clk_cfg min +1.4 ps, clk_cfg max +7.7 ps
    
    =================  =============================================================================  ============
    File               Contents                                                                       SHA-256
    =================  =============================================================================  ============
    icd_top.gds        layout of the top with the sixteen tiles merged                                d7df5e69ea55
    icd_top.lef        abstract: pins open at their edges, M1 to M7 closed, supply pins on M8 and M9  5e5999bfd99b
    icd_top.v          routed netlist of the top, tiles as icd_tile instances                         428fc959ad98
    icd_tile.v         routed netlist of the tile                                                     328baa7fcb64
    icd_top.spef       parasitics of the top (the kit's one RC corner, used at SS, TT and FF)         b47e520b0838
    icd_tile.spef      parasitics of the tile, to be read once per instance                           16aaaade4c0e
    icd_top_func.sdc   functional mode constraints, stand-alone                                       17ff9ee620ef
    icd_top_shift.sdc  scan shift mode constraints, stand-alone                                       765794986e57
    icd_top_ss.lib     timing view at SS, clock-tree paths set to the closure's insertion delays      162caa1fd4d2
    icd_top_tt.lib     timing view at TT, clock-tree paths set to the closure's insertion delays      03b79d5721f6
    icd_top_ff.lib     timing view at FF, clock-tree paths set to the closure's insertion delays      d20d91cbb6c1
    =================  =============================================================================  ============
