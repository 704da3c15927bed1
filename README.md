# Chiffchaff-ICD

Chiffchaff-ICD is the two-dimensional intercell-interference soft detector of an
SSD controller. It takes soft reads of a TLC wordline and of its neighbour
wordline, sixteen cells per cycle, and returns max-log a posteriori LLRs for the
three bits of every cell. It is one hard macro on ASAP7 with no SRAMs. The top
`icd_top` holds sixteen copies of the hardened tile `icd_tile` in a 4 x 4 array,
and each tile runs an eight-state sliding-window trellis (W = 12) along its own
segment of the wordline. The macro comes in two speed grades with the same RTL,
outline and pins, clk_core at 900 MHz and at 1.0 GHz (`GRADE=1000`).

**State.** The macro that ships is still release 1.3 (commit `043e446`, ECO 1 tops
on the released tiles; runs/releases.rst). Release 1.4 puts spare cells into the
base layers of every hardened level and makes ECO 2, which stops an unsampled
reset pulse from repeating a register access, in metal only on the spare tops.
Each of its six new levels has passed sign-off (SIGNOFF PASS, runs S16 to S21), and
`make signoff GRADE=1000` has passed from a clean checkout at the candidate
`5e8c738` (S23), but the 900 MHz `make signoff` there has not run to its end and
`make release` has not been run at either grade, so release 1.4 is not released.
The figures below come from the runs named in each row, on the scripts of commit
`323a01c`, whose build B1 every run below read (runs/12-spares-eco2.rst); the
later commits add checks, listings and documents, and leave the layouts unchanged.

![The ECO 2 top with its sixteen spare tiles](doc/images/icd_top_eco2_small.png)

*`icd_top_eco2` (418.716 x 413.640 um) with its sixteen tiles, from the final
layout of build B1 (`make eco2-picture`), scaled to a third by
flow/picture_small.py (`make eco2-readme-picture`).*

## Targets and results (release 1.4 levels)

Figures of the levels that would ship, `icd_top_eco2` and `icd_top_g1000_eco2` on
their spare tiles, with release 1.3's figure in brackets (ECO 1 tops E1 and E2,
tiles S8 and G11). Runs: S16 to S21 are the six levels' sign-off runs with the
record, O1 and O2 the ECO 2 tops' own checks, O3 and O4 the spare tops'; the
record of each run is in runs/12-spares-eco2.rst, where every new level stands
beside its own start.

| Target | Limit (900 MHz, 1.0 GHz) | 900 MHz | 1.0 GHz |
|---|---|---|---|
| Sign-off of the new levels | SIGNOFF PASS | spare tile (S16), spare top (S20), ECO 2 top (S18) | spare tile (S17), spare top (S21), ECO 2 top (S19) |
| Release bars at one commit | `make signoff`, then `make release` pass | six sign-off runs PASS at `5e8c738`, own checks stopped (S22); `make release` not run | `make signoff GRADE=1000` passed at `5e8c738`: six SIGNOFF PASS, every own check (S23); `make release` not run |
| Setup at SS (goal) | at least +40 ps, +25 ps | top +48.1 ps (+47.9), tile +49.8 ps (+49.8) (S18, S16) | top +33.0 ps (+33.3), tile +33.9 ps (+34.0) (S19, S17) |
| Hold at FF (goal) | at least +10 ps | top +12.5 ps (+12.5), tile +13.3 ps (+13.3) | top +13.0 ps (+13.0), tile +14.4 ps (+14.4) |
| Flat setup / hold (own check) | within 15 ps of the top alone / at least +10 ps | +44.3 (top +48.1) / +12.5 ps (O1) | +32.7 (top +33.0) / +13.0 ps (O2) |
| Wordline time, latency | at most 8,270 cycles, 4W + 12 | 8,196 cycles, 60 (S18) | 8,196 cycles, 60 (S19) |
| Power at TT, energy per wordline (goals) | below 170.5 mW, at most 1.552 uJ | 166.67 mW (166.54) (S18) | 1.5480 uJ (1.5469) (S19) |
| Block leakage at TT (own check) | at most 80 uW, 180 uW | 70.1 uW (69.6) (O1) | 109.2 uW (108.7) (O2) |
| Top's own placed cells (goal) | at most 24,000, 26,000 | 23,906 (23,715) (S18) | 25,609 (25,418) (S19) |
| Top's own cell area (goal) | below 3,988 um2 at 900 MHz | 3,551.6 um2 (3,531.4) (S18) | 3,619.1 um2 (3,599.0) (S19) |
| Tile utilisation | 62 % +- 2 | 62.40 % (62.11) (S16) | 63.76 % (63.46) (S17) |
| Spare cells | about 16 groups a tile, 150 to 200 cells at the top | tile 228 in 16 groups, top 191 in 13 (S16, S20) | the same (S17, S21) |
| ECO 2: cells added, removed, resized, moved (goals) | 0 each | 0, 0, 0, 0; 18 nets rerouted (S18) | 0, 0, 0, 0; 21 nets rerouted (S19) |
| IR-drop sum of both levels (own check) | at most 3 % per rail | VDD 1.00 %, VSS 1.15 % (O1) | VDD 1.19 %, VSS 1.30 % (O2) |
| Vt mix: SLVT, RVT | at most 25 %, at least 35 % | top 0 %, 99.36 % (O1), tile 0 %, 97.73 % | top 0.52 %, 98.98 % (O2), tile 0 %, 90.03 % |
| clk_core skew across the hierarchy | at most 100 ps | 66.8 ps in func and shift (O1) | 87.0 ps (O2) |
| Scan chains, shift simulation | at most 500 flops, every chain | 208 chains, longest 320 flops in the flat trace, pass (O1) | the same (O2) |
| Line and branch coverage | at least 90 % | 100 % / 100 % (S18) | 100 % / 100 % (S19) |
| Mutants at the ECO 2 top, default draw | at least 26 of 30 at a release | 27 of 30, 26 by the design's own bench (S18) | the same (S19) |
| Mutants of ECO 2's lines (own check, after the candidate) | every one killed | 11 of 11 (EM1) | 11 of 11 (EM2) |
| LEF against the start's and release 1.1's | equal | equal (O1) | equal (O2) |
| DRC windows, seeds 2 and 3 | no judged marker | none at the spare tile (D19, D20) and at the ECO 2 top (D23, D24) | none at the spare tile (D21, D22) and at the ECO 2 top (D25, D26) |
| ECO 2 testbench, power-up orders in four states | fails on 1.3, passes on 1.4 | fails on 1.3 (F2), passes (F3, O1) | fails on 1.3 (F2), passes (F3, O2) |

