# Chiffchaff-ICD

Chiffchaff-ICD is the two-dimensional intercell-interference soft detector of an
SSD controller. It takes soft reads of a TLC wordline and of its neighbour
wordline, sixteen cells per cycle, and returns max-log a posteriori LLRs for the
three bits of every cell. It is one hard macro on ASAP7 with no SRAMs. The top
`icd_top` holds sixteen copies of the hardened tile `icd_tile` in a 4 x 4 array,
and each tile runs an eight-state sliding-window trellis (W = 12) along its own
segment of the wordline. The macro comes in two speed grades with the same RTL,
outline and pins, clk_core at 900 MHz and at 1.0 GHz (`GRADE=1000`).

The macro that ships is release 1.3 (commit `043e446`), whose ECO 1 tops
`icd_top_eco1` and `icd_top_g1000_eco1` sit on the grades' released tiles. Every
figure below comes from that release's runs, named in each row. Release 1.4 is
under way and not signed off. Its levels are being built, and no figure of them
is recorded yet.

![The routed ECO 1 top with its sixteen tiles](doc/images/icd_top_eco1_small.png)

*`icd_top_eco1` (418.716 x 413.640 um) with its sixteen tiles, drawn from the
final layout of run E1 by flow/top/picture.tcl (`make eco-picture`) and scaled to
a third by the command under Building.*

## Targets and results

| Target | Limit (900 MHz, 1.0 GHz) | 900 MHz | 1.0 GHz |
|---|---|---|---|
| Sign-off at every level | SIGNOFF PASS, release bars | tile, top, ECO top (S14, R6) | tile, top, ECO top (S15, R7) |
| Setup at SS (goal) | at least +40 ps, +25 ps | top +47.9 ps (E1), tile +49.8 ps (S8) | top +33.3 ps (E2), tile +34.0 ps (G11) |
| Hold at FF (goal) | at least +10 ps | top +12.5 ps (E1), tile +13.3 ps (S8) | top +13.0 ps (E2), tile +14.4 ps (G11) |
| Flat setup / hold (own check) | within 15 ps of the top alone / at least +10 ps | +47.6 (top +47.9) / +12.3 ps (E1) | +32.9 (top +33.3) / +13.0 ps (E2) |
| Wordline time, latency | at most 8,270 cycles, 4W + 12 | 8,196 cycles, 60 (S8) | 8,196 cycles, 60 (G11) |
| Power at TT, energy per wordline (goals) | below 170.5 mW, at most 1.552 uJ | 166.5 mW (E1) | 1.5469 uJ (E2) |
| Block leakage at TT (own check) | at most 80 uW, 180 uW | 69.6 uW (E1) | 108.7 uW (E2) |
| Top's own placed cells (goal) | at most 24,000, 26,000 | 23,715 (E1) | 25,418 (E2) |
| Top's own cell area (goal) | below 3,988 um2 at 900 MHz | 3,531.4 um2 (E1) | 3,599.0 um2 (E2) |
| Tile utilisation | 62 % +- 2 | 62.1 % placed (S8) | 63.5 % (G11) |
| IR-drop sum of both levels (own check) | at most 3 % per rail | VDD 1.00 %, VSS 1.15 % (E1) | VDD 1.19 %, VSS 1.30 % (E2) |
| Vt mix: SLVT, RVT | at most 25 %, at least 35 % | top 0 %, 99.35 % (E1), tile 0.00 %, 97.72 % (S8) | top 0.53 %, 98.97 % (E2), tile 0 %, 89.96 % (G11) |
| clk_core skew across the hierarchy | at most 100 ps | 66.8 ps (E1) | 87.0 ps (E2) |
| Scan chains, shift simulation | at most 500 flops, every chain | 208, longest 251, pass (E1) | 208, longest 251, pass (E2) |
| Line and branch coverage | at least 90 % | 100 % / 100 % (E1) | 100 % / 100 % (E2) |
| Mutants at the ECO top, release draw | at least 26 of 30 | 26 of 30 (R6) | 26 of 30 (R7) |
| LEF against release 1.1's (own check) | equal | equal (E1) | equal (E2) |
| DRC windows, seeds 2 and 3 | no judged marker | none (D15, D16) | none (D17, D18) |
| Power-up orders in four states (own check) | every order passes | pass (E1) | pass (E2) |

