Releases
========

Each release of the macro, newest first, with its commit, the runs that signed it
off, what it closed and left open, and its figures against the targets. Release 1.4
ships at both speed grades: commit ``6b5e982`` at 900 MHz and ``6055508`` at 1.0 GHz.
The run records beside this file give the detail, and runs/README.rst has a row for
every run named here.

Release 1.4: spare cells, ECO 2 and ECO 3
-----------------------------------------

**Release 1.4 at 900 MHz is commit** ``6b5e982``. It puts spare cells into the base
layers of the tile and of the top (``icd_tile_spare``, ``icd_top_spare``) and makes
two changes in metal only on the spare top: ECO 2 (``icd_top_eco2``) stops an
unsampled reset pulse from repeating a register access, and ECO 3 (``icd_top_eco3``)
keeps a wordline's first cell out until the previous wordline has been collected.
The macro that ships is ``icd_top_eco3`` on the spare tiles (``make handoff``). From a
clean checkout at that commit ``make signoff`` (run S28) signed off all seven levels
of the grade with the lock compared and passed every own check and ECO 3's fault run,
with the final DEFs of builds B1 and B2, and ``make release`` on that build (run R8)
passed the release bars at all seven levels and wrote the hand-off folders. The
records are runs/12-spares-eco2.rst and runs/13-eco3.rst, and the README's table
gives the figures (S24, S26, O5). Later commits leave every 900 MHz final DEF as it is
at ``6b5e982``.

**Release 1.4 at 1.0 GHz is commit** ``6055508``. It has the same spare cells and ECO 2,
but its ECO 3 top (``icd_top_g1000_eco3``) is a new layout of the patched RTL, since the
metal-only one missed the grade's energy goal (1.5592 against at most 1.552 uJ a
wordline, S29). In the new layout up to 64 registers share a clock gate with a tree
behind it, and the top has 191 spare cells in 13 groups of its own
(runs/14-energy-1000.rst). It takes 187.76 mW and 1.5502 uJ a wordline (S32). From a
clean checkout at that commit ``make signoff GRADE=1000`` (run S33) signed off all seven
levels of the grade with the lock compared and passed every own check and ECO 3's fault
run, and ``make release GRADE=1000`` on that build (run R9) passed the release bars at
all seven levels and wrote the hand-off folders. The README's table gives the figures
(S32, S27, O9). Later commits leave every 1.0 GHz final DEF as it is at ``6055508``.

======================================  =========================================  ==========================================
Behaviour                               Release 1.3                                Release 1.4
======================================  =========================================  ==========================================
A pause early in the next wordline      holds back the last LLRs of the wordline   holds back nothing of it; the wordline
                                        before it by the pause's length            before drains first
Wordline time at SEG_LEN 8192           8,196 cycles                               8,256 cycles
Unsampled low pulse on rst_cfg_n        can make the core perform an access twice  repeats, loses and falsely acknowledges
during an access                                                                   no access; cfg_ack at most 3 clk_cfg
                                                                                   cycles later
Spare cells                             none                                       228 in each tile, 191 in the top
======================================  =========================================  ==========================================

What release 1.4 closed and leaves open at each grade is in the README, sections
"Closed" and "Open".

Release 1.3: ECO 1
------------------