## Closed

- **The fault first.** ECO 2's power-up testbench counts the core's performs of
  every access. In four states it fails on release 1.3's RTL and on
  `icd_top_eco1`'s synthesized and final netlists at both grades (run F2:
  short_pulse, cfg_pulse_sweep and busy_edge_write, "write to 0x0214 performed
  again at core edge 1313"), and passes all twelve cases on the ECO 2 RTL and on
  both ECO 2 tops' synthesized and final netlists, ECO 1's cases included (F3).
  The pulse cases' largest delays stay within the interface's bound on the RTL and
  the final netlists (BND1, `make eco2-bound`).
- **Spare cells.** 16 groups (228 cells, 4 clocked SDFHx1) in each grade's tile and
  13 groups (191 cells, 9 flops) in each top, placed on the routed, signed-off
  starts in place of fill with every start cell locked. Every spare flop is on an
  ungated leaf, tied and off the chains. The tile stays at 62.40 % and 63.76 %
  utilisation, every row lies within 15.7 um of a group, and each new level's LEF
  equals its start's. Positions are in doc/integration.rst and doc/spares/.
- **ECO 2 in metal only.** Two spare flops on the leaf of the register domain's
  up-flag synchroniser and six spare gates hold done while the synchronised
  cfg_up or its two-edge delay is low. No cell is added, removed, resized or
  moved (sign-off's frozen goals), 18 and 19 nets are rerouted, fill stays, no
  timing repair was needed, and no net of a worst clk_core path changed.
- **Sign-off.** SIGNOFF PASS with the record at all six new levels (S16 to S21),
  on a build that gave release 1.1's, 1.2's and 1.3's final DEFs again, with
  equivalence to the start's RTL (spare levels) or the ECO 2 patched RTL, the
  locked benches unchanged, and 100 % line and branch coverage.
- **Own checks** at every new level (O1 to O4): floorplan with the spare groups,
  Vt mix, scan shift through every chain (ECO 2's delay flops stitched in, longest
  chain 253 flops), flat timing, clk_core skew, layout and hand-off timing against
  sign-off, IR sums, leakage, and the four-state power-up orders.
- **Mutants of ECO 2's lines.** Sign-off's draws put none there, so `make
  eco2-mutants` runs eleven of our own against the power-up testbench and a new
  testbench of the register file's done rule. All are killed at both grades (runs
  EM1, EM2, at `e5a7ead`, after the release candidate). One, which starts the hold
  an edge late, passes the power-up testbench and is killed only by the register
  file's testbench (runs/12-spares-eco2.rst).
- **DRC windows** of seeds 2 and 3 at both spare tiles (D19 to D22, 36 of 81 windows each) and seeds 2 and 3 at `icd_top_eco2` and `icd_top_g1000_eco2` (D23 to D26, 353 windows each): no judged marker.
- Review findings SP-1 to SP-5 each name their runs in doc/design_review.rst, as
  DR-1 to DR-11, R2-1 to R2-3, SG-1 to SG-3 and EC-1 to EC-4 do. signoff/pending
  has no rows.

## Open

