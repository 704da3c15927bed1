ECO 1: the register domain's reset at power-up
==============================================

The reset check of speed grade 1000 showed that in both released grades the core
domain can leave reset while the register domain's request flag still holds its
power-up value, and take it as a register write. Release 1.3 fixes this with up
flags on both sides of the register handshake (Chiffchaff-ICD specification,
"ECO 1: register-domain reset at power-up"), made as a functional ECO on each
grade's released top database. The tiles, the outline, the pins and the placement
stay as released.

The fault on the release
------------------------

The patch's power-up testbench and the four-state reset check's new power-up
orders were run on the released RTL and the released top's netlists first (run F1
at ``0c170e4``: ``make eco-fault``, ``make GRADE=1000 eco-fault`` and ``make
check-reset-orders`` on the released netlists, folders ``build/checks_icd_top_eco1/powerup``
and ``build/checks/reset_orders_released_*``). Both show the fault at both grades.

=============================  ===========================  ======================================
Design                         Power-up testbench           Reset check (four-state, outputs)
=============================  ===========================  ======================================
Released RTL                   late_core_clock fails        not run (the check reads netlists)
Released synthesized netlist   order_core_first and         core_first and late_core_clock fail
                               late_core_clock fail
Released final netlist         the same                     the same
=============================  ===========================  ======================================

The first lines, 900 MHz (1.0 GHz gives the same lines, with order_core_first's
first one at 12.500 ns):

::

  late_core_clock, released RTL:
    ERROR at 134.370 ns: cfg_ack became unknown
    ERROR at 3316.370 ns: no cfg_ack for the access to 0x0008
  order_core_first, released final netlist:
    ERROR at 13.900 ns: sr_ready became unknown
    ERROR at 97.600 ns: read 0x0000 gave 0x0000000X, expected 0x00000000
    ERROR at 177.600 ns: read 0x0008 gave 0x0000xxxx, expected 0x00002000
  reset check, released synthesized netlist:
    FAIL  sr_ready known (core_first): 1079 of 1082 clk_core cycles unknown after rst_core_n ends,
          first known in cycle 3, first unknown at 14.456 ns (x)
    FAIL  cfg_ack known (late_core_clock): 553 of 559 clk_cfg cycles unknown after rst_cfg_n ends,
          first known in cycle 3, first unknown at 132.000 ns (x)

In order_core_first the released RTL passes: every register that takes the
undefined write is loaded under an ``if``, and the simulator takes an unknown
condition there as false, so only the netlists show it. A probe that looked inside
the RTL (not part of the testbench) saw the core act on the undefined request for
one cycle at 900 MHz and three at 1.0 GHz. The released design also fails the
testbench's order_cfg_first case, which is the release's own order, because it
acknowledges an access held from power-up five clk_cfg edges after the core leaves
reset, where the ECO holds that to eleven at the earliest. In Verilator, as
sign-off runs benches, the released RTL passes every case, from zero, random and
all-ones starts, so only the four-state runs tell the release from the ECO.

The patch
---------

``eco/eco1.patch`` changes four RTL files, adds ``rtl/icd_sync_clear.sv`` and the
testbench ``tb/icd_top_powerup_tb.sv``. make applies it to a copy of the frozen
RTL in ``build/eco1``. Each domain's up flag is a flop with an asynchronous clear
from its own pin, set at the first edge out of reset. The core synchronises
``cfg_up`` and holds both stages of the request synchroniser at 0 while it is low.
The register domain synchronises ``core_up`` and holds its count of quiet done
cycles at 0 while it is low. Synthesis of the patched RTL with the released script
gave 6 more registers (3,778) at both grades.

The steps
---------

===================  ==================================================  ==========================================
Step                 Command and result                                  Log (900 MHz; grade 1000 in
                                                                         ``build/icd_top_g1000_eco1``)
===================  ==================================================  ==========================================
Patch and synthesis  ``make eco-synth``: 14,690 cells at 900 MHz,        ``build/icd_top_eco1/synth.log``
                     14,822 at 1.0 GHz
