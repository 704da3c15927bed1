ECO 3: the wordline boundary (release 1.4)
===========================================

Up to ECO 2 the advance control takes the next wordline's first cell at window
step 0 while cells of the previous wordline may still be in the pipeline. From
then on the advance waits for the new wordline's input, so a pause early in that
wordline holds the old one's last LLRs for its whole length. A controller that
sends A and the first beats of B and then waits for A's last LLR waits for ever.
ECO 3 keeps B's first cell out until every cell of A has been collected, and
makes the change in metal on the ECO 2 tops (specification, section "ECO 3").

All runs below are on build B2, this period's rebuild of both grades from empty
build folders at ``0377110`` (about five minutes a grade). Every final DEF of the
earlier levels has B1's hash (tile ``c5c65500799c``, top ``ac368043735e``, ECO 1
``02345bc8552f``, spare tile ``6bd7b69e9b2f``, spare top ``4ec40b430d71``, ECO 2
``a8b4f77dd511``; at 1.0 GHz ``c092adfadffa``, ``174eef0e2c11``, ``b748469ad951``,
``a2a6e9b9db1b``, ``3f6614f458ec``, ``714bbdfb92ec``), and they stayed so through
the changes to the ECO scripts below. The ECO 3 tops' final DEFs are
``bd9f27b5a7f1`` (900 MHz) and ``1790882df1a6`` (1.0 GHz).

The fault first
---------------

The top testbench of ECO 3 (``build/eco3/tb/icd_top_tb.sv``, from ``eco/eco3.patch``)
numbers wordlines as they are accepted and counts each wordline's own input gaps.
A beat with no LLR stall since the scoreboard was last empty must leave exactly
L after its acceptance if its own wordline had no gap after it, and within L plus
those gaps otherwise; ``FIGURE latency_cycles`` is the largest latency of the
beats judged exact. The ``gaps`` run ends with the boundary cases on SEG_LEN 37
(11 pads) and 48 (none): B's first k beats (k = 0, 1, 3, 9 and SEG_LEN - 1), a
pause of g cycles (1, 2, 5, 16, 40 and 120), and a controller that waits for A's
last LLR, back to back and as the first wordline after CTRL.run is set again.
The testbench was written from the specification by an engineer who had not
written the RTL, and without reading the RTL's decision logic.

``make eco3-fault`` runs its twelve runs on the RTL of releases 1.1 and 1.3 and on
release 1.4 without ECO 3 (the ECO 2 patched RTL and the ECO 2 top's synthesized
and final netlists). An expected
failure counts only where a line of the run gives a latency or take-edge
message, so a run that cannot start is no failure (the first form of the check
counted missing case files as failures, and was mended before its first
verdict). Runs F4 (900 MHz) and F5 (1.0 GHz):

.. code-block:: text

   pass  case gaps: release 1.4 final netlist: fail, expected fail, 3.5 s: ERROR at 18673.816 ns:
         accepted wordline 80: last beat accepted at edge 16732, not taken by edge 16793 while the
         source holds the next wordline after 1 beats
   pass  case registers: release 1.4 RTL: fail, expected fail: beat 38 (accepted wordline 0,
         cell 1): accepted at edge 14425, llr_valid set at edge 15090, expected edge 14485, with no
         input gap in its wordline since
   12 passed, 0 failed

At 900 MHz six runs fail on release 1.3 and on release 1.4 in each of its three
states (``stalls`` at both seeds, ``gaps``, ``registers``, ``extreme`` and
``reconfigure``), and the other six pass. Which random runs meet a pause at a
boundary depends on the period and on the release's register timing: at 1.0 ns
the first ``stalls`` seed meets none on releases 1.3 and 1.4, and on release 1.1
the second seed meets none at either period while ``aligned`` meets one at 900 MHz
only. F5 expects those sets (the first 1.0 GHz run, which expected six, failed on
that case alone). ``gaps``, ``registers``, ``extreme`` and ``reconfigure`` fail on
every old release at both grades. The workload has no input gap, so release 1.4 still prints
``FIGURE latency_cycles 60`` there; a copy of the testbench with a 16-cycle pause
in the workload's second wordline printed 76 on release 1.4 and 60 with ECO 3
(not part of the project).

The patch
---------

