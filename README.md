# Chiffchaff-ICD

Chiffchaff-ICD is the two-dimensional intercell-interference soft detector of an
SSD controller. It takes soft reads of a TLC wordline and of its neighbour
wordline, sixteen cells per cycle, and returns max-log a posteriori LLRs for the
three bits of every cell. It is one hard macro on ASAP7 with no SRAMs. The top
`icd_top` holds sixteen copies of the hardened tile `icd_tile` in a 4 x 4 array,
and each tile runs an eight-state sliding-window trellis (W = 12) along its own
segment of the wordline. The macro comes in two speed grades with the same RTL,
outline and pins, clk_core at 900 MHz and at 1.0 GHz (`GRADE=1000`).

**State.** Release 1.4 ships at both grades: commit `6b5e982` at 900 MHz and
`6055508` at 1.0 GHz (runs/releases.rst). Release 1.4
puts spare cells into the base layers of every hardened level and makes two changes on
the spare tops: ECO 2 stops an unsampled reset pulse from repeating a register access,
and ECO 3 keeps a wordline's first cell out until the previous wordline has drained, so
a pause in the next wordline no longer holds back the last LLRs of one sent in full.
At 900 MHz both changes are in metal only: from a clean checkout at `6b5e982`, `make signoff` signed off all seven levels with every own check
(S28), and `make release` on that build passed the release bars at all seven (R8). At
1.0 GHz the metal-only ECO 3 top missed the grade's energy goal (1.5592 against 1.552 uJ
per wordline, S25, S29), so there ECO 3 is a new layout of the top, whose clock gates
each drive up to 64 registers through a tree of their own (runs/14-energy-1000.rst). It
signs off with every check at 1.5502 uJ a wordline (S32) and passes every own
check (O9). From a clean checkout at `6055508`, `make signoff GRADE=1000` signed off all
seven levels of the grade with the lock compared and passed every own check and ECO 3's
fault run (S33), and `make release GRADE=1000` on that build passed the release bars at
all seven (R9). The commits after
`6b5e982` leave every 900 MHz final DEF as it was, and the commits after `6055508`
every 1.0 GHz one. The figures below come from the runs named in each row: the 900 MHz ECO 3 runs
read build B2 (commit `0377110` and the ECO 3 files of `000a605`), whose earlier levels
have build B1's final DEFs (commit `323a01c`), and the 1.0 GHz ECO 3 top is the new
layout of commit `2fe693e` (final DEF `4f7dbe2e5781`).

![The ECO 3 top with its sixteen spare tiles](doc/images/icd_top_eco3_small.png)

*`icd_top_eco3` (418.716 x 413.640 um) with its sixteen tiles, from the final
layout of build B2 (`make eco3-picture`), scaled to a third by
flow/picture_small.py (`make eco3-readme-picture`; `GRADE=1000` gives
doc/images/icd_top_g1000_eco3_small.png, the 1.0 GHz new layout). ECO 3's 20 rerouted
nets do not show at this scale.*

## Targets and results (release 1.4 levels)

Figures of the release 1.4 levels, `icd_top_eco3` and `icd_top_g1000_eco3` on
their spare tiles, with the ECO 2 top's figure in brackets (runs S18 and S19). S24 is
the 900 MHz ECO 3 top's sign-off run and S32 the 1.0 GHz one's, a new layout (S29 read
the metal-only 1.0 GHz ECO 3 top, which it replaces). S26 and S27 are the spare tiles'
runs on build B2, O5 and O9 the ECO 3 tops' own checks. S16 to S21 and O1 to O4 are the
release 1.4 runs of build B1 (runs/12-spares-eco2.rst).