Cones                ``make eco-cones``: 12 elements changed (6 new),    ``build/icd_top_eco1/reports/cones.rpt``
                     22 pins, 29 cells, 10,511 sinks compared, 5 s
Edit and route       ``make eco-edit``: 33 cells added, 7 (9) removed,   ``build/icd_top_eco1/edit.log``,
                     41 (47) fill cells taken out, 59 (61) nets'         ``reports/eco_change.rpt``
                     wires removed, 0 router markers
Finish               ``make eco-finish``: fill, extraction, timing       ``build/icd_top_eco1/finish.log``
Views, GDS, picture  ``make eco-handoff eco-picture``                    ``views_SS.log``, ``views_TT.log``,
                                                                         ``views_FF.log``, ``picture.log``
[frozen] table       ``make eco-frozen``, ``make check-eco-frozen``      ``signoff/icd_top_eco1.frozen.toml``
Sign-off             ``signoff run signoff/icd_top_eco1.toml -r``        ``build/signoff/icd_top_eco1``
Own checks           ``make eco-own-checks eco-check-handoff-sdc``       ``build/checks_icd_top_eco1``
===================  ==================================================  ==========================================

The changed sequential elements are the D pins of the request synchroniser's two
stages, the D pins of ``u_cfg_port.quiet[2:0]`` and the enable of the clock gate
that clocks them (``u_cfg_port.clockgate$_10``). The 29 copied cells are 4 scan
flops for the synchronisers, 2 up flags (DFFASRHQNx1), one tie cell for their set
pins and 22 gates. The edit adds an inverter and an AO22 in front of each up flag's
D for scan. The new flops join the chain of a register on their own clock net,
right after it, and each synchroniser's second stage follows its first. The
removed cells are the old cones of quiet and of the request synchroniser's first
stage.

Two causes were found and fixed between the first ECO and the recorded one. At
1.0 GHz the copied inverter of ``core_up``'s D loaded the core reset
synchroniser's output (``u_reset.u_core_sync.q``), which starts the grade's worst
path to ``u_distribute.lt_we[14]``, and setup fell from +34.6 to +24.8 ps in the
layout. A new load on a register output that the start buffers is now taken after
its first buffer, which gave +32.9 ps. Sign-off then failed the port-buffer item
at 1.0 GHz, because hold repair had made rst_core_n's input buffer an HB1 delay
cell and the edit had joined the up flag's clear to the port itself. The edit now
takes the port's value after such a cell too. The first edits also took out every
fill cell within 2 um of each new cell (218 and 302 cells); the fill that no new
cell overlaps is now put back under its own name.

The frozen figures
------------------

==================  ============  ====================
Figure              icd_top_eco1  icd_top_g1000_eco1
==================  ============  ====================
cells_added         33            33
cells_removed       7             9
cells_resized       0             0
cells_moved         0             0
nets_rerouted       68            98
==================  ============  ====================

Sign-off's frozen check kept ports, pins, pin order, outline, placement and clock
tree, with only the six new registers (new clock sinks) and the removed gates
excepted. It counts added gates and removed fill as no change of those items. The
router's ``detailed_route`` took about a second and left no marker, but sign-off
counted 68 and 98 rerouted nets against the 59 and 61 whose wires the edit
removed, so a few neighbours' wires moved too.

Start against ECO
-----------------

Sign-off figures of runs E1 (``icd_top_eco1``) and E2 (``icd_top_g1000_eco1``),
both at ``0229e25``'s scripts with ``--record``, against release 1.1 (S8) and
release 1.2 (G11). Flat figures, skew and leakage come from ``make
eco-own-checks``.