**Release 1.3 is commit** ``043e446``. It adds ECO 1, a functional change to the
register domain's reset at power-up, to both grades' released tops as the levels
``icd_top_eco1`` (on release 1.1's ``icd_top``) and ``icd_top_g1000_eco1`` (on
release 1.2's ``icd_top_g1000``), which are the macro that ships (``make handoff``).
From a clean checkout at that commit, ``make signoff`` (run S14) and ``make signoff
GRADE=1000`` (run S15) each signed off the three levels of their grade with the
record and passed every own check. They rebuilt release 1.1's and release 1.2's final
DEFs at the start levels and the recorded ECO layouts (runs E1 and E2) at the ECO
levels. ``make release`` (run R6) and ``make release GRADE=1000`` (run R7) then
passed the release bars at every level of both grades. The figures below come from
E1 and E2.

Release 1.3 was first declared at ``0c170e4`` (runs S12, S13, R4, R5, the same
layouts). ``043e446`` corrects the reason of the up flags' reset exception and
crossing for reset pulses too short to be sampled, states in the interface that such
a pulse on rst_cfg_n can make the core perform an access again, and adds a probe
that counts those repeats (runs/11-eco1.rst). The constraints' commands, the RTL,
the patch and the layouts did not change.

Each domain has an up flag, cleared by its own reset pin and set at the first edge
out of reset, and each side takes the other side's handshake flag only while it sees
that flag high through a two-flop synchroniser. The RTL change and its power-up
testbench are a patch (``eco/eco1.patch``) that make applies to a copy of the frozen
RTL. The ECO is a scripted flow on the start's final database, in which the changed
registers' cones are copied in, dead gates are swept, the new cells are placed with
every start cell locked and only the touched nets are rerouted (runs/11-eco1.rst).
The tiles, outline, pins and placement stay as released.

======================================  ===================================  ===================================
Power-up rule                           Releases 1.1 and 1.2                 Release 1.3 (ECO 1)
======================================  ===================================  ===================================
Each reset low with its clock running   at least two cycles                  at least two cycles, the two low
                                                                             periods overlapping
Order of release                        rst_core_n only after rst_cfg_n has  either order, any distance apart
                                        been sampled low at two clk_cfg
                                        edges
Late clock (a PLL that locks late)      not allowed                          either clock may start late
======================================  ===================================  ===================================

Closed in release 1.3:

- **The fault shown first.** The patch's power-up testbench, run in four states,
  fails on the released RTL (late core clock) and on the released top's netlists
  (core domain released first, and late core clock) at both grades, and the reset
  check's new power-up orders fail there too (run F1, failing lines in
  runs/11-eco1.rst). Both pass on the patched RTL and on both ECO levels'
  synthesized and final netlists (``make eco-powerup``, and the own checks).
- **Sign-off.** ``icd_top_eco1`` and ``icd_top_g1000_eco1`` SIGNOFF PASS with the
  record (runs E1 and E2), with equivalence to the patched RTL's synthesized
  netlist, the RTL check on the patched RTL, the locked benches unchanged, and
  100 % line and branch coverage.
- **Frozen.** Ports, pins, pin order, outline, placement and clock tree are kept
  against the start's final layout, with only the six new registers and the
  removed cone gates excepted. 33 cells were added at each level (goal 100), 7 and 9
  removed, none resized or moved, and 68 and 98 nets rerouted. Each ECO level's LEF
  equals release 1.1's record (``make check-lef``).
- **Timing and size** (start in brackets). At 900 MHz setup is +47.9 ps (+50.0)
  and hold +12.5 ps (+12.5), with 23,715 own placed cells (23,689), 3,531.4 um2,
  166.5 mW and a leakage of 69.6 uW. At 1.0 GHz setup is +33.3 ps (+34.5) and hold
  +13.0 ps (+13.0), with 25,418 cells (25,394), 1.547 uJ a wordline and a leakage of
  108.7 uW. Every release 1.1 check passes at both ECO levels: flat setup within
  0.4 ps of the top alone, flat hold +12.3 and +13.0 ps, clk_core skew 66.8 and
  87.0 ps in func and shift, layout and hand-off timing within 0.6 ps of sign-off,
  IR-drop sums at most 1.30 %, the Vt mix, and every abstract pin reachable.
- **Scan.** Both up flags (through an AO22 in front of D) and the four new
  synchroniser flops are on chains, the longest chain has 251 flops, the scan
  ports are unchanged, and the shift simulation passes through all 208 chains of
  both ECO levels with both resets held high.
- **Crossings.** The up flags' synchronisers and their asynchronous clears from
  the reset pins are listed with their reasons, and the reset crossing's reason
  states the synchronous resets behind each synchroniser, at the start levels
  too. Recovery at the up flags is timed under the reset pins' bound (+1,076 ps
  and +1,102 ps at SS, 900 MHz), and the reset exceptions' reasons cover them.
- The review findings EC-1 to EC-4 each have a test or run in
  doc/design_review.rst. ``make signoff`` and ``make signoff GRADE=1000`` still
  rebuild release 1.1's and release 1.2's final DEF at every level.
- Layout pictures: doc/images/icd_top_eco1.png and doc/images/icd_top_g1000_eco1.png.
- **DRC windows of seeds 2 and 3** at both ECO levels. No judged marker in any of
  the four draws (runs D15 to D18, 353 windows each, at ``5fd45b8`` on a rebuild
  from empty build folders whose final DEFs are E1's and E2's, runs/11-eco1.rst).
  The first 900 MHz draws (D13, D14) had been stopped part of the way.

