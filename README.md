# Chiffchaff-ICD

Chiffchaff-ICD is the two-dimensional intercell-interference soft detector of
an SSD controller. It takes soft reads of a TLC wordline and of its neighbour
wordline, sixteen cells per cycle, and returns max-log a posteriori LLRs for
the three bits of every cell. It is one hard macro on ASAP7 at 900 MHz: the top
`icd_top` holds sixteen copies of one hardened tile `icd_tile` in a 4 x 4 array,
and no SRAMs. Each tile runs an eight-state sliding-window max-log-MAP trellis
along its own segment of the wordline, with a window of W = 12 steps.

![The tile's routed layout](doc/images/icd_tile.png)

*The routed tile (89.154 x 89.100 um), drawn from the final layout of run S5 (the same as S6's) by flow/picture.tcl and scaled down.*

![The top's routed layout with its sixteen tiles](doc/images/icd_top.png)

*The routed top (418.716 x 413.640 um) with its sixteen tiles, drawn from the final layout of run S5 (the same as S6's).*

## Status

**Release 1.0 is commit `1836116`.** One `make signoff` from a clean checkout at that
commit (run S6) signed off both levels and passed every own check, and `make release`
then passed `signoff run --release` at both levels on the same build (run R1,
runs/08-release.rst). S6 repeats the layouts of the closure build S5 at commit
`0b04d2f` exactly (runs/05-closure.rst), and every sign-off figure is the same in
both. The figures below come from S6 unless a row names another run.

Closed:

- RTL of both levels at full size (W = 12), reference model, both testbenches,
  constraints of both modes, and the flow from synthesis to GDS, LEF, timing views
  and the hand-off folder (`make handoff`).
- **RTL freeze** at commit `bbea2ab`, with one later change for a reason: the step
  counters were a bit wider than W = 12 needs, so their top flops never changed
  (commit `7854f00`). The outlines are fixed and stand in the locked limits as goals.
- **Closure, runs S5 and S6**: `icd_tile` **SIGNOFF PASS** and `icd_top` **SIGNOFF
  PASS** in one `make signoff` from an empty build folder, followed by every own check
  (all pass) and the hand-off folder. **Release run R1**: SIGNOFF PASS at both levels
  with the release bars.
- Mutants: both draws of both levels pass (runs/06-mutants.rst). Every survivor at
  the top is worked out there: new tests catch the killable ones, and for the others
  the record shows why they reach no top output (two of them only under the
  interface's rule that every table is written before use).
- DRC windows: three draws of each level's windows (default, seeds 2 and 3) have no
  judged marker (runs/07-drc-windows.rst).
- The top's abstract opens every pin on its edge and layer, and the floorplan check
  holds both abstracts to that.
- The review findings DR-1 to DR-11 and the second review's cases R2-1 to R2-3 each
  have a test or run in doc/design_review.rst.

Open (known weaknesses; signoff/pending has no rows, since no sign-off check fails):

- Flat timing of the whole block meets setup at SS by only +11.9 ps, against
  +55.8 ps for the top alone. The worst path is an LLR output, whose budget counts
  from the mean clock arrival: flat, that mean falls on a tile register 616 ps after
  the clock edge, earlier than the top's own registers. The check does not report
  register-to-register paths apart from port paths.
- The clk_core tree reaches the tiles' registers up to 183 ps (SS) before the top's
  latest register. Timing is met across the levels, but the skew is larger than
  either level's own.
- The slack-driven swap from LVT back to RVT after closure, which the specification
  plans, was not run. Both levels meet the Vt mix without it, and it would save part
  of the top's LVT leakage (doc/vt_leakage.rst).
- The top places 29,630 cells of its own against a planning estimate of about 14,000,
  half of them buffers of the port, hold and timing repair (see the sign-off aim
  below). The block's placed total (522,094) is therefore 7 % above the corrected
  planned size.
- The Liberty views' port arcs were written by the timer from the layout with the
  constraints' budgets, and the top meets those budgets, but the arcs were not
  compared with the budgets one by one.
- The hand-off SDC fixes each port budget's reference register as chosen at SS with
  the layout's extraction. Sign-off chooses it per corner with its own extraction,
  and with the written SDC the top reads +34.2 ps of setup at SS against sign-off's
  +55.8 ps (doc/integration.rst, Views).
- The top's bench takes 42 s together on a loaded machine, above the 40 s that the
  mutant check asks for all runs (runs/06-mutants.rst).
- One tile read-tag reset value (the forward first tag) changes an output only for
  a stream that the specification does not define, so no test reaches it.
- The layout stages' own timer reads setup -149.3 ps at the top's final stage, on
  paths that sign-off and a session on the routed netlist both read at about +117 ps.
  The place-and-route tool's own sign-off aim, set by its hook, adds margins that
  sign-off does not apply, so the top was repaired against too pessimistic a slack,
  which likely explains many of its buffers (runs/05-closure.rst, "The layout's own
  timer"). Changing it changes the layouts and is left for a later build: a trial
  with the aim off cut the top's cells by 6,500 but left only +2.9 ps of hold.

## Targets and results

| Target (requirements) | Limit | icd_tile | icd_top |
|---|---|---|---|
| Clock `clk_core` | 900 MHz (1.111 ns) at SS | met: setup +58.5 ps, hold +10.7 ps | met: setup +55.8 ps, hold +11.8 ps |
| Wordline time (`FIGURE wordline_cycles`) | at most 8270 cycles | -- | 8196 |
| Latency (`FIGURE latency_cycles`) | 4W + 12 | -- | 60 |
| Window (`FIGURE window_steps`) | W | -- | 12 |
| Line and branch coverage | at least 90 % | 100 % / 100 % | 100 % / 100 % |
| Mutants, default draw | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | 27 of 30, 18 of 20 |
| Mutants, seed 2 (runs/06-mutants.rst) | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Static IR drop, worst rail | tile 1.0 %, top 2.0 % | 0.21 % | 0.95 % |
| Sum of the levels' IR drop per rail (own check) | at most 3 % | VDD 1.01 %, VSS 1.15 % | |
| Power (TT, workload) | -- | 9.91 mW | 170.5 mW with the tiles |
| Leakage at TT (own check, doc/vt_leakage.rst) | reported | 5.041 uW | 90.44 uW with the 16 tiles |
| Tile utilisation | 62 % | 62.4 % placed | -- |
| Outline (locked goal) | fixed at RTL freeze | 89.154 x 89.100 um | 418.716 x 413.640 um |
| Vt mix: SLVT | at most 25 % of cells | 0.00 % | 0.00 % |
| Vt mix: RVT | at least 35 % of cells | 92.25 % | 80.61 % |
| Scan chains | tile 48, at most 125 flops; top at most 500 | 48 of 79 to 80 flops | 208 of 57 to 320 flops |
| Scan shift simulation (own check) | every chain | 48 of 48 | 208 of 208 |
| No unknown control output after reset (own check) | -- | pass | pass |
| Abstract pins reachable on their edge and layer (own check) | every pin | 144 of 144 | 876 of 876 |
| Flat timing across the hierarchy (own check) | met in both modes | -- | `func`: setup +11.9 ps at SS, hold +10.9 ps at FF; `shift` met |
| Router DRC and sign-off DRC | 0 | 0 / pass | 0 / pass |
| Placed cells (taps, fill and decap out) | about 412,000; corrected plan about 487,000 | 30,779 | 29,630 own; 522,094 with the 16 tiles |

Synthesis gives 27,996 tile cells and 14,772 top cells. The corrected planned
size is 16 tiles at the trial synthesis count (29,586 at W = 12) and the top's
estimate of about 14,000 (Chiffchaff-ICD specification, section "Window length").

### Clock trees across the hierarchy

Insertion delay from each clock pin to every register, the sixteen tiles' trees
included, from the flat timing of S6 (the same in S5, and in `func` and `shift`). The hand-off
Liberty carries these figures in its clock-tree paths.

| Clock | Corner | Smallest (ps) | Largest (ps) | Skew (ps) |
|---|---|---|---|---|
| clk_core | SS | 599.4 | 782.2 | 182.9 |
| clk_core | TT | 423.5 | 562.7 | 139.2 |
| clk_core | FF | 323.0 | 436.5 | 113.5 |
| clk_cfg | SS | 85.3 | 113.3 | 28.0 |
| clk_cfg | TT | 59.4 | 78.7 | 19.3 |
| clk_cfg | FF | 44.8 | 59.0 | 14.2 |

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
| doc/ | Specification, interface, design review, integration notes, Vt mix and leakage |
| runs/ | The table of runs and a record of each run that decided something |

## Building

The flow needs the installed tools listed in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts' ASAP7 platform (`$FLOW_HOME`), KLayout and the sign-off
command `signoff`. The project needs `signoff` as a tool: it is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. `build/` holds every
built file and is never committed.

| Command | What it does |
|---|---|
| `make tile-handoff` | The tile from RTL to GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC |
| `make top-handoff` | The same for the top, on the tile's views |
| `make tile-picture top-picture` | Pictures of the layouts |
| `make signoff` | Both levels from a clean checkout, `signoff run` on each, the project's own checks, then the hand-off folder |
| `make handoff` | The hand-off folder `build/handoff/` with its manifest (doc/integration.rst) |
| `make release` | `signoff run --release` at both levels on the signed-off build, then the hand-off folder |
| `make own-checks` | The project's own checks on the built layouts |
| `make ci` | What CI runs (see below) |

Stages save a database each and are redone only when their inputs' content
changes. The thread count is `THREADS` (8 by default), and a run repeats
exactly at a fixed count.

## Testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the Python tests of the model and the checks, `signoff run
--only lock,design,bench,coverage,mutants` on both levels, the tile's flow through
global placement with its placement gate and floorplan check, the tile's
equivalence against the RTL, and `signoff run --early` on the tile's placement
and on the top's synthesized netlist. The top's synthesis reads the tile's slow
Liberty view, so CI also lays the tile out to its views.

The top's function run takes most of the time, so `make ci` gives it one make job
and runs the other checks in turn in a second one. The counts are fixed, so that
CI repeats exactly and takes about seven cores. The top's function run gets four
cores, and synthesis, layout and the other sign-off runs three. Each sign-off run
writes its own folder under `build/signoff-runs/ci`.

`.ci/run` passed in a fresh clone with an empty HOME at commit `c58fb6e` in 12.4
minutes, against the aim of 20, while other runs shared the machine (a mean load
average of 8.8 on 15 cores, CI's own included). The top's function run took all
12.4 minutes, and the other checks finished beside it after 4.7. Its mutant check
spends 5.6 minutes preparing the mutated design for its equivalence proofs on one
core, then 5.4 trying and simulating the mutants on four. The serial `make ci`
before this took 21.4 minutes at commit `1836116`, beside the release build S6.