``eco/eco3.patch`` changes ``icd_top_input``: every last cell sets the closing
flag, and a boundary hold keeps the registered sr_ready low while a cell is
uncollected and the next beat would be a wordline's first. The window-step
counter of the closing condition goes. An assertion in ``icd_top_advance``
watches that a first cell is taken only into an empty pipeline. On RTL the
twelve runs of the released testbench and of the new one pass, and the workload
gives 8,256 cycles a wordline (8,196 before).

Three forms were tried on the layout before this one, each judged at the final
timing of the edit (the flow's own timer, SS setup and FF hold of the top; X1 to
X4 at 900 MHz, X5 at 1.0 GHz):

======  =================================================  ============  ========  =============================
Trial   Change                                             Spares        Setup     Hold
======  =================================================  ============  ========  =============================
X1      the first RTL form (the step W - 1 opening gated   22 bound      -211.7    +12.5
        by an empty pipeline), its cone resynthesised
        onto spares, reused nets proved by the solver
X2      hold term ``accepted && at_last || draining &&     3             +43.3     -17.0 (sr_valid taken in
        first`` on the ready gate's early input, sr_valid                          front of its hold buffers)
        after the port buffer
X3      the same, sr_valid behind its hold buffers         3             +13.2     +12.5
        (``@2``: +7.3)
X4      closing set by every last cell (one input tied),   2             +47.5     +12.5
        hold ``draining && first``
X5      X4 at 1.0 GHz with the count's net through a       4             +33.1     +13.0
        spare buffer near its driver
======  =================================================  ============  ========  =============================

X1's cone put five levels of x1 spares on the path from the advance decision to
sr_ready's register, which ends one of the top's worst paths (+48.8 ps in the ECO 2
top). Before the solver was used, the cut rejected every net of more than twenty
leaves and cut a cone of 30 cells, which mapped onto 70 spares, 40 of them AND2
where the top has 13. A variant with
``ready_q && at_last`` in place of ``accepted && at_last`` needed no sr_valid, but
it lowers sr_ready for a cycle while the last beat is due and not offered, and the
new testbench caught the extra cycle in six runs. X4 is the patch.

At 1.0 GHz X4 first took the pipeline count's OR from an AND4 84 um away, on a
+35.4 ps path, and the setup went to -37.6 ps (``u_distribute.lt_data[123]``).
The choice now takes the net that passes nearest the gate (a BUFx6f copy with a
load 6 um from it), and the setup is +32.0 ps against the ECO 2 top's +32.7 ps.
That layout (DEF ``1790882df1a6``) is the one that S25 and O6 read. Its new branch
left the net at about (22.5, 14.7) um, and the router moved a stretch of
``_2970_`` beside it, a net of a worst clk_core path, so the layers check failed
(O6). Marking the worst nets as not to be touched before the detailed route did
not keep the router off it (a trial outside the flow). In X5 the net enters the
cone through a spare buffer near its driver, the free BUFx2 nearest it
(``spare_g07_buf``, ``flow/eco3/hold_g1000.toml``): the branch is short and the
long wire to the cone hangs on the buffer. The edit then rewires 43 nets instead
of 96, none of a worst clk_core path, and the flow's setup is +33.1 ps (DEF
``7eb2617ed847``, commit ``6bf5f03``). The 900 MHz layout is unchanged.

Final patch (``build/LEVEL/reports/bind.rpt``, ``cut.rpt``, ``eco_change.rpt``):

=========================  ======================================  ======================================
Item                       ``icd_top_eco3``                        ``icd_top_g1000_eco3``
=========================  ======================================  ======================================
Injected pin               ``u_input._0673_/B`` (AND3 in front     ``u_input._0658_/B``
                           of ``u_input.ready_q``)
Spares                     INV, AOI21 of group g06                 INV, OAI21, INV of group g06, and
                                                                   the BUFx2 of group g07
Tied pin                   ``u_input._0669_/A1`` to 0              ``u_input._0646_/A2`` to 1
Cells taken out of use     4                                       5
Nets rerouted              20                                      28
Cells added, removed,      0, 0, 0, 0                              0, 0, 0, 0
resized, moved
Proof                      ready_q and closing next states equal   the same
                           the resynthesis, by the SAT solver
Setup, hold (flow)         +47.5, +12.5 ps                         +33.1, +13.0 ps (X5)
=========================  ======================================  ======================================