| Target | Limit (900 MHz, 1.0 GHz) | 900 MHz | 1.0 GHz |
|---|---|---|---|
| Sign-off of the new levels | SIGNOFF PASS | spare tile (S16, S26), spare top (S20), ECO 2 top (S18), ECO 3 top (S24) | spare tile (S17, S27), spare top (S21), ECO 2 top (S19), ECO 3 top as a new layout (S32); all seven again in S33 |
| Release bars at one commit | `make signoff`, then `make release` pass | passed at `6b5e982`: `make signoff`, seven SIGNOFF PASS and every own check (S28), then `make release`, seven PASS (R8) | passed at `6055508`: `make signoff GRADE=1000`, seven SIGNOFF PASS and every own check (S33), then `make release GRADE=1000`, seven PASS (R9) |
| Setup at SS (goal) | at least +40 ps, +25 ps | top +48.1 ps (+48.1), tile +49.8 ps (S24, S26) | top +32.4 ps (+33.0), tile +33.9 ps (S32, S27) |
| Hold at FF (goal) | at least +10 ps | top +12.5 ps (+12.5), tile +13.3 ps | top +18.3 ps (+13.0), tile +14.4 ps |
| Flat setup / hold (own check) | within 15 ps of the top alone / at least +10 ps | +44.3 (top +48.1) / +12.5 ps (O5) | +32.0 (top +32.4) / +14.4 ps (O9) |
| Wordline time, latency | at most 8,270 cycles, 4W + 12 | 8,256 cycles (8,196), 60 (S24) | 8,256 cycles (8,196), 60 (S32) |
| Latency of every beat judged exact (ECO 3 testbench) | 4W + 12 = 60 | 60, all 16,384 workload beats judged exact (S24) | the same (S32) |
| Power at TT, energy per wordline (goals) | below 170.5 mW, at most 1.552 uJ | 166.66 mW (166.67) (S24) | 187.76 mW, 1.5502 uJ (1.5480) (S32); the metal-only top read 1.5592 (S29) |
| Block leakage at TT (own check) | at most 80 uW, 180 uW | 70.1 uW (70.1) (O5) | 109.4 uW (109.2) (O9) |
| Top's own placed cells (goal) | at most 24,000, 26,000 | 23,906 (23,906) (S24) | 25,802 (25,609) (S32) |
| Top's own cell area (goal) | below 3,988 um2 at 900 MHz | 3,551.6 um2 (3,551.6) (S24) | 3,493.8 um2 (3,619.1) (S32) |
| Tile utilisation | 62 % +- 2 | 62.40 % (S16) | 63.76 % (S17) |
| Spare cells | about 16 groups a tile, 150 to 200 cells at the top | tile 228 in 16 groups, top 191 in 13; ECO 2 uses 8, ECO 3 2 and a tie | tile the same; the new ECO 3 top has its own 191 in 13 groups, all free, nine flops all on clk_core (the ECO 2 top: ECO 2 uses 8) |
| ECO 3: cells added, removed, resized, moved (goals) | 0 each at 900 MHz; at 1.0 GHz, a new layout, 191 spare cells added to its base and nothing else | 0, 0, 0, 0; 20 nets rerouted (S24) | 191, 0, 0, 0 against its base, clock tree frozen but for the spare flops (S32) |
| IR-drop sum of both levels (own check) | at most 3 % per rail | VDD 1.00 %, VSS 1.15 % (O5) | VDD 1.19 %, VSS 1.30 % (O9) |
| Vt mix: SLVT, RVT | at most 25 %, at least 35 % | top 0 %, 99.36 % (O5), tile 0 %, 97.73 % | top 0.32 %, 99.16 % (O9), tile 0 %, 90.03 % |
| clk_core skew across the hierarchy | at most 100 ps | 66.8 ps (O5) | 88.6 ps (O9) |
| Scan chains, shift simulation | at most 500 flops, every chain | 208 chains, pass (O5) | the same, with ECO 1's up flags behind multiplexers (O9) |
| Line and branch coverage | at least 90 % | 100 % / 100 % (S24) | 100 % / 100 % (S32) |
| Mutants at the ECO 3 top, default draw | at least 26 of 30 at a release | 27 of 30 (S24) | 27 of 30 (S32) |
| Mutants of ECO 3's lines (own check) | every one killed | 6 of 6 (EM4) | 6 of 6 (EM5) |
| LEF against the start's and release 1.1's | equal | equal (O5) | release 1.1's outline and pins (O9); a new layout, so its wires at the pins are its own |
| ECO 3 testbench in three states | fails on releases 1.1 to 1.3 and on 1.4 without ECO 3, passes with it | fails in 6 of 12 runs (F4), passes (O5) | fails in 5 of 12 (F5), passes on the new layout's netlists (O9) |
| ECO 2 testbench, power-up orders in four states | passes | passes on the ECO 3 RTL and final netlist (O5) | the same (O9) |
| Nets of the worst clk_core paths (own check) | none rewired | none (O5) | not applicable to a new layout (the metal-only top: none, O6b) |

## Closed

- **The boundary fault first.** The ECO 3 testbench holds each LLR beat to the
  fixed latency unless an LLR stall or an input gap of its own wordline came after
  it, and its `gaps` run ends with pauses of 1 to 120 cycles after 0 to SEG_LEN - 1
  beats of the next wordline, back to back and after CTRL.run is set again, and
  with a controller that waits for the last LLR. It fails on the RTL of releases
  1.1 and 1.3 and on release 1.4 without ECO 3 (the ECO 2 RTL and both ECO 2
  netlists) in six of its twelve runs (five at 1.0 GHz) with latency or take-edge
  messages (F4, F5), and passes on the ECO 3 RTL and netlists (O5, O6b). `FIGURE latency_cycles` is the largest latency of the beats judged exact,
  so the goal on it fails when such a beat is late.
