# Chiffchaff-ICD

Chiffchaff-ICD is the two-dimensional intercell-interference soft detector of
an SSD controller. It takes soft reads of a TLC wordline and of its neighbour
wordline, sixteen cells per cycle, and returns max-log a posteriori LLRs for
the three bits of every cell. It is one hard macro on ASAP7 at 900 MHz: the top
`icd_top` holds sixteen copies of one hardened tile `icd_tile` in a 4 x 4 array,
and no SRAMs. Each tile runs an eight-state sliding-window max-log-MAP trellis
along its own segment of the wordline, with a window of W = 12 steps.

![The tile's routed layout](doc/images/icd_tile.png)

*The routed tile (89.154 x 89.100 um), drawn from the final layout of the tile's
sign-off run.*

![The top's routed layout with its sixteen tiles](doc/images/icd_top.png)

*The routed top (418.716 x 413.640 um), drawn from the final layout of run S4.*

## Status

Closed:

- RTL of both levels at full size (W = 12), reference model, both testbenches,
  constraints of both modes, and the flow from synthesis to GDS, LEF and timing views.
- **RTL freeze** is declared at commit `bbea2ab`. The tile outline (89.154 x 89.100 um)
  and the top outline (418.716 x 413.640 um) are fixed. A later RTL change needs a
  reason from a report, the review table or a failing test.
- `icd_tile`: **SIGNOFF PASS**, run S2 (`signoff run signoff/icd_tile.toml --record`,
  commit `bbea2ab`).
- `icd_top`: **SIGNOFF PASS**, run S4 (`signoff run signoff/icd_top.toml --record`,
  commit `bdab167`), with the tile's recorded GDS. Both levels' figures stand in
  runs/signoff.csv.
- The review findings DR-1 to DR-11 and the second review's cases R2-1 to R2-3 each
  have a test or run in doc/design_review.rst.

Open (known weaknesses; signoff/pending has no rows, since no sign-off check fails):

- Mutants: four of thirty survive at the top (3, 5, 6 and 11, the last in the carry
  vector of one coupling multiplier) and two control mutants in the tile; the check
  passes, but each survivor still wants a better test.
- The top's LEF abstract opens only its west and east pin bands.
- `.ci/run` passed in a fresh clone with an empty HOME at commit `7838f37`. The later
  commits change the flat-timing script and one test's kit lookup; `make unit-tests`
  passed on them, the whole `.ci/run` was not repeated.

## Targets and results

Figures from the sign-off runs named in runs/README.rst (S2: tile, commit `bbea2ab`;
S4: top, commit `bdab167`) and the project's own checks (scan, reset, Vt mix and
leakage on the S3 and S2 layouts; the Vt mix on S4).

| Target (requirements) | Limit | icd_tile | icd_top |
|---|---|---|---|
| Clock `clk_core` | 900 MHz (1.111 ns) at SS | met: setup +53.0 ps, hold +10.2 ps (S2) | met: setup +41.2 ps, hold +11.9 ps (S4) |
| Wordline time (`FIGURE wordline_cycles`) | at most 8270 cycles | -- | 8196 (S4 bench) |
| Latency (`FIGURE latency_cycles`) | 4W + 12 | -- | 60 (S4 bench) |
| Window (`FIGURE window_steps`) | W | -- | 12 (S4 bench) |
| Line and branch coverage | at least 90 % | 100 % / 100 % (S2) | 100 % / 100 % (S4) |
| Mutants | check passes | pass (S2) | pass, 26 of 30 (S4) |
| Static IR drop | at most 1 % a level | 0.22 % (S2) | 0.97 % (S4) |
| Sum of the levels' IR drop (own check) | at most 3 % | VDD 1.03 %, VSS 1.18 % (S2 + S4, `make check-ir`) | |
| Power (TT, workload) | -- | 9.98 mW (S2) | 171.2 mW with the tiles (S4) |
| Leakage at TT (own check) | reported | 4.618 uW | 83.2 uW with the 16 tiles |
| Tile utilisation | 62 % | 63.0 % (S2) | -- |
| Vt mix: SLVT | at most 25 % of cells | 0.00 % | 0.00 % |
| Vt mix: RVT | at least 35 % of cells | 94.66 % | 80.88 % |
| Scan chains | tile 48, at most 125 flops; top at most 500 | 48 of 80 to 81 flops | 208 of 57 to 324 flops |
| Scan shift simulation (own check) | every chain | 48 of 48 | 208 of 208 |
| No unknown control output after reset (own check) | -- | pass | pass |
| Flat timing across the hierarchy (own check, S4 layout) | met in both modes | -- | `func` setup +46.1 ps at SS, hold +10.2 ps at FF (top alone +41.2 / +11.9) |
| Router DRC and sign-off DRC | 0 | 0 / pass (S2) | 0 / pass (S4) |
| Placed cells | about 412,000 with the tiles | 31,369 | 28,332 top cells |

Trial synthesis of the tile (runs/01-tile-trial-synthesis.rst) gave 29,586 cells at
W = 12, 31,511 at W = 16 and 34,996 at W = 24; W = 12 comes nearest the planned
25,000. The flow's synthesis of the tile at commit `bbea2ab` gives 28,392 cells and the
top's 15,116 (S2, S4).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (`icd_pkg` holds W and the shared sizes) |
| tb/ | The self-checking testbenches of the top and the tile |
| model/ | The bit-exact reference model and the generator of the test vectors |
| tests/ | Test vectors (`tests/cases/`, generated or written by the project) and the Python tests |
| constraints/ | SDC for each level and mode (`func`, `shift`) |
| flow/ | The layout stages (floorplan, placement with scan, clock tree, routing, finish, views) and the settings of each level |
| tools/ | Everything that names the team's synthesis, place-and-route, simulation and equivalence tools, with their versions |
| checks/ | The project's own checks: floorplan and scan targets, Vt mix, scan shift, reset, flat timing, leakage, IR sum |
| signoff/ | Sign-off configuration of each level, the locked limits and the open items |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | The table of runs and a record of each run that decided something |

## Building

The flow needs the installed tools listed in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts' ASAP7 platform (`$FLOW_HOME`), KLayout and the sign-off
command `signoff`, which is the project's sign-off. `build/` holds every built file
and is never committed.

| Command | What it does |
|---|---|
| `make tile-handoff` | The tile from RTL to GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC |
| `make top-handoff` | The same for the top, on the tile's views |
| `make tile-picture top-picture` | Pictures of the layouts |
| `make signoff` | Both levels from a clean checkout, `signoff run` on each, then the project's own checks |
| `make ci` | What CI runs (see below) |

Stages save a database each and are redone only when their inputs' content
changes. The thread count is `THREADS` (8 by default), and a run repeats
exactly at a fixed count.

## Testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the Python tests of the model and the checks, `signoff run
--only lock,design,bench,mutants` on both levels, the tile's flow through
global placement with its placement gate and floorplan check, the tile's
equivalence against the RTL, and `signoff run --early` on the tile's placement
and on the top's synthesized netlist.