The top's figures are sign-off's and the own checks' on the builds of runs E1 and
E2 (scripts of `0229e25`), whose final DEFs S14 and S15 rebuilt at `043e446`. The
tiles are release 1.1's (S8) and release 1.2's (G11). Release 1.4's figures are
pending its runs and will stand beside these. Earlier releases, their full target
tables and the clock trees are in [runs/releases.rst](runs/releases.rst).

## Closed

- Release 1.3 signed off every level of both grades from clean checkouts at
  `043e446` (S14, S15) and passed the release bars (R6, R7), with every own check.
  Those builds rebuild release 1.1's, release 1.2's, E1's and E2's final DEFs.
- ECO 1 removes the power-up hazard of releases 1.1 and 1.2. The fault was shown on
  the released RTL and netlists first (F1), and the four-state power-up testbench
  and reset orders pass on both ECO tops' netlists. The ECO tops keep ports, pins,
  outline, placement and clock tree (33 cells added, goal 100).
- The review findings DR-1 to DR-11, R2-1 to R2-3, SG-1 to SG-3 and EC-1 to EC-4
  each have a test or run in doc/design_review.rst. signoff/pending has no rows.

## Open

- **Release 1.4 is under way and not signed off.** It adds spare cells to the base
  layers of every hardened level and then ECO 2, in metal only, on the spare tops.
  Releases 1.1 to 1.3 have no spare cells, so any later fix of them needs new base
  layers. SP-1 to SP-5 of doc/design_review.rst stay open until its runs exist.
- The first form of the ECO 2 patch (`2039c7a`) could still repeat an access. When
  the synchronised cfg_up fell at the edge at which the synchronised request rose,
  perform acted in a cycle in which done was held at 0, and the access was performed
  again once the hold ended. This was found by reading the RTL and shown by a
  simulation of the register file alone that is not part of the project. Since
  `55b1e6c` a perform raises done during the hold too. The ECO 2 power-up testbench
  is still to show the fix on the patched RTL and netlists.