- **ECO 3 in metal only at 900 MHz.** A wordline's first cell waits until every cell of the
  previous wordline has been collected. The hold enters at the early input of the
  gate in front of sr_ready's register, through two spares (three at 1.0 GHz), and
  one input of the window-step test is tied to a spare tie. No cell is added,
  removed, resized or moved, and the patched next states are proved equal to the
  resynthesised RTL by the SAT solver. A wordline takes 8,256 cycles, the latency
  stays 60. At 1.0 GHz this patch (X5) met every goal but the energy (S29, O6b) and ran
  up to `cc8ef46`; its rules stay in flow/eco3.mk for the 900 MHz grade.
- **Energy of a wordline at 1.0 GHz.** The 1.0 GHz ECO 3 top is a new layout of the
  patched RTL in which up to 64 registers share a clock gate with a tree behind it (77
  gates where the released synthesis put 602), with leaves of 32 registers in 70 um,
  ECO 1's up flags on the scan chains through multiplexers, and the spare top's 191
  spare cells. The top's own power fell from 11.33 to about 10.2 mW, and a wordline
  takes 1.5502 uJ (S32), within 1.552. Three new layouts were tried first (P1 to
  P3), and two builds of the level failed before this one: S30 on the scan chains (O7)
  and S31 on the LLR port registers' clock skew (runs/14-energy-1000.rst). The pending
  row is gone.
- **Sign-off** of the ECO 3 top at 900 MHz (S24) with every own check (O5), and of
  the spare tiles again on build B2 (S26, S27). At 1.0 GHz the new ECO 3 layout
  passes every check of its sign-off run (S32: setup +32.4 ps, hold +18.3 ps, 187.76
  mW, 27 of 30 mutants) and every own check (O9): flat setup +32.0 ps and hold +14.4
  ps, clk_core skew 88.6 ps, every flop on the scan chains.
- **Mutants of ECO 3's lines.** Six are killed (EM4), and an equivalent one shows
  the check failing (EM6).
- **Spare cells and ECO 2** as in runs/12-spares-eco2.rst: 16 groups (228 cells) a
  tile and 13 (191 cells) a top, ECO 2's hold of done in eight spares, SIGNOFF PASS
  at all six levels of both grades (S16 to S21), `make signoff GRADE=1000` passed
  at `5e8c738` (S23), and ECO 2's own mutants killed (EM1, EM2).
- **Release 1.4 at 900 MHz** is commit `6b5e982`. From a clean checkout there, `make signoff`
  passed to its end (S28: SIGNOFF PASS at all seven levels with the lock compared,
  every own check and ECO 3's fault run, the final DEFs of builds B1 and B2, 9,366
  s), and `make release` on that build passed the release bars at all seven levels
  and wrote the hand-off folders (R8, 6,961 s).