- **Release 1.4 is not released.** Its candidate is `5e8c738`. From clean
  checkouts there, `make signoff GRADE=1000` passed to its end (run S23: SIGNOFF
  PASS at all six levels with the lock compared, every own check, B1's final DEFs).
  `make signoff` at 900 MHz gave SIGNOFF PASS at all six levels (run S22) but was
  stopped in the ECO 2 top's own checks for lack of time, so it has no verdict and
  runs again. `make release` of both grades remains. Each run takes about four
  hours with one top sign-off at a time. Until then release 1.3 ships.
- Sign-off runs ECO 2's testbench without the defines that let it see the core's
  perform, so there it counts no performs; the perform assertions run only in the
  project's four-state runs. The third cycle of the rst_cfg_n delay bound (a
  recovery miss at the up flag) cannot show in a simulation without timing.
- Sign-off's mutant draws hold none of ECO 2's new lines (our own eleven are
  killed, see Closed). Their survivors are the released top's (2, 4, 11, 100 and
  the tile's read-tag reset value), worked out in runs/06-mutants.rst; the mutant
  check did not try them for unused differences, since the design is too large
  for it. The register file's testbench of ECO 2's rule runs without timing,
  and reads done and the level-table strobe only.
- At 1.0 GHz the router moved a via of one worst clk_cfg path's net (1,928.9 ps of
  slack) while reaching a spare's pin (runs/12-spares-eco2.rst).
- Removal at the up flags is not timed. The reset pins keep the released hold
  exception, whose reason covers the up flags (runs/11-eco1.rst).
- At 1.0 GHz the energy margin is 0.26 % (1.5480 against 1.552 uJ), and the top's last global route
  leaves 13 edges over capacity (detailed routing clears them).
- The top places 23,906 (900 MHz) own cells against a planning estimate of about 14,000
  (about 2,900 hold cells and 3,200 buffers to the tiles).
- The Liberty views' port arcs were not compared with the budgets one by one, and
  the hand-off SDC fixes each budget's reference register at SS (doc/integration.rst).
- At 900 MHz the Vt recovery returns cells to RVT only, and no SLVT cell is used.

## Power-up rule

| Release | Reset and release order | A low pulse that no edge of its clock samples |
|---|---|---|
| 1.1 and 1.2 | Each reset low for at least two cycles of its running clock, and rst_core_n low until rst_cfg_n has been sampled low at two clk_cfg edges, with both clocks running | Resets nothing |
| 1.3 (ECO 1) | Each reset low for at least two cycles of its running clock, the two low periods overlapping, then release in either order, and either clock may start late | Resets nothing and can delay the handshake. On rst_cfg_n during an access it can make the core perform the access twice |
| 1.4 (ECO 2, signed off per level, not released) | As 1.3 | Repeats no access, loses none and acknowledges none unperformed. It can delay cfg_ack by at most 3 clk_cfg cycles (rst_cfg_n) or 4 (rst_core_n) |

Releases 1.1 and 1.2 stay buildable (`make handoff-start`) and need their stricter
order; release 1.3's views are `make handoff-eco1`. The exact edges are in the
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
| `make signoff` | Every level of the grade from a clean checkout: tile, top, ECO 1 top, spare tile, spare top, ECO 2 top, `signoff run` on each, one top run at a time, then the project's own checks and the hand-off folders |
| `make signoff GRADE=1000` | The same for speed grade 1000 (`_g1000` levels); every target below takes `GRADE=1000` too |
| `make handoff` | The macro that ships into `build/handoff/`: ECO 2's top on the spare tiles, with its manifest and spare listings (doc/integration.rst) |
| `make handoff-eco1`, `make handoff-start` | Release 1.3's views, and the views from before ECO 1 |
| `make release` | `signoff run --release` at every level on the signed-off build, then the hand-off folders |
| `make tile-handoff`, `make top-handoff` | The released tile and top from RTL to GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC |
| `make spare-tile-handoff`, `make spare-top-handoff`, `make eco2-handoff` | The spare tile, the spare top and the ECO 2 top, each on its start's final database |
| `make own-checks`, `make eco-own-checks`, `make spare-tile-own-checks`, `make spare-top-own-checks`, `make eco2-own-checks` | The project's own checks of each level (floorplan, LEF, Vt mix, scan shift, flat timing, leakage, IR sum, correlation, hand-off constraints, power-up orders) |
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
1000, `--only lock,design,bench` on `icd_top_eco1` and on `icd_top_eco2` (make
applies the patches first), and `--only lock,design` on `icd_top_g1000_eco1` and
`icd_top_g1000_eco2`.

`.ci/run` passed in a fresh clone with an empty HOME at `5e8c738` in 17.1 minutes
(1,025 s) on an otherwise idle machine, within the aim of 20, with the ECO 2 runs
in, and at `45fd5ff` in 17.8 minutes (1,069 s). Beside two top sign-off runs and a DRC draw it took 24.6 minutes (at
`f10b1a3`). The CI rows of runs/README.rst give every measurement.