``tests/test_spare_patch.py`` shows the proof failing on a wrong hand cone, the
count's OR refused where only worst-path nets carry it, a solver that cannot run
failing the step, and the decoy of the ECO 2 cut disproved instead of skipped.
``tests/test_powerup_bench.py`` shows an expected failure with the wrong message
failing the check.

Sign-off and own checks
-----------------------

======  ========  =========================================  ===================================================
Run     Level     What                                       Result
======  ========  =========================================  ===================================================
S26     tile      ``icd_tile_spare`` on B2, 521 s            PASS, 29 passed, setup +49.8 ps, hold +13.3 ps
S27     tile      ``icd_tile_g1000_spare`` on B2, 501 s      PASS, 29 passed, setup +33.9 ps, hold +14.4 ps
S24     top       ``icd_top_eco3`` with ``-r``, 1,232 s      PASS, 30 passed, setup +48.1 ps, hold +12.5 ps,
                                                             8,256 cycles, latency 60, 166.66 mW
S25     top       ``icd_top_g1000_eco3`` with ``-r``,        FAIL, 29 passed, goals: wordline_energy_uj 1.5592
                  2,632 s                                    (at most 1.552); setup +32.3 ps, hold +13.0 ps
S29     top       ``icd_top_g1000_eco3`` with ``-r``,        OPEN, 29 passed, goals: wordline_energy_uj 1.5592
                  X5's layout, 1,316 s                       (at most 1.552, pending); setup +33.5 ps, hold
                                                             +13.0 ps
O5      top       ``make eco3-own-checks``                   every check passes (below)
O6      top       ``make eco3-own-checks GRADE=1000``        the layers check fails; every other check passes
                  on S25's layout
O6b     top       ``make eco3-own-checks GRADE=1000``        every check passes (below), 221 s
                  on X5's layout
R8      all       ``make release`` on S28's build, at        SIGNOFF PASS at all seven levels of the 900 MHz
                  ``6b5e982``, 6,961 s                       grade (excerpt below)
EM4-5   top       ``make eco3-mutants``, both grades         6 of 6 mutants of ECO 3's lines killed
EM6     top       ``make eco3-mutants-equivalent``           fails as it must: the equivalent change survives
======  ========  =========================================  ===================================================

The own checks of the ECO 3 tops (O6b on X5's layout, O6 on S25's):

==============================  ==============================  ==============================
Check                           ``icd_top_eco3`` (O5)           ``icd_top_g1000_eco3`` (O6b)
==============================  ==============================  ==============================
Floorplan, spares in use        pass, 10 of 191 in use          pass, 12 of 191 in use (11 in
                                                                O6)
LEF against the ECO 2 top's     equal                           equal
Nets of worst clk_core paths    none rewired                    none rewired (O6: ``_2970_``
                                                                rewired, fail)
Vt mix (SLVT, RVT)              0 %, 99.36 %                    0.52 %, 98.98 %
Scan shift                      208 chains pass                 208 chains pass
Flat setup / hold               +44.3 / +12.5 ps                +33.1 / +13.0 ps (O6: +32.0 /
                                                                +13.0 ps)
clk_core skew                   66.8 ps                         87.0 ps
Leakage at TT                   70.1 uW                         109.2 uW
IR sum VDD / VSS                1.00 % / 1.15 %                 1.19 % / 1.30 %
Layout against sign-off         within 0.6 ps                   within 0.4 ps
Hand-off constraints            within 3.8 ps                   within 0.4 ps
Power-up orders, four states    pass                            pass
ECO 2 testbench (RTL, final)    12 of 12 each                   12 of 12 each
ECO 3 testbench (RTL, synth,    12 of 12 each                   12 of 12 each
final)
==============================  ==============================  ==============================

In S25's 1.0 GHz layout the router, while it routed the pipeline count's net
(net5064) to its new spare load, moved a short stretch of ``_2970_`` at about
(22.6, 14.5) um, a net of a worst clk_core path (+35.4 ps in the ECO 2 top); its new
wires are a little shorter. Marking the worst nets as not to be touched before the
detailed route did not keep the router off it (a trial outside the flow). The
layers check holds every net of those paths to its wires and failed (O6). X5's
layout takes the count's net through a spare buffer, and there no net of a worst
clk_core path is rewired (O6b).