- **Release 1.4 at 1.0 GHz** is commit `6055508`. From a clean checkout there, `make
  signoff GRADE=1000` passed to its end (S33: SIGNOFF PASS at all seven levels with the
  lock compared, every own check and ECO 3's fault run, 7,277 s), and `make release
  GRADE=1000` on that build passed the release bars at all seven levels and wrote the
  hand-off folders (R9, 6,164 s, in a new clone of that commit; its hand-off step redid
  the tops' finish stages once with the same final DEFs, and since `4c1f42e` the bump
  feed points that caused it follow a content stamp).
- **Documents.** The interface states the latency edge, input gaps, STATUS.busy,
  the perform edge, the fall of cfg_ack, ports across a reset, an access during a
  core reset alone and the first cfg_ack after a register-domain reset.
- Review findings WB-1 to WB-5 (ECO 3, reviewed after it was made), SP-1 to SP-5,
  DR-1 to DR-11, R2-1 to R2-3, SG-1 to SG-3 and EC-1 to EC-4 each name their runs in
  doc/design_review.rst.

## Open

- The 1.0 GHz ECO 3 top has no spare flop on clk_cfg: the leaves of clk_cfg near the
  register port lie at the late end of that clock's 4 ps spread, and a spare flop on
  them came after the latest register once routed, so that group's flop is on clk_core
  (runs/14-energy-1000.rst).
- The 1.0 GHz ECO 3 top's LLR port registers lie within 46.6 ps of the mean clock
  arrival at SS against sign-off's 50 ps (S32). A build with larger leaves put them at
  57.2 ps (S31), so the margin is small and depends on the clock tree's leaves.
- The 1.0 GHz trials P1 to P3 ran at four threads in scratch folders and were
  synthesised against the spare tile's view with ECO 1's constraints; only P4 and the
  level are the committed flow's (runs/14-energy-1000.rst).
- From W = 16 on, the drain would take a wordline past 8,270 cycles (WB-2); the
  block is built at W = 12.
- The ECO 3 testbench's check is exact only for beats with no gap of their own
  wordline after them and no LLR stall since the scoreboard was last empty; its
  boundary cases run with llr_ready high only.
- Sign-off runs ECO 2's testbench without the defines that let it see the core's
  perform, so there it counts no performs; the perform assertions run only in the
  project's four-state runs. The third cycle of the rst_cfg_n delay bound (a
  recovery miss at the up flag) cannot show in a simulation without timing.
- Sign-off's mutant draws hold none of ECO 2's or ECO 3's lines (our own are
  killed, see Closed). Their survivors are the released top's (2, 4, 11, 100 and
  the tile's read-tag reset value), worked out in runs/06-mutants.rst. The
  register file's testbench of ECO 2's rule runs without timing, and reads done and
  the level-table strobe only.
- At 1.0 GHz the router moved a via of one worst clk_cfg path's net (1,928.9 ps of
  slack) while reaching a spare's pin (runs/12-spares-eco2.rst).
- Removal at the up flags is not timed. The reset pins keep the released hold
  exception, whose reason covers the up flags (runs/11-eco1.rst).
- The top's last global route at 1.0 GHz leaves 13 edges over capacity (detailed
  routing clears them).
- The top places 23,906 (900 MHz) own cells against a planning estimate of about 14,000
  (about 2,900 hold cells and 3,200 buffers to the tiles).
- The Liberty views' port arcs were not compared with the budgets one by one, and
  the hand-off SDC fixes each budget's reference register at SS (doc/integration.rst).
- At 900 MHz the Vt recovery returns cells to RVT only, and no SLVT cell is used.

## Releases

| Grade | Release that ships | Commit | Release bars |
|---|---|---|---|
| 900 MHz | 1.4: spare cells, ECO 2 and ECO 3 in metal | `6b5e982` | `make signoff` (S28), `make release` (R8) |
| 1.0 GHz | 1.4: spare cells, ECO 2 in metal, ECO 3 as a new layout of the top | `6055508` | `make signoff GRADE=1000` (S33), `make release GRADE=1000` (R9) |

Releases 1.1 to 1.3 keep the old wordline boundary and the old handling of unsampled
reset pulses; release 1.4 has the new ones at both grades. The tables below give each
release's behaviour, and runs/releases.rst each release's runs.

## Wordline boundary

| Release | A pause early in the next wordline | Wordline time at SEG_LEN 8192 |
|---|---|---|
| 1.1 to 1.3, and the ECO 2 top | Holds back the last LLRs of the wordline before it by the pause's length | 8,196 cycles |
| 1.4 (ECO 3) | Holds back nothing of the wordline before it, which drains first | 8,256 cycles |

The exact edges are in the Chiffchaff-ICD interface, section "Soft reads and LLRs".

## Power-up rule

| Release | Reset and release order | A low pulse that no edge of its clock samples |
|---|---|---|
| 1.1 and 1.2 | Each reset low for at least two cycles of its running clock, and rst_core_n low until rst_cfg_n has been sampled low at two clk_cfg edges, with both clocks running | Resets nothing |
| 1.3 (ECO 1) | Each reset low for at least two cycles of its running clock, the two low periods overlapping, then release in either order, and either clock may start late | Resets nothing and can delay the handshake. On rst_cfg_n during an access it can make the core perform the access twice |
| 1.4 (ECO 2) | As 1.3 | Repeats no access, loses none and acknowledges none unperformed. It can delay cfg_ack by at most 3 clk_cfg cycles (rst_cfg_n) or 4 (rst_core_n) |

Releases 1.1 and 1.2 stay buildable (`make handoff-start`) and need their stricter
order; release 1.3's views are `make handoff-eco1`, and the ECO 2 top's `make
handoff-eco2`. The exact edges are in the
Chiffchaff-ICD interface, sections "Resets and clocks" and "Unsampled reset pulses
in release 1.4".

## Building

| Tool | Use | Version |
|---|---|---|
| Synthesis, place and route, simulation, equivalence | The team's installed tools | [tools/README.rst](tools/README.rst) |
| OpenROAD-flow-scripts' ASAP7 platform | The kit (`$FLOW_HOME`) | as installed |
| KLayout, its Python module with numpy | GDS merge, the README's picture | 0.30.8 (module 0.30.12) |
| `signoff` | The project's sign-off. Only SIGNOFF PASS is signed off | 1.6d |
| Python 3 with pytest | Model, checks and their tests | as installed |

| Command | What it does |
|---|---|
| `make signoff` | Every level of the grade from a clean checkout: tile, top, ECO 1 top, spare tile, spare top, ECO 2 top, ECO 3 top, `signoff run` on each, one top run at a time, then the project's own checks, ECO 3's fault run and the hand-off folders |
| `make signoff GRADE=1000` | The same for speed grade 1000 (`_g1000` levels); every target below takes `GRADE=1000` too |
| `make handoff` | The macro that ships into `build/handoff/`: ECO 3's top on the spare tiles, with its manifest, spare listings and, at 900 MHz, both ECOs' bind reports (doc/integration.rst) |
| `make handoff-eco2`, `make handoff-eco1`, `make handoff-start` | The ECO 2 top's views, release 1.3's views, and the views from before ECO 1 |
| `make release` | `signoff run --release` at every level on the signed-off build, then the hand-off folders |
| `make tile-handoff`, `make top-handoff` | The released tile and top from RTL to GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC |
| `make spare-tile-handoff`, `make spare-top-handoff`, `make eco2-handoff`, `make eco3-handoff` | The spare tile, the spare top, the ECO 2 top and the ECO 3 top, each on its start's final database; at 1.0 GHz the ECO 3 top is a new layout of the patched RTL with spare groups (`make GRADE=1000 eco3-base` builds its base) |
| `make own-checks`, `make eco-own-checks`, `make spare-tile-own-checks`, `make spare-top-own-checks`, `make eco2-own-checks`, `make eco3-own-checks` | The project's own checks of each level (floorplan, LEF, Vt mix, scan shift, flat timing, leakage, IR sum, correlation, hand-off constraints, power-up orders; at ECO 3 also its testbench and ECO 2's in three and four states) |
| `make eco3-fault`, `make eco3-bench` | The ECO 3 top testbench's twelve runs: six must fail on release 1.4 without ECO 3 (ECO 2's RTL and netlists) with a latency or take-edge message, and all pass on the ECO 3 RTL and netlists |
| `make eco3-mutants`, `make eco3-mutants-equivalent` | Mutants of ECO 3's lines against its testbench, every one killed; and an equivalent change, which must make the check fail |
| `make eco2-mutants` | Mutants of ECO 2's lines against the power-up testbench and the register file's done testbench; every one must be killed |
| `make eco2-fault`, `make eco2-powerup`, `make eco2-bound` | ECO 2's power-up testbench in four states: it must fail on release 1.3, pass on the ECO 2 RTL and netlists, and the pulse cases' delays stay within the interface's bound |
| `make spare-listings` | The integration notes' listings of every spare cell (doc/spares/) |
| `make ci` | What CI runs (see Testing) |

`build/` holds every built file and is never committed. Stages save a database
each and are redone only when their inputs' content changes. The thread count
`THREADS` (8 by default) is one of those inputs, and a run repeats exactly at a
fixed count.

## Testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses.
It runs the Python tests of the model and the checks, `signoff run --only
lock,design,bench,coverage,mutants` on the tile and the top, the tile's flow through
global placement with its placement gate and floorplan check, the tile's
equivalence against the RTL, `signoff run --early` on the tile's placement and on
the top's synthesized netlist, `--only lock,design` on both levels of speed grade
1000, `--only lock,design,bench` on `icd_top_eco1`, `icd_top_eco2` and
`icd_top_eco3` (make applies the patches first), and `--only lock,design` on
`icd_top_g1000_eco1`, `icd_top_g1000_eco2` and `icd_top_g1000_eco3`. The unit tests
of the metal-only patch call the SAT solver through `SAT_SOLVER`, which the tools'
make include exports.

`.ci/run` passed in a fresh clone with an empty HOME at `b1316a4` in 12.4 minutes
(741 s) on an otherwise idle machine, and at `6055508` in 12.0 minutes (718 s), beside
the tile and top sign-off runs of S33. At `9443388` it took 10.3 minutes
(617 s), with the ECO 3 runs in, beside a top sign-off run of S28. On the machine before, it took 17.1 minutes at `5e8c738` and 17.8 minutes
at `45fd5ff` (1,069 s), each otherwise idle. Beside two top sign-off runs and a DRC draw it took 24.6 minutes (at
`f10b1a3`). The CI rows of runs/README.rst give every measurement.
