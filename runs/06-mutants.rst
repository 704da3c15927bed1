Mutant draws at closure
=======================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. Each level was drawn twice after the RTL freeze and the step
counter fix: the default draw, which every sign-off run repeats, and a second
draw with ``--seed 2``. Each draw ran with ``signoff run signoff/NAME.toml
--only mutants`` into its own folder, on the benches at commit 0b04d2f.

========  =======  ============  ================  ==================
Level     Draw     All (bar 26)  Control (bar 14)  Survivors
========  =======  ============  ================  ==================
icd_tile  default  30 of 30      20 of 20          none
icd_tile  seed 2   30 of 30      20 of 20          none
icd_top   default  27 of 30      18 of 20          2, 4, 11, 100, 107
icd_top   seed 2   28 of 30      20 of 20          17, 19
========  =======  ============  ================  ==================

At the earlier draw the top's survivors were 3, 5, 6 and 11. The step counter
fix moved the draw, and 3, 5 and 6 are now caught by the existing runs. Every
survivor that remains is worked out below. The check's own proof, which sets
aside mutants that change no output, did not decide any of them at the top: it
noted that the design is too large (and once that Yosys was killed), so those
mutants count as survivors.

New tests
---------

* Tile, ``+test=memoryless``. With every row of the level table equal, each
  cell's LLRs follow from its own read, so the bench computes them itself.
  Directed read pairs make the backward recursion choose between two close
  candidates for one state. It catches the seed-2 draw's mutant 20 (a
  comparison of the backward recursion's compare-select stuck at 1), which
  fails with ``LLR 2 at edge 151: got 4203, expected 421b``.
* Top, drain sweep in ``+test=extreme`` and ``+test=aligned``. Wordlines are
  streamed with gaps swept around the latency and the sink always ready, and
  every beat must keep the latency of 60 cycles. It catches the seed-2 draw's
  mutant 8 (bit 3 of the advance step stuck at 0 in the wrap test), which
  fails with ``beat 20: latency 63 without a stall, expected 60``.
* Top, single-cell wordlines in ``+test=gaps``. SEG_LEN = 1 is written and 26
  one-cell wordlines are checked against a closed form of the specification's
  formulas. It catches the seed-2 draw's mutant 96 (the one-cell segment test
  stuck at 0), which fails with ``no LLR beat for 3000 cycles with 26
  outstanding``. The closed form was seen to fail on a copy of the bench that
  wrote one COEF value off by one (14 mismatches).

Survivors that no test at the top can catch
-------------------------------------------

* 11 (default): ``carry_d[2]`` inverted in one coupling multiplier. The sign
  constant's bit 2 is 0, so the change reaches only ``carry_e[3]``. Only
  ``carry_e[13:5]`` is registered, and bits 4 to 0 feed only an assertion,
  which mutant builds leave out. The bit has no load.
* 19 (seed 2): in tile (1, 0), the forward port's bank compare for offset 10
  and bank 0 stuck at 1. The read select is a chain in which the last match
  wins, and the (bank 0, offset 10) entry comes before every other bank's
  offset-10 entry. Whenever the mutated term is true the offset is 10, so
  either the bank is 0 and the same entry is chosen, or a later entry of the
  right bank overrides it. The selected word never changes.
* 2, 4 and 107 (default): a bank-valid bit stuck at 1 in tile (2, 0), a
  reorder entry-valid bit stuck at 1 in tile (2, 1), and a read-tag reset value
  stuck at 1 in tile (0, 3). Each only adds llr_valid pulses, with reloads of
  llr_data from unchanged entries, in a tile other than tile 7. The top takes
  its beat strobe from tile 7 alone and reads every tile's LLRs only in the
  cycle after that strobe, so none of them reaches a top output. Inside the
  tile they show at the tile's own llr_valid pin, which the tile bench checks,
  and the RTL assertion that all sixteen tiles' valid bits are equal catches
  them in simulation (mutant builds leave assertions out). For 107 the same
  change in a scratch copy of the tile (the backward port's live tag) fails
  the tile bench.
* 100 (default) and 17 (seed 2): a tile's table write enable stuck at 1, and
  the top's level-table write strobe forced to 1 during a core reset. Both
  only add writes of the current table address and data. Address and data
  change only in a cycle with a real write, after which the entry already
  holds that data, and from a start of zeros every entry holds zero. The extra
  writes therefore rewrite the stored value. From an arbitrary power-up state
  they could change an entry before its first write, which the interface
  forbids reading (every table is written before the first wordline). The
  tile bench catches the same enable stuck at 1 in all ten of its runs.

Seven read-tag reset values of the tile (the earlier control survivor 107)
were also tried one by one in a scratch copy. The backward live bit fails the
tile bench. Five others cannot change an output, since the backward window
that they reach is not yet live when the first LLR leaves. The forward first
bit changes an output only for a stream that continues a segment without a
cell tagged first after a reset. The specification defines no LLRs for such a
stream and the top never sends one, so no test is written for it. It stays a
listed weakness.

The earlier claim about the tile's step counter (bit 4 stuck at 0 at W = 12)
was right: the count never exceeds 11, so the bit was always 0. It was a flop
that served no function, and the counters are now clog2(W) bits wide.

What was not done
-----------------

The bench check of the top took 42.4 s on the loaded machine after the new
phases, above the 40 s that the check asks for all runs together. Most of it is
the simulator's build. It was 39.4 s before, on a machine whose load was not
recorded.