Open in release 1.3:

- Removal at the up flags is not timed. The reset pins keep the released hold
  exception, whose reason covers the up flags, after sampled resets and after
  unsampled pulses (runs/11-eco1.rst).
- **A reset pulse too short to be sampled repeats an access.** On rst_cfg_n
  during an access it holds the core's request synchroniser at 0 for a few
  cycles, which clears done, and the core can perform the access again with the
  same address and data (``make eco-perform-probe``: 3 of 101 performs in the
  testbench's ``short_pulse`` case at 900 MHz, 4 of 101 at 1.0 GHz, none in the
  reset cases that keep the interface's rule). A write to an idle register that
  the first perform refused is then taken by the second if STATUS.busy has fallen
  in between, while STATUS.refused stays set. Such pulses break the rule that
  every reset assertion lasts two cycles of its clock. The interface states the
  behaviour, and the testbench does not count performs.
- Sign-off runs the power-up testbench only in its coverage and mutant checks,
  since the bench check takes the design's own bench, and in Verilator the
  released RTL passes it. The fault shows only in the project's four-state runs.
  In RTL the core-first order shows nothing, because the simulator takes an
  unknown ``if`` condition as false.
- The testbench places its short reset pulses at one position per clock, runs
  one seed and phase a case, and does not compare LLR values.
- The mutant draws of both ECO levels keep the released top's survivors (2, 4,
  11, 100 and the tile's read-tag reset value), worked out in runs/06-mutants.rst.
  The ECO's own survivor (17, core_up set too early) now fails the power-up
  testbench, but at a release only the locked bench counts, so it stands as a
  survivor in R6 and R7 (26 of 30, the bar), as in R4 and R5. With two top runs
  side by side, the machine's out-of-memory killer ended the mutant check's
  equivalence proofs at ``icd_top`` and ``icd_top_eco1`` in S14 and R6 (and in
  R4), and the proof of unused differences at ``icd_top_g1000`` in S15, so those
  survivors were not tried for equivalence. The reports note it.
- Release 1.2's open items stand.

``.ci/run`` passed in a fresh clone with an empty HOME at ``0c170e4`` in 18.5 minutes
(1,111 s), beside the clean build S12 and two DRC draws, and at ``95c1aa5`` (release
1.3's documents, on ``043e446``) in 13.3 minutes (797 s) on an otherwise idle machine.

Sign-off figures of runs E1 and E2 (``0229e25``'s scripts, the layouts that release
1.3 rebuilds), with own checks on the same builds. The starts' figures are release
1.1's (S8) and release 1.2's (G11). The DRC draws D15 to D18 ran at ``5fd45b8`` on
rebuilds of E1's and E2's layouts (the same final DEFs).

.. list-table:: ECO 1 targets (release 1.3)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Target (ECO 1)
     - Limit
     - icd_top_eco1 (start)
     - icd_top_g1000_eco1 (start)
   * - Setup at SS, hold at FF (goals)
     - +40 / +10 ps; +25 / +10 ps at 1.0 GHz
     - +47.9 (+50.0), +12.5 (+12.5) ps
     - +33.3 (+34.5), +13.0 (+13.0) ps
   * - Cells added (goal)
     - at most 100
     - 33
     - 33
   * - Cells removed, resized, moved; nets rerouted
     - as few as the patch needs
     - 7, 0, 0; 68
     - 9, 0, 0; 98
   * - Top's own placed cells (goal)
     - 24,000; 26,000 at 1.0 GHz
     - 23,715 (23,689)
     - 25,418 (25,394)
   * - Cell area, power (goals at 900 MHz)
     - below 3,988 um2 and 170.5 mW
     - 3,531.4 um2 (3,527.9), 166.5 mW (166.5)
     - 3,599.0 um2 (3,595.6), 188.7 mW (188.7)
   * - Energy per wordline (goal at 1.0 GHz)
     - at most 1.552 uJ
     - --
     - 1.5469 uJ (1.5468)
   * - Block leakage at TT (own check)
     - 80 uW; 180 uW at 1.0 GHz
     - 69.6 uW (69.6)
     - 108.7 uW (108.7)
   * - Flat setup / hold (own check)
     - within 15 ps of the top alone / at least +10 ps
     - +47.6 (top +47.9) / +12.3 ps
     - +32.9 (top +33.3) / +13.0 ps
   * - clk_core skew, func and shift (own check)
     - at most 100 ps
     - 66.8 ps (66.8)
     - 87.0 ps (87.0)
   * - Layout and hand-off timing against sign-off
     - within 15 ps
     - 0.3 ps, 0.6 ps
     - 0.4 ps, 0.4 ps
   * - IR-drop sum per rail (own check)
     - at most 3 %
     - VDD 1.00 %, VSS 1.15 %
     - VDD 1.19 %, VSS 1.30 %
   * - Vt mix: SLVT, RVT; clock network
     - at most 25 %, at least 35 %; every cell RVT
     - 0 %, 99.35 %; RVT
     - 0.53 %, 98.97 %; RVT
   * - Scan: chains, longest, shift simulation
     - at most 500 flops, every chain
     - 208, 251, pass
     - 208, 251, pass
   * - LEF against release 1.1's (own check)
     - equal
     - equal
     - equal
   * - DRC windows, seeds 2 and 3
     - no judged marker
     - none (D15, D16)
     - none (D17, D18)
   * - Power-up orders, four states (own checks)
     - every order passes
     - pass
     - pass

Release 1.2: speed grade 1000
-----------------------------

**Release 1.2 is commit** ``35b5c58``. One ``make signoff GRADE=1000`` from a clean
checkout at that commit (run S10) signed off ``icd_tile_g1000`` and
``icd_top_g1000`` with the record and passed every own check, and ``make release
GRADE=1000`` then passed ``signoff run --release`` at both levels on the same build
(run R3). One ``make signoff`` at the same commit (run S11) rebuilt release 1.1's
final DEF at each level and passed both levels with the record, so the 900 MHz grade
stays as released. S10 rebuilt the layouts of the candidate trial G11 exactly (the
same final DEF at each level), and the figures below come from G11, as
runs/10-grade-1000.rst gives them.

Closed in release 1.2:

- **Both levels of the grade at 1.0 GHz.** Setup is +34.0 ps (tile) and +34.5 ps
  (top) at SS and hold +14.4 and +13.0 ps at FF, against the goals of +25 and
  +10 ps, with the released RTL, benches and outlines. No RTL changed.
- **Vt.** Data cells take LVT first, and SLVT only by threshold swaps where LVT is
  not enough (134 cells, all at the top). Flops, clock gates and every
  clock-network cell stay RVT, which the Vt-mix check checks. The step after
  routing that moves cells to a faster Vt returns each moved cell whose paths fall
  under the level's hold floor at FF.
- **Drop-in.** Each level places its pins where release 1.1 has them, and ``make
  check-lef`` finds both abstracts equal to release 1.1's in outline, pin names,
  directions, layers, shapes and edge order.
- **Energy.** 1.547 uJ a wordline (188.7 mW on the workload times 8,196 cycles
  of 1 ns), against 1.552 uJ, after the clock trees' leaf clusters were enlarged.
- **Top closure.** One buffer in front of the LLR port register's clock gates
  for llr_ready, port budgets counted from each corner's own reference register
  as sign-off counts them, and 6 ps more hold of repair at the top's registers
  (runs/10-grade-1000.rst).
- The review findings SG-1 to SG-3 each have a test or run in
  doc/design_review.rst.

Open in release 1.2:

- The reset check showed that, at power-up, the core domain can leave reset
  while the register domain's request flag still holds its power-up value, and
  write a register. The interface and the integration notes ask that rst_core_n
  stay low until rst_cfg_n has been sampled low twice. The hazard is the 900 MHz
  grade's too, whose own reset check had passed by the timing of its edges.
  Release 1.3 removes it with ECO 1.
- The energy margin is 0.3 % (1.547 against 1.552 uJ).
- The top's last global route leaves 13 edges over their adjusted capacity, at
  the corner of the south and west strips. Detailed routing routes them clean.
- The grade's hold allowances (14 ps into the tiles, 8 ps more at the core scan
  inputs) were derived again and found larger than the flat reading needs. They
  were not lowered.

The grade's layout pictures are doc/images/icd_tile_g1000.png and
doc/images/icd_top_g1000.png (G11). ``.ci/run`` passed in a fresh clone with an empty
HOME at ``35b5c58`` in 16.7 minutes (1,002 s), beside the release run R3 and the DRC
draws D11 and D12.

Figures from trial G11 (flow of commit ``a02130e``, the same as at ``35b5c58``),
whose final DEFs S10 rebuilt. Leakage, skew and the flat figures come from the own
checks on G11's build, and the DRC draws D9 to D12 ran on G11's layouts.

.. list-table:: Speed grade 1000 targets (release 1.2)
   :header-rows: 1
   :widths: 30 24 23 23

   * - Target (speed grade 1000)
     - Limit
     - icd_tile_g1000
     - icd_top_g1000
   * - Clock ``clk_core``
     - 1.0 GHz (1.000 ns) at SS
     - met
     - met
   * - Setup at SS, hold at FF (goals)
     - at least +25 ps, +10 ps
     - +34.0 ps, +14.4 ps
     - +34.5 ps, +13.0 ps
   * - Wordline cycles, latency (``FIGURE``)
     - at most 8,270; 4W + 12
     - --
     - 8,196; 60
   * - Wordline time (locked goal)
     - at most 8.27 us
     - --
     - 8.196 us
   * - Energy per wordline (goal)
     - at most 1.552 uJ
     - --
     - 1.547 uJ (188.7 mW)
   * - Block leakage at TT (own check)
     - at most 180 uW
     - 6.406 uW
     - 108.7 uW with the 16 tiles
   * - Vt mix: SLVT, RVT
     - at most 25 %, at least 35 %
     - 0 %, 89.96 %
     - 0.53 %, 98.98 %
   * - Clock-network cells RVT (own check)
     - every one
     - 4,670 of 4,670
     - 4,768 of 4,768
   * - Top's own placed cells (goal)
     - at most 26,000
     - --
     - 25,394 (23,689 at 900 MHz)
   * - Placed cells, cell area
     - beside 900 MHz
     - 31,869; 4,766.9 um2
     - 25,394; 3,595.6 um2
   * - Tile utilisation (floorplan check)
     - 62 % +- 2
     - 63.5 %
     - --
   * - Outline and pins against release 1.1 (own check)
     - equal
     - equal
     - equal
   * - Flat setup at SS / hold at FF (own check)
     - within 15 ps of the top alone / at least +10 ps
     - --
     - +33.9 ps (top alone +34.5) / +13.0 ps
   * - clk_core skew across the hierarchy (own check)
     - at most 100 ps at SS
     - 68.2 ps inside the tiles
     - 87.0 ps in all
   * - Layout timing against sign-off (own check)
     - within 15 ps
     - 0.2 ps
     - 0.5 ps
   * - Hand-off SDC against sign-off (own check)
     - within 15 ps
     - --
     - +34.6 against +34.5 ps
   * - Sum of the levels' IR drop (own check)
     - at most 3 % per rail
     - VDD 1.19 %, VSS 1.30 % (both levels)
     -
   * - Scan shift, reset, abstract pins (own checks)
     - every chain, known, reachable
     - pass
     - pass
   * - DRC windows, seeds 2 and 3
     - no judged marker
     - none (D9, D10)
     - none (D11, D12)

Release 1.1 (900 MHz)
---------------------

**Release 1.1 is commit** ``89c688a``. One ``make signoff`` from a clean checkout at
that commit (run S9) signed off both levels with the record and passed every own
check, and ``make release`` then passed ``signoff run --release`` at both levels on
the same build (run R2, runs/09-release-1.1.rst). S9 repeats the layouts of the
candidate build S8 at ``d8cc5ad`` exactly (the same final DEF at each level), and
every sign-off figure is the same in both. The figures below come from S8 unless a
row names another run. Release 1.0 (commit ``1836116``, runs S6 and R1) and its
figures stay in runs/08-release.rst, and the record runs/09-release-1.1.rst compares
the two.

Closed in release 1.1:

- RTL of both levels at full size (W = 12), reference model, both testbenches,
  constraints of both modes, and the flow from synthesis to GDS, LEF, timing views
  and the hand-off folder (``make handoff``).
- **RTL freeze** at commit ``bbea2ab``, with one later change for a reason. The
  step counters were a bit wider than W = 12 needs, so their top flops never
  changed (commit ``7854f00``). The outlines are fixed and stand in the locked
  limits as goals. Release 1.1 changes no RTL and no bench.
- **Release 1.1, runs S9 and R2.** ``icd_tile`` **SIGNOFF PASS** and ``icd_top``
  **SIGNOFF PASS** in one ``make signoff`` from an empty build folder, followed by
  every own check (all pass) and the hand-off folder, then the release bars at both
  levels. The release targets (setup at least +40 ps at SS and hold at least +10 ps
  at FF at both levels and flat, the top's own cells, cell area and power, the
  block's leakage) are goals of the sign-off configurations or own checks, and all
  pass.
- **Layout timing agrees with sign-off.** The router's sign-off aim is off, and
  the routed layouts are extracted as sign-off extracts them. The final stages read
  setup at SS and hold at FF within 0.1 ps of sign-off at both levels (``make
  check-correlation``).
- **Leakage recovery.** A stage after routing returns LVT cells to RVT where the
  slack allows. The block's leakage at TT is 69.6 uW (90.4 uW at release 1.0).
- **Clock across the hierarchy.** clk_core's registers span 66.8 ps at SS (late
  arrivals), with the tiles' mean 7.6 ps before the top's. Release 1.0's 182.9 ps
  mixed the early and the late derate (runs/09-release-1.1.rst).
- Mutants: both draws of both levels pass on S9's build (the default draw in the
  sign-off runs, seed 2 on its own), with release 1.0's survivors, worked out in
  runs/06-mutants.rst. DRC windows: three draws of each level's windows (default,
  seeds 2 and 3) have no judged marker on S9's layouts (runs/09-release-1.1.rst).