- **In release 1.3 an unsampled low pulse on rst_cfg_n can repeat an access**
  (3 of 101 performs at 900 MHz and 4 of 101 at 1.0 GHz in the ECO 1 testbench's
  short_pulse case, counted by release 1.3's probe; `make eco2-fault` now shows it as
  failing assertions on release 1.3's RTL and netlists at both grades). ECO 2 is to remove it.
- Removal at the up flags is not timed. The reset pins keep the released hold
  exception, whose reason covers the up flags (runs/11-eco1.rst).
- Sign-off runs the power-up testbench only in its coverage and mutant checks,
  and the fault shows only in four-state runs. Its short pulses sit at one position
  per clock, with one seed and phase a case, and it compares no LLR values.
- Mutant survivors at the tops are 2, 4, 11, 100 and the tile's read-tag reset
  value, which changes an output only for a stream that the specification does not
  define. At a release the ECO's survivor 17 stands too (26 of 30, the bar). The
  out-of-memory killer ended the mutant check's equivalence proofs at `icd_top` and
  `icd_top_eco1` in S14 and R6 (and R4), and at `icd_top_g1000` in S15, so those
  survivors were not tried for equivalence.
- At 1.0 GHz the energy margin is 0.3 % (1.547 against 1.552 uJ), the top's last
  global route leaves 13 edges over capacity (detailed routing clears them), and
  the hold allowances, larger than the flat reading needs, were not lowered.
- The top places 23,689 own cells (23,715 with ECO 1) against a planning estimate
  of about 14,000 (about 2,900 hold cells and 3,200 buffers to the tiles).
- The Liberty views' port arcs were not compared with the budgets one by one. The
  hand-off SDC fixes each budget's reference register at SS, so at FF it can sit a
  few ps from sign-off's (doc/integration.rst).
- The top's locked bench took 42 s on a loaded machine at release 1.0, against the
  40 s that the mutant check asks.
- At 900 MHz the Vt recovery returns cells to RVT only, and no SLVT cell is used.

## Power-up rule

| Release | Reset and release order | A low pulse that no edge of its clock samples |
|---|---|---|
| 1.1 and 1.2 | Each reset low for at least two cycles of its running clock, and rst_core_n low until rst_cfg_n has been sampled low at two clk_cfg edges, with both clocks running | Resets nothing |
| 1.3 (ECO 1) | Each reset low for at least two cycles of its running clock, the two low periods overlapping, then release in either order, and either clock may start late | Resets nothing and can delay the handshake. On rst_cfg_n during an access it can make the core perform the access twice |
| 1.4 (ECO 2, planned, not signed off) | As 1.3 | Repeats no access, loses none and acknowledges none unperformed. It can delay the handshake, by a bound that is to be stated from the ECO 2 testbench |

Releases 1.1 and 1.2 stay buildable (`make handoff-start`) and need their stricter
order. The exact edges are in the Chiffchaff-ICD interface, section "Resets and
clocks".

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
| `make tile-handoff` | The tile from RTL to GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC |
| `make top-handoff` | The same for the top, on the tile's views |
| `make tile-picture top-picture` | Pictures of the layouts |
| `make signoff` | Both levels from a clean checkout, `signoff run` on each, the project's own checks, then the hand-off folder |
| `make handoff` | The hand-off folder `build/handoff/` with its manifest (doc/integration.rst) |
| `make release` | `signoff run --release` at every level (tile, top, ECO level) on the signed-off build, then the hand-off folder |
| `make own-checks` | The project's own checks on the built layouts, `make check-correlation` (layout timing against sign-off) among them |
| `make top-sdc` | The top's hand-off constraints of both modes, with each port budget's reference register written out (build/icd_top/sdc) |
| `make check-handoff-sdc` | The top alone at SS under the hand-off constraints, against its sign-off setup (within 15 ps) |
| `make ci` | What CI runs (see Testing) |
| `make signoff GRADE=1000` | The same for speed grade 1000, into `build/icd_tile_g1000` and `build/icd_top_g1000` (`handoff`, `release`, `own-checks` and every level target take `GRADE=1000` too) |
| `make check-lef` | Each level's abstract against release 1.1's outline and pins |
| `make signoff`, ECO part | After the start levels: the ECO on the start's final database (`make eco-finish`), `signoff run` on `icd_top_eco1`, its own checks (`make eco-own-checks`) |
| `make eco-fault`, `make eco-powerup` | The power-up testbench in four states: it must fail on the released RTL and netlists, and pass on the patched RTL and the ECO level's netlists |
| `make eco2-fault`, `make eco2-powerup` | ECO 2's power-up testbench, which counts the core's performs of every access, in four states: it must fail on release 1.3's RTL and netlists, and pass on the ECO 2 patched RTL and the ECO 2 level's netlists |
| `make handoff-start` | The start level's hand-off views, as released before the ECO, into `build/handoff_start/` |

`build/` holds every built file and is never committed. Stages save a database
each and are redone only when their inputs' content changes. The thread count
`THREADS` (8 by default) is one of those inputs, and a run repeats exactly at a
fixed count.

The picture above is `make eco-picture`'s 1200 x 1184 pixels averaged over 3 x 3:

```sh
${PYTHON_EXE:-/opt/eda/bin/python3} - <<'EOF'
import struct, numpy, klayout.lay as lay
source = lay.PixelBuffer.read_png("build/icd_top_eco1/final.png")
width, height = source.width() // 3, source.height() // 3
pixels = numpy.frombuffer(source.to_bytes(), numpy.uint8, offset=8).reshape(source.height(), source.width(), 4)
blocks = pixels[:3 * height, :3 * width].reshape(height, 3, width, 3, 4).astype(numpy.uint32)
small = ((blocks.sum(axis=(1, 3)) + 4) // 9).astype(numpy.uint8)
picture = lay.PixelBuffer.from_bytes(struct.pack("<II", width, height) + small.tobytes())
picture.transparent = False
picture.write_png("doc/images/icd_top_eco1_small.png")
EOF
```

## Testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses.
It runs the Python tests of the model and the checks, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the tile's flow through global
placement with its placement gate and floorplan check, the tile's equivalence
against the RTL, `signoff run --early` on the tile's placement and on the top's
synthesized netlist, `signoff run --only lock,design` on both levels of speed grade
1000, `signoff run --only lock,design,bench` on `icd_top_eco1` (make applies the
patch first) and `--only lock,design` on `icd_top_g1000_eco1`. The top's synthesis
reads the tile's slow Liberty view, so CI also lays the tile out to its views.

`.ci/run` last passed in a fresh clone with an empty HOME at `95c1aa5` (release
1.3's documents) in 13.3 minutes (797 s), against an aim of 20. The CI rows of
runs/README.rst give every measurement.