====================================  ===============  ===============  ===============  ===============
Figure                                Release 1.1      ECO, 900 MHz     Release 1.2      ECO, 1.0 GHz
====================================  ===============  ===============  ===============  ===============
Setup at SS (ps)                      +50.0            +47.9            +34.5            +33.3
Hold at FF (ps)                       +12.5            +12.5            +13.0            +13.0
Flat setup at SS (ps)                 +49.9            +47.6            +33.9            +32.9
Flat hold at FF (ps)                  +12.5            +12.3            +13.0            +13.0
clk_core skew at SS, func (ps)        66.8             66.8             87.0             87.0
Top's own placed cells                23,689           23,715           25,394           25,418
Cell area (um2)                       3,527.9          3,531.4          3,595.6          3,599.0
Power at TT (mW)                      166.54           166.54           188.73           188.73
Energy a wordline (uJ)                --               --               1.5468           1.5469
Block leakage at TT (uW)              69.6             69.6             108.7            108.7
Wire length (um)                      383,106          383,670          383,648          384,680
====================================  ===============  ===============  ===============  ===============

Worst setup at the top fell by 2.1 ps at 900 MHz and 1.2 ps at 1.0 GHz, and hold
did not move. At 900 MHz the worst path is now the core reset register
``u_advance.core_reset`` to ``u_input.ready_q`` (+52.6 ps in the start's layout,
+47.6 ps now): the launching register's leaf clock buffer (clkbuf_leaf_219) drives
the new core-domain flops too, its load rose from 13.9 to 18.8 fF, and the register
is clocked 2.3 ps later with a slower edge that costs its output 2.7 ps more. At
1.0 GHz the worst path stays the one from ``u_reset.u_core_sync.q`` to
``u_distribute.lt_we[14]`` (+35.7 ps in the start's layout, +32.9 ps now). The new
endpoints have wide margins in the final stage's own timing: recovery at the up flags from the reset pins is
+1,076 ps (core_up) and +1,102 ps (cfg_up) at SS at 900 MHz, and the new
synchronisers' D pins are at +860 ps or more in setup and +22.6 ps or more in hold.
Layout timing agrees with sign-off within 0.4 ps, and the hand-off constraints read
setup within 0.6 ps of sign-off in both modes at both grades.

Every own check passes at both ECO levels: floorplan and abstract, Vt mix (RVT
99.35 % and 98.97 %, SLVT 0 and 0.53 %, every clock-network cell RVT), scan shift
through all 208 chains with both resets held high (longest chain 251 flops), the
four power-up orders on the synthesized and the final netlists, flat timing in
both modes, leakage, the IR-drop sum (VDD 1.00 % and 1.19 %, VSS 1.15 % and
1.30 %), the LEF check against release 1.1's record, the correlation and the
frozen table. The power-up testbench passes every case in four states on the
patched RTL and on both ECO levels' synthesized and final netlists (``make
eco-powerup``, both grades).

What failed or went unchecked
-----------------------------

- Removal at the up flags is not timed. The reset pins keep the released hold
  exception, whose reason now covers the up flags: after a sampled reset the clear
  is released while D is still 0, and after an unsampled pulse a release near an
  edge only keeps the flag low one more cycle or not (see below). With the pins'
  input delay of 0 and no reference pin, removal would read about the clock's
  insertion delay short, so the exception was not narrowed. Recovery is timed
  under the pins' bound of one clk_core period.
- An unsampled pulse on rst_cfg_n during an access can make the core perform the
  access a second time (``make eco-perform-probe``; see below). The testbench does
  not count performs.
- The power-up testbench runs in sign-off only in the coverage and mutant checks,
  which take extra benches. Its own verdicts come from the four-state runs above.
- The first draw's mutant 17 (``core_up`` set too early) survived the first
  testbench, which had no bound on how soon an access held from power-up may be
  acknowledged. The testbench now requires the eleventh clk_cfg edge after the
  core leaves reset at the earliest, which the interface states, and fails on that
  mutant. The other survivors of the draw lie in released code.
- The testbench's short pulses sit at one position per clock, each case runs one
  seed and phase, and LLR values are not compared (the locked benches compare
  them). Four-state RTL runs that hold the reset pins low from the start, without a
  falling edge, show the up flags as unknown; the netlists do not.