- The top's abstract opens every pin on its edge and layer, and the floorplan check
  holds both abstracts to that.
- The review findings DR-1 to DR-11 and the second review's cases R2-1 to R2-3 each
  have a test or run in doc/design_review.rst.
- Layout pictures: doc/images/icd_tile.png (89.154 x 89.100 um), drawn from the
  final layout of run S8 by flow/picture.tcl and scaled down, and
  doc/images/icd_top.png (418.716 x 413.640 um, with its sixteen tiles), drawn from
  the final layout of run S8.

Open in release 1.1 (known weaknesses; signoff/pending has no rows, since no
sign-off check fails):

- The top places 23,689 cells of its own against a planning estimate of about
  14,000. About 2,900 are hold cells, mostly on output ports and scan paths, whose
  budgets count from the mean clock arrival, and about 3,200 are buffers on the long
  wires to the tiles.
- The Liberty views' port arcs were written by the timer from the layout with the
  constraints' budgets, and the top meets those budgets, but the arcs were not
  compared with the budgets one by one.
- The hand-off SDC fixes each budget's reference register as chosen at SS. Sign-off
  chooses it per corner, so at FF the two can differ by a few ps (doc/integration.rst).
- The top's bench took 9.0 s in S8r's simulation, 13.0 s in S9's and 15.6 s in
  S7's (sign-off's rtl_simulation_s figure), but 42 s on a loaded machine at release
  1.0, against the 40 s that the mutant check asks for all runs
  (runs/06-mutants.rst). The bench is locked, so this release leaves it as it is.