S29 is the sign-off run of X5's layout, at ``04663cb``, whose files for that level
are those of ``6bf5f03``. Every check but goals passes, with setup +33.5 ps and
hold +13.0 ps (S25: +32.3 and +13.0 ps), 27 of 30 mutants of the draw caught, and
the same wordline, latency and power as S25, so the energy goal fails as before and
the level reads SIGNOFF OPEN with the pending row. Its own checks (O6b) all pass.

S24 and S25 ran on the files of ``000a605``. Against the ECO 2 tops (S18, S19) the
figures are the same but for the wordline (8,256 against 8,196 cycles), the power
(166.66 against 166.67 mW, 188.86 against 188.87 mW) and the 1.0 GHz setup (+32.3
against +33.0 ps). Sign-off's mutant draw at each ECO 3 top gave 27 of 30, and
coverage stays 100 % of lines and branches.

``make eco3-mutants`` changes the boundary hold and the closing term in six ways
(no hold, the hold inside a wordline, the hold on an idle pipeline, the wrong side
of the boundary, the hold raising sr_ready, a last cell that does not close). The
testbench kills each in its workload run, three of them through the assertion in
``icd_top_advance`` that a first cell enters only an empty pipeline and three by
the watchdogs (EM4, EM5). A seventh change, ``closing_accepted = at_last``, is
equivalent: while closing is set, sr_ready is low and no beat is accepted, so the
closing term is 0 wherever closing_accepted is read. It survives, and the check
fails on it as it must (EM6).

The energy of a wordline at 1.0 GHz is the power times the wordline time. The
tiles count at their own runs' 11.1 mW each, and the top's own share hardly moves
with the drain, so the energy rises with the wordline time, from 1.5480 to 1.5592
uJ. Meeting 1.552 uJ needs 187.98 mW, 0.88 mW or 8 % under the top's own power,
which a metal-only change cannot give. The miss stands in signoff/pending.

The release run at 900 MHz
--------------------------

R8 ran ``make release`` in the clean checkout of S28 at ``6b5e982``, on S28's build:
``signoff run --release`` at each of the seven levels, then the hand-off folders of
ECO 1, ECO 2 and ECO 3. The last line of each run:

::

    SIGNOFF PASS icd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS icd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS icd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS icd_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS icd_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS icd_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS icd_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults

With S28, ``make signoff`` and ``make release`` of the 900 MHz grade have passed at
one commit, and release 1.4 is declared at 900 MHz at ``6b5e982``. At 1.0 GHz the ECO 3
top became a new layout for the energy goal, and release 1.4 is declared there at
``6055508`` (runs/14-energy-1000.rst, runs/releases.rst).

Review
------

The change was reviewed after it was made (doc/design_review.rst, WB-1 to WB-5).
The review found the energy miss, the cost's dependence on W (8,272 cycles at
W = 16), a wrong case of the first rule for the next wordline's acceptance edge,
a sentence that an LLR stall made false, and the interface's release wording. It
ran its own bench on the patched RTL at W = 12, 13 and 24 with SEG_LEN 1 to 30,
core resets, CTRL.run toggles, idle-only writes and random traffic, and found no
case where a first cell entered an occupied pipeline, no deadlock and no latency
above L without a stall. Its bench is not part of the project.

What failed or went unchecked
-----------------------------

- The 1.0 GHz ECO 3 top misses its energy goal (S25, and S29 on X5's layout), so
  it is not signed off and release 1.4 cannot pass ``make release GRADE=1000``.
- At 1.0 GHz neither ``make signoff GRADE=1000`` nor ``make release GRADE=1000``
  has been run with ECO 3. At 900 MHz both passed at ``6b5e982`` (S28, R8).
- Sign-off's mutant draws hold none of ECO 3's lines; the project's own six are
  killed, three of them only through an RTL assertion, which the netlists lack.
- At 1.0 GHz one net of a worst clk_core path was rewired in S25's layout (O6),
  not in X5's (O6b).
- The testbench's check is exact only for beats with no gap of their own wordline
  after them and no LLR stall since the scoreboard was last empty; other beats
  are held to a range or to L or more. The directed boundary cases run with
  llr_ready high only.
- The rule for D was simulated at W other than 12 only in the review.