- The 1.0 GHz record run was first killed by the machine running out of memory
  beside the 900 MHz run and the mutant proofs of both, and was run again.

Unsampled pulses: the up flags' reasons and a repeated perform
--------------------------------------------------------------

After release 1.3 was first declared at ``0c170e4``, the reasons of the reset pins'
hold exception (``constraints/eco1/``) and of the up flags' ``other`` crossing were
read again against the testbench's ``short_pulse`` case. They said that the clear of
an up flag is always released while D is 0. That holds after a reset that the
domain's synchroniser samples, which keeps the domain in reset for two more edges.
After a low pulse too short to be sampled, the domain never enters reset, so D is 1:
the flag is low from the pulse to the next edge, and a release close to that edge
can only keep it low for one more cycle or not, as a slightly longer or shorter
pulse would. Both reasons now say so (commit ``043e446``); the constraints' commands
did not change, and the ECO's edit and finish stages, redone for the new text, gave
E1's final DEF again (``02345bc8552f``).

The same reading raised a question about the handshake. While the core sees
``cfg_up`` low, both stages of its request synchroniser are held at 0, and its done
flag follows the synchronised request, so a pulse on rst_cfg_n during an access
clears done while the register domain still holds the request up; when the flag is
seen high again the core can perform the access a second time. ``make
eco-perform-probe`` (``eco/perform_probe.sv``, a monitor around the testbench that
counts the core's performs between a request's rise and the fall of both the
request and its synchronised copy) ran the testbench's three reset cases on the
patched RTL:

::

  short_pulse:       101 performs, 3 of them repeats (900 MHz); 101 and 4 (1.0 GHz)
  PROBE: access performed again at 1459.500 ns, address 0214, write 1
  PROBE: access performed again at 1542.900 ns, address 0008, write 1
  PROBE: access performed again at 2239.012 ns, address 0294, write 0
  cfg_reset_alone:   88 performs, 0 repeats (both grades)
  core_reset_alone:  107 performs, 0 repeats (both grades)

A repeat uses the held address and data, so a read is read again (no register has
a read side effect) and a write writes the same value. The one case that differs:
a write to an idle register that the first perform refused, because STATUS.busy was
1, is taken by the second if busy has fallen in between, while STATUS.refused stays
set. The testbench checks register values and acknowledges, not performs, so it
passes in all three cases. Such pulses break the interface's rule that every
assertion of a reset lasts at least two cycles of its own clock, and a core reset
in the released design can repeat an access in the same way. The interface, the
specification and review row EC-3 now state the behaviour. It is listed as a
weakness, and the design is not changed for it in release 1.3.

Release 1.3
-----------

Release 1.3 is commit ``043e446``. At that commit, from two clean checkouts run side
by side, ``make signoff`` (run S14, 96 minutes) and ``make signoff GRADE=1000`` (run
S15, 100 minutes) rebuilt every level's final DEF with the hashes of release 1.1,
release 1.2, E1 and E2, signed off all three levels of each grade with the record
compared (SIGNOFF PASS; the ECO levels 31 passed, with setup +47.9 and +33.3 ps, hold
+12.5 and +13.0 ps, 33 cells added, 7 and 9 removed, 68 and 98 nets rerouted), and
passed every own check. ``make release`` (run R6, 75 minutes) and ``make release
GRADE=1000`` (run R7, 78 minutes), again side by side, then passed the release bars
at the tile, the start top and the ECO level of each grade and wrote the hand-off
folders. At a release the mutant check counts the design's own bench, so survivor 17
stands at both ECO levels (26 of 30, the bar). With two top runs side by side the
machine's out-of-memory killer ended the mutant check's equivalence proofs at
``icd_top`` and ``icd_top_eco1`` in S14 and R6, and the proof of unused differences
at ``icd_top_g1000`` in S15, so those survivors were not tried for equivalence; each
report notes it, and the counts alone met the bars. The verdicts of R6 and R7
(``signoff run --release``), from their logs:

::

  SIGNOFF PASS icd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS icd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS icd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS icd_tile_g1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS icd_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS icd_top_g1000_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The first declaration of release 1.3 was commit ``0c170e4``, with the runs below. The
later commit changes the reasons above, the documents and the probe only.
``make signoff`` from a clean checkout at ``0c170e4`` (run S12, 107 minutes beside S13, CI and two DRC draws) rebuilt release 1.1's final
DEF at both start levels and E1's final DEF at ``icd_top_eco1`` (the same hashes),
signed off all three levels with the record compared, and passed every own check of
the start and the ECO level. The ECO level's sign-off, from S12's log:

::

  PASS  equiv        6 of 6 items passed, 172 s
  PASS  rtl          6 of 6 items passed, 635 s
  PASS  bench        16 of 16 items passed, 672 s
  PASS  frozen       7 of 7 items passed, 678 s
  PASS  crossings    7 of 7 items passed, 126 s
  PASS  mutants      2 of 2 items passed, 2469 s
  PASS  drc          3 of 3 items passed, 2974 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS icd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

With the bound on the first acknowledge after power-up in the testbench, mutant 17
no longer survives at ``icd_top_eco1``; the survivors are the released top's
(2, 4, 11, 100, and the tile's read-tag reset value).
``make signoff GRADE=1000`` from another clean checkout at the same commit (run
S13, 115 minutes) did the same for the grade: release 1.2's final DEFs at the start
levels, E2's at ``icd_top_g1000_eco1``, SIGNOFF PASS at all three levels with the
record, and every own check passed.

``make release`` on S12's build (run R4) and ``make release GRADE=1000`` on S13's
(run R5) passed ``signoff run --release`` at the tile, the start top and the ECO
level of each grade, and wrote the hand-off folders, whose manifests name the ECO
level and the tile with their sign-off and release verdicts. At a release only the
design's own bench counts for the mutant check, so the draw's survivor 17 stands
there again (26 of 30, the bar), and in R4 the machine's out-of-memory killer ended
the check's equivalence proofs, so its survivors were not tried for equivalence;
both notes are in the runs' reports.

DRC windows of seeds 2 and 3
----------------------------

The first draws at ``icd_top_eco1`` (D13, D14) were stopped part of the way, and the
1.0 GHz draws had not run, when release 1.3 was declared. At commit ``5fd45b8``, whose
flow and sources are those of ``0c170e4``, ``make tile-handoff`` and ``make eco-gds``
(and the same with ``GRADE=1000``) rebuilt each grade's tile, start top and ECO level
from empty build folders: the final DEFs have the hashes of release 1.1 and 1.2
(tile ``c5c65500``, ``c092adfa``; top ``ac368043``, ``174eef0e``) and of E1 and E2
(``02345bc8552f``, ``b748469ad951``). Each grade's tile sign-off passed on that build,
and the four draws then ran side by side with three jobs each, about 3 GB each:

::

  signoff run signoff/icd_top_eco1.toml --only drc --seed 2 -j 3 --out build/drc-seed2/icd_top_eco1
  PASS  drc          3 of 3 items passed, 4050 s            (D15)
  PASS  drc          3 of 3 items passed, 4150 s            (D16, --seed 3)
  signoff run signoff/icd_top_g1000_eco1.toml --only drc --seed 2 -j 3 --out build/drc-seed2/icd_top_g1000_eco1
  PASS  drc          3 of 3 items passed, 4105 s            (D17)
  PASS  drc          3 of 3 items passed, 4155 s            (D18, --seed 3)

Each ran the deck's 258 rules on 353 of the die's 1,764 windows, with no judged
marker, and found no wire, via, pin or cell of the database missing from the GDS.
The markers that the draws leave unjudged (264,182 to 268,692) lie in the 15 to 18
rules that stock blocks break too, which sign-off does not judge.