- One tile read-tag reset value (the forward first tag) changes an output only for
  a stream that the specification does not define, so no test reaches it.
- The Vt recovery returns cells to RVT only. No SLVT cell is used.

``.ci/run`` passed in a fresh clone with an empty HOME at commit ``89c688a`` in 15.0
minutes (897 s), against the aim of 20, while the release build S9 ran beside it on
eight threads, and at ``d8cc5ad`` in 13.2 minutes beside S8 (load average about 15 on
15 cores, CI's own included). The serial ``make ci`` of release 1.0 took 21.4 minutes
at commit ``1836116``, beside the release build S6.

.. list-table:: 900 MHz targets (release 1.1)
   :header-rows: 1
   :widths: 30 24 23 23

   * - Target (requirements, release 1.1)
     - Limit
     - icd_tile
     - icd_top
   * - Clock ``clk_core``
     - 900 MHz (1.111 ns) at SS
     - met: setup +49.8 ps, hold +13.3 ps
     - met: setup +50.0 ps, hold +12.5 ps
   * - Setup and hold margins (goals)
     - at least +40 ps at SS, +10 ps at FF
     - met
     - met
   * - Wordline time (``FIGURE wordline_cycles``)
     - at most 8270 cycles
     - --
     - 8196
   * - Latency (``FIGURE latency_cycles``)
     - 4W + 12
     - --
     - 60
   * - Window (``FIGURE window_steps``)
     - W
     - --
     - 12
   * - Line and branch coverage
     - at least 90 %
     - 100 % / 100 %
     - 100 % / 100 %
   * - Mutants, default draw
     - 26 of 30, 14 of 20 control
     - 30 of 30, 20 of 20
     - 27 of 30, 18 of 20
   * - Static IR drop, worst rail
     - tile 1.0 %, top 2.0 %
     - 0.22 %
     - 0.95 %
   * - Sum of the levels' IR drop per rail (own check)
     - at most 3 %
     - VDD 1.00 %, VSS 1.15 % (both levels)
     -
   * - Power (TT, workload)
     - below 170.5 mW (goal)
     - 9.75 mW
     - 166.5 mW with the tiles
   * - Leakage at TT (own check, doc/vt_leakage.rst)
     - block at most 80 uW
     - 4.106 uW
     - 69.61 uW with the 16 tiles
   * - Top's own placed cells (goal)
     - at most 24,000
     - --
     - 23,689
   * - Top's own cell area (goal)
     - below 3,988 um2
     - --
     - 3,528 um2
   * - Tile utilisation
     - 62 %
     - 62.1 % placed
     - --
   * - Outline (locked goal)
     - fixed at RTL freeze
     - 89.154 x 89.100 um
     - 418.716 x 413.640 um
   * - Vt mix: SLVT
     - at most 25 % of cells
     - 0.00 %
     - 0.00 %
   * - Vt mix: RVT
     - at least 35 % of cells
     - 97.72 %
     - 99.36 %
   * - Scan chains
     - tile 48, at most 125 flops; top at most 500
     - 48 of 79 to 80 flops
     - 208 of 57 to 320 flops
   * - Scan shift simulation (own check)
     - every chain
     - 48 of 48
     - 208 of 208
   * - No unknown control output after reset (own check)
     - --
     - pass
     - pass
   * - Abstract pins reachable on their edge and layer (own check)
     - every pin
     - 144 of 144
     - 876 of 876
   * - Flat timing across the hierarchy (own check)
     - setup at SS within 15 ps of the top alone, hold at least +10 ps at FF
     - --
     - ``func``: setup +49.9 ps at SS (top alone +50.0), hold +12.5 ps at FF;
       ``shift`` likewise
   * - clk_core skew across the hierarchy (own check)
     - at most 100 ps at SS
     - 47.7 ps inside the tiles
     - 66.8 ps in all, 59.7 ps inside the top
   * - Hand-off SDC against sign-off (own check)
     - setup at SS within 15 ps
     - --
     - +50.1 ps against +50.0 ps
   * - Layout timing against sign-off (own check)
     - within 15 ps
     - setup 0.1 ps, hold 0.0 ps apart
     - setup 0.1 ps, hold 0.0 ps apart
   * - Router DRC and sign-off DRC
     - 0
     - 0 / pass
     - 0 / pass
   * - Placed cells (taps, fill and decap out)
     - about 412,000; corrected plan about 487,000
     - 30,572
     - 23,689 own; 512,841 with the 16 tiles

Synthesis gives 27,996 tile cells and 14,609 top cells. The corrected planned size
is 16 tiles at the trial synthesis count (29,586 at W = 12) and the top's estimate of
about 14,000 (Chiffchaff-ICD specification, section "Window length").

Clock trees across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay from each clock pin to every register, the sixteen tiles' trees
included, from the flat timing of S8 (the same in ``func`` and ``shift``). The window
runs from the earliest early-derated to the latest late-derated arrival, and the
hand-off Liberty carries its ends in its clock-tree paths. Skew is the spread of the
late arrivals at SS. Release 1.3 keeps these trees at 900 MHz (clk_core skew 66.8 ps
at E1).

=========  ======  =============  ===========  ===========  =========
Clock      Corner  Earliest (ps)  Latest (ps)  Window (ps)  Skew (ps)
=========  ======  =============  ===========  ===========  =========
clk_core   SS      559.2          717.6        158.4        66.8
clk_core   TT      400.6          508.1        107.5        --
clk_core   FF      310.0          393.4        83.4         --
clk_cfg    SS      80.0           105.5        25.5         6.8
clk_cfg    TT      55.8           72.5         16.7         --
clk_cfg    FF      42.2           54.5         12.3         --
=========  ======  =============  ===========  ===========  =========

Release 1.0
-----------

Release 1.0 is commit ``1836116``. ``make signoff`` from a clean checkout (run S6)
signed off both levels on the layouts of the closure build S5, and ``make release``
(run R1) passed the release bars on that build. Its figures and command summaries
are in runs/08-release.rst, and runs/09-release-1.1.rst compares it with release 1.1.
