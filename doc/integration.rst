Chiffchaff-ICD integration notes
================================

Chiffchaff-ICD is delivered as one hard macro, ``icd_top``, on ASAP7. It
contains sixteen copies of the hardened tile ``icd_tile`` and no SRAMs, and it
runs its datapath at 900 MHz. These notes give the chip team what it needs to
place, connect, power and time the macro. Ports, registers and handshakes at
cycle level are in the Chiffchaff-ICD interface document, and the algorithm
and internal structure in the Chiffchaff-ICD specification.

Views
-----

``make handoff`` builds the hand-off views into ``build/handoff/`` (``build/handoff_g1000/``
with ``GRADE=1000``), after the layouts of both levels. The macro that ships is
release 1.4's ECO 3 top (``icd_top_eco3``, or ``icd_top_g1000_eco3`` with
``GRADE=1000``) with the grade's spare tiles (section "Spare cells, ECO 2 and ECO 3
views (release 1.4)" below). Its views keep release 1.1's file names, outline and
pins, so they replace earlier releases' in place. ``make handoff-eco1`` builds release
1.3's views (the ECO 1 top on the released tiles) and ``make handoff-start`` the start
level's, as released before ECO 1. ``make signoff`` builds them from a clean checkout
at the end of its run, after the grade's seven levels are signed off. ``make release``
then runs the release bars at those levels on that build and writes the folders
again. ``MANIFEST.rst`` in the folder names each file with its hash, the commit it
came from, and both levels' sign-off and release verdicts.

=============  ======================================  ===================================================
View           Files                                   Notes
=============  ======================================  ===================================================
GDS            ``icd_top.gds``                         Top with the tiles' layouts merged in
LEF            ``icd_top.lef``                         Outline, pins, obstructions, supply pins
Liberty, SS    ``icd_top_ss.lib``                      0.63 V, 100 C
Liberty, TT    ``icd_top_tt.lib``                      0.70 V, 25 C
Liberty, FF    ``icd_top_ff.lib``                      0.77 V, 0 C
Netlist        ``icd_top.v``, ``icd_tile.v``           Routed netlists of both levels, with scan
SPEF           ``icd_top.spef``, ``icd_tile.spef``     The kit's one RC corner, used at SS, TT and FF
SDC            ``icd_top_func.sdc``                    Functional mode
SDC            ``icd_top_shift.sdc``                   Scan shift mode
=============  ======================================  ===================================================

The Liberty views are written by the timer from the routed macro, one corner
per session and without the input driving cell, so that no arc counts the
driver twice. The clock pins' ``min_clock_tree_path`` and
``max_clock_tree_path`` tables are then moved, by a constant per table, so
that at the clock port's transition they give the earliest (early) and latest
(late) insertion delay of the flat check's report (Clocks below). The SDC files are
written by the timer from the finished layout. Their port budgets name the
reference register that the constraints chose, and they source nothing, so
they stand alone. The reference is the register nearest the mean clock arrival
at SS. Sign-off chooses it again in each corner's session, so at FF its
budgets can sit a few ps from the written ones. With the written functional
SDC the top reads +50.1 ps of setup at SS, where sign-off reads +50.0 ps, and
the own check ``make check-handoff-sdc`` holds the two within 15 ps in both
modes. The tile's SPEF is read once for each of the sixteen instances (the
timer's ``read_spef -path``) to time the whole block flat, and the flat check
does so under the written SDC.

Pins and sides
--------------

The macro is a rectangle of 418.716 x 413.640 um with the tile array in the
middle. Pins are grouped by side, following the data flow from west to east:

======  ======  ==========================================================  ====
Side    Layer   Ports                                                       Pins
======  ======  ==========================================================  ====
West    M4      sr_valid, sr_data, sr_ready, scan_in                        338
East    M4      llr_valid, llr_data, llr_ready, scan_out                    450
South   M5      cfg_*, clk_core, clk_cfg, rst_core_n, rst_cfg_n, scan_en    88
North   --      none                                                        0
======  ======  ==========================================================  ====

The LEF leaves a band of 1 um open along each side that carries pins, on that
side's pin layer, and closes M1 to M7 everywhere else. Every pin can therefore
be reached from outside on its own layer. M8 and M9 carry only the supply
straps, which are the supply pins. The macro's core and cells sit 1.08 um
inside the die edge, so the macro needs no placement halo of its own. The chip
should keep its own cells and wires out of the open bands except to connect to
the pins. The read buffer should abut the west edge, and the LDPC decoder's
input should be placed toward the east edge.

Clocks
------

clk_core runs at 900 MHz and clk_cfg at 250 MHz. They are asynchronous to each
other, so no phase relation is needed between them. All crossings are inside
the macro, through two-flop synchronisers. In shift mode both clocks run at
100 MHz and may come from one tester clock.

The table gives the insertion delay from each clock pin to the clock pins of
every register it drives, the tiles' own trees included. It comes from the
flat timing of run S8, whose layouts release 1.1 keeps, with the constraints' +-5 % derates,
and holds in both modes. The window runs from the earliest early-derated
arrival to the latest late-derated one, and the Liberty views carry its ends
in their clock-tree-path tables. Skew is the spread of the registers' late
arrivals at one reading, which the flat check reports at SS only.

=========  ======  =========  ==============  ==============  ===========  =========
Clock      Corner  Registers  Earliest (ps)   Latest (ps)     Window (ps)  Skew (ps)
=========  ======  =========  ==============  ==============  ===========  =========
clk_core   SS      65,075     559.2           717.6           158.4        66.8
clk_core   TT      65,075     400.6           508.1           107.5        --
clk_core   FF      65,075     310.0           393.4           83.4         --
clk_cfg    SS      57         80.0            105.5           25.5         6.8
clk_cfg    TT      57         55.8            72.5            16.7         --
clk_cfg    FF      57         42.2            54.5            12.3         --
=========  ======  =========  ==============  ==============  ===========  =========

At SS the tiles' registers spread over 47.7 ps and the top's over 59.7 ps, and
the tiles' mean late arrival is 7.6 ps before the top's, so the skew of
66.8 ps lies mostly inside the top. The chip's tree should be balanced against
the mean insertion delay, from which the port budgets below count.

Reset sequencing
----------------

rst_core_n and rst_cfg_n are active low and asynchronous at the pins, and each
is synchronised in its own domain. Every flop resets synchronously, so a reset
takes effect only while its clock runs. With ECO 1 (release 1.3), hold each
reset low after power-up for at least two cycles of its own clock while that
clock runs, with the two low periods overlapping. The resets may then be
released in either order, and either clock may start late, as from a PLL that
locks after the register domain has left reset. Releases 1.1 and 1.2 need a
stricter order: release rst_core_n only once rst_cfg_n has been sampled low at
two clk_cfg edges, with both clocks running. Without it their core domain can
leave reset while the register domain's request flag still holds its power-up
value, and take that value for a register write. Edge numbers
below count the clock edges of the domain after its reset pin is first
sampled high.

========  =============  ============================  ===========================================
Domain    Reset pin      Shortest reset in the domain  First transfer after reset
========  =============  ============================  ===========================================
Core      rst_core_n     8 clk_core cycles             sr_ready is high at the 8th clk_core edge at
                                                       the earliest; llr_valid follows the first
                                                       accepted beat by the latency (60 cycles)
Register  rst_cfg_n      2 clk_cfg cycles              cfg_req is taken once the domain is out of
                                                       reset; cfg_ack is set at the 10th clk_cfg
                                                       edge at the earliest
========  =============  ============================  ===========================================

A pulse on rst_core_n that is sampled once holds the core in reset for eight
cycles, long enough to clear the tiles behind their registered reset copies.
The exact edges are given in the Chiffchaff-ICD interface document.

The translation tables and the level table (TRD, TNB, LEVEL) have no reset. A
bring-up sequence is:

#. Assert both resets, then release them.
#. Write SEG_LEN, COEF, TRD, TNB and LEVEL.
#. Read STATUS and check that refused is 0.
#. Set CTRL.run and start sending soft reads.

Each reset can be applied alone. A core reset alone discards every cell and
LLR beat in flight and returns CTRL, STATUS, SEG_LEN and COEF to their reset
values, while the tables keep their contents. The driver must therefore
rewrite SEG_LEN and COEF (where they differ from the defaults) and set
CTRL.run again after a core reset. A cfg reset alone drops an access in
progress, which the driver must repeat.

Power
-----

The macro has one supply net (VDD) and one ground net (VSS). Their pins are the
M8 and M9 straps of the top's mesh, which reaches the tiles' M6 supply pins
through M7. The tiles route signals on M1 to M6 and the top on M1 to M7. Chip
signals may cross the macro on M8 and M9 between the straps, and on no lower
layer.

The static IR drop is held to 3 % of the supply for each rail, shared as 2.0 %
in the top and 1.0 % in the tiles. Run S8, whose layouts release 1.1 keeps, reads at most 0.95 % in
the top and 0.22 % in the tile, and their sum is 1.00 % on VDD and 1.15 % on
VSS. The macro therefore leaves about 1.9 % of the 3 % to the chip's grid and
bumps on each rail. The top's figure
assumes a flip-chip bump pattern of 50 um pitch for each rail over the macro.
Each rail is fed on a 50 um square grid, with the ground grid shifted from the
supply grid by 25 um in x and in y, at the nearest M9 strap of that rail. A
chip that places bumps more sparsely over the macro must recompute the drop.

Scan
----

========  ===  =====  =========================================
Port      Dir  Width  Use
========  ===  =====  =========================================
scan_en   in   1      1 in shift mode, 0 in functional mode
scan_in   in   208    Chain inputs, on the west edge
scan_out  out  208    Chain outputs, on the east edge
========  ===  =====  =========================================

Chains 0 to 191 run west to east through a row of four tiles, 79 or 80 flops
in each tile and at most 320 in all, and chains 192 to 206 hold the top's own
clk_core flops. All of these shift on clk_core. Chain 207 holds the top's
clk_cfg flops and shifts on clk_cfg. The chains hold 57 to 320 flops (the limit
is 500), and six of them end inverted, since the kit's scan flop has only an
inverting output. The mapping of chains to tiles is in the Chiffchaff-ICD
interface document.

To shift, set scan_en to 1 and run both clocks at 100 MHz. Every clock gate is
open while scan_en is 1. A full load or unload takes 320 cycles, the longest
chain. scan_en must be 0 in functional mode. The project's scan shift
simulation of run S8 passes every chain.

Port budgets
------------

The macro meets its timing with the external delays below, counted from the
mean clock arrival at its registers. The chip must meet them from its side.
Inputs are assumed to be driven by a BUFx2_ASAP7_75t_R. Outputs are timed with
a load of 8 fF on the LLR ports and 4 fF on all others.

.. list-table::
   :header-rows: 1
   :widths: 40 15 25 20

   * - Ports
     - Clock
     - External delay
     - Period
   * - sr_valid, sr_data, sr_ready
     - clk_core
     - 440 ps
     - 1,111 ps
   * - llr_valid, llr_data, llr_ready
     - clk_core
     - 550 ps
     - 1,111 ps
   * - cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata
     - clk_cfg
     - 1.5 ns
     - 4.0 ns
   * - Other ports in functional mode (resets, scan_en, scan_in, scan_out)
     - their own
     - 40% of the period
     - 1,111 ps or 4.0 ns
   * - Every port in shift mode
     - their own
     - 4 ns
     - 10 ns

The soft-read budget leaves 1,111 - 440 - 30 = 641 ps inside the macro to the
sr port register, and the LLR budget leaves 1,111 - 550 - 30 = 531 ps from the
collection register to the pins, after the setup uncertainty of 30 ps.

Speed grade 1000
----------------

The macro also comes in speed grade 1000, with clk_core at 1.0 GHz. It has the
same outline, pins, pin layers, supply pins and ports, so it takes the 900 MHz
macro's slot, and everything in these notes holds for it except what follows.
``make signoff GRADE=1000`` builds and signs it off, and ``make handoff
GRADE=1000`` and ``make release GRADE=1000`` write its views to
``build/handoff_g1000/``, with the same file names and a manifest that names the
grade and its levels (``icd_top_g1000``, ``icd_tile_g1000``).

The port budgets are the same in absolute time, so the macro keeps less of
each cycle:

=====================================  ===========  ============  ===============================
Ports                                  Budget       Period        Left inside the macro
=====================================  ===========  ============  ===============================
sr_valid, sr_data, sr_ready            440 ps       1,000 ps      530 ps to the sr port register
llr_valid, llr_data, llr_ready         550 ps       1,000 ps      420 ps from the LLR registers
cfg_*                                  1.5 ns       4.0 ns        as at 900 MHz
scan_en, core scan_in and scan_out     40 %         1,000 ps      400 ps outside
rst_core_n, rst_cfg_n, crossings       1,000 ps     --            bound on the path length
=====================================  ===========  ============  ===============================

The insertion delays of the grade, from its flat timing (trial G11, the
grade's candidate build), with the same derates and in both modes:

=========  ======  =========  ==============  ==============  ===========  =========
Clock      Corner  Registers  Earliest (ps)   Latest (ps)     Window (ps)  Skew (ps)
=========  ======  =========  ==============  ==============  ===========  =========
clk_core   SS      65,075     497.4           668.8           171.4        87.0
clk_core   TT      65,075     362.1           480.4           118.3        --
clk_core   FF      65,075     281.9           372.4           90.5         --
clk_cfg    SS      57         82.4            105.8           23.4         4.1
clk_cfg    TT      57         57.8            74.0            16.3         --
clk_cfg    FF      57         43.8            56.1            12.2         --
=========  ======  =========  ==============  ==============  ===========  =========

At SS the tiles' registers spread over 68.2 ps and the top's over 87.0 ps, and
the tiles' mean late arrival is 4.6 ps before the top's. The clock gates of the
LLR port register take one more buffer in front of their clock pins (the
specification, section "Speed grade 1000"), so the LLR outputs are launched up
to about 20 ps later than the tree alone would launch them. The macro meets the
LLR budget with that delay.

The written SDC files of the grade set clk_core's period to 1,000 ps and name
each budget's reference register as the grade's layout has it. The Liberty
views' clock-tree paths carry the grade's windows above, as the 900 MHz views
carry theirs. Power at TT on the workload is 188.7 mW for the whole macro
(166.5 mW at 900 MHz), and the leakage at TT 108.7 uW (69.6 uW at 900 MHz;
Chiffchaff-ICD threshold-voltage mix and leakage, section "Speed grade 1000").
One wordline of 8,196 cycles then takes 1.547 uJ. In release 1.4, whose ECO 3
drains the pipeline between wordlines, a wordline takes 8,256 cycles. Its 1.0 GHz
ECO 3 top is a new layout whose clock gates each drive tens of registers, and the
macro takes 187.76 mW at TT on the workload, 1.5502 uJ a wordline, within the grade's cap of
1.552 uJ (README).

Spare cells, ECO 2 and ECO 3 views (release 1.4)
------------------------------------------------

Release 1.4 adds spare cells to the base layers of every hardened level and makes
ECO 2 and ECO 3 in metal only on the spare tops, except that at 1.0 GHz ECO 3 is a
new layout of the top with spare groups of its own (Chiffchaff-ICD specification,
sections "Spare cells, ECO 2 and ECO 3 (release 1.4)" and "ECO 3 at speed grade
1000"). Its macro is the ECO 3 top (``icd_top_eco3``, or ``icd_top_g1000_eco3``
with ``GRADE=1000``) with the grade's spare tiles. ``make handoff`` writes its
views into ``build/handoff/`` (or ``build/handoff_g1000/``) under the same file
names as release 1.3's, with the same outline and pins, so they replace release
1.3's in place. The spare tiles', ECO 2 tops' and 900 MHz ECO 3 top's LEFs are
compared byte for byte with their starts' by ``make spare-tile-lef``, ``make
spare-top-lef``, ``make eco2-lef`` and ``make eco3-lef``. The 1.0 GHz ECO 3 top's
LEF has release 1.1's outline and pins, with their directions, layers, shapes and
order along each edge (``make check-lef``). It differs from the ECO 2 top's only in
the layout's own wires that join the pins in the edge band, so a chip-level
database should take it afresh. The hand-off folder also holds ``spares.rpt`` of the top and of
the tile, which list every spare cell with its position and clock net, and at
900 MHz the bind reports of both ECOs (at 1.0 GHz, ECO 2's spares are those of the
ECO 2 top, ``make handoff-eco2``). The ECO 2 top's views stay buildable with ``make
handoff-eco2`` (folder ``build/handoff_eco2/``), and release 1.3's with ``make
handoff-eco1`` (folder ``build/handoff_eco1/``).

Every spare input is tied to its group's tie cell and every output is open, so
the spares switch nothing. Each spare flop (SDFHx1) has its clock pin on an
ungated leaf net of its clock, D, SI and SE tied low, and stays off the scan
chains, so it is clocked but holds a constant. A later metal-only change uses
the nearest free spares of the kinds it needs; the group tables below give the
centre of each group, and the files that they name give each cell's position in
the level's own coordinates (origin at the level's lower-left corner). In the
macro, a tile's spare cells stand at the same place in each of the sixteen
copies, moved by that copy's origin and orientation (section "Pins and
sides").

ECO 2 uses eight of the top's spares at each grade, all near the register file,
and leaves the tiles' spares free:

====================  ==========================================  ==========================================
Use                   ``icd_top_eco2`` (900 MHz)                  ``icd_top_g1000_eco2`` (1.0 GHz)
====================  ==========================================  ==========================================
Delay flop 1          ``spare_g02_flop`` (34.506, 7.560)          ``spare_g01_flop`` (40.878, 4.050)
Delay flop 2          ``spare_g01_flop`` (35.478, 5.940)          ``spare_g02_flop`` (40.878, 5.130)
Clock of both flops   ``clknet_leaf_247_clk_core``                ``clknet_leaf_96_clk_core``
done's hold logic     ``spare_g04_or2``, ``spare_g04_inv1``,      ``spare_g04_or2``, ``spare_g04_inv1``,
                      ``spare_g04_oai21``, ``spare_g02_aoi21``,   ``spare_g04_oai21``, ``spare_g04_aoi21``,
                      ``spare_g02_inv0``, ``spare_g04_inv0``      ``spare_g04_inv0``, ``spare_g01_inv1``
Cell taken out of     none                                        ``u_regfile._3377_`` (NOR2x1 at 30.834,
use                                                               4.590), now a spare with its inputs tied
====================  ==========================================  ==========================================

Each flop's clock net is the leaf that clocks ``u_regfile.u_cfg_up_sync``. The
cells' positions and the pins that ECO 2 connects are in the ECO's own report,
``build/LEVEL/reports/bind.rpt``.

At 900 MHz ECO 3 uses spares of group g06, beside the input stage, and ties one
gate input to that group's tie cell. The 1.0 GHz ECO 3 top is a new layout that uses
none of its spares; its metal-only patch, which ran up to commit ``cc8ef46``, is in
the second column:

====================  =============================================  =============================================
Use                   ``icd_top_eco3`` (900 MHz)                     ``icd_top_g1000_eco3`` (1.0 GHz)
====================  =============================================  =============================================
Boundary hold         ``spare_g06_inv0`` (12.690, 7.290),            ``spare_g06_inv0`` (11.232, 8.100),
                      ``spare_g06_aoi21`` (12.474, 7.830)            ``spare_g06_oai21`` (11.340, 7.830),
                                                                     ``spare_g06_inv1`` (10.638, 7.830),
                                                                     and ``spare_g07_buf`` (74.628, 8.640),
                                                                     which takes the pipeline count's net
                                                                     near its driver
Gate input it drives  ``u_input._0673_`` pin B (the AND3 in front    ``u_input._0658_`` pin B (the same AND3)
                      of sr_ready's register)
Tied input            ``u_input._0669_`` pin A1 to                   ``u_input._0646_`` pin A2 to
                      ``spare_g06_tielo``                            ``spare_g06_tiehi``
Cells taken out of    ``u_input._0659_`` to ``_0662_`` (four         ``u_input._0640_`` to ``_0644_`` (five
use                   gates of the window-step test)                 gates of the window-step test)
====================  =============================================  =============================================

The tables below list the spares as placed, before ECO 2; the cells that ECO 2
and ECO 3 use are no longer free in their tops. ``icd_top_g1000_eco3`` lists the
1.0 GHz ECO 3 top's own groups, all free.

.. include:: spares/groups.rst

What the chip must hold
-----------------------

* LLRs. llr_ready may fall in any cycle, and an offered beat is then held
  unchanged until it is taken. While llr_ready is low the macro fills its
  output buffer and then stops taking soft reads, without losing or
  reordering a beat. Full throughput (16 cells per cycle) needs llr_ready
  held high.
* Soft reads. An offered beat must be held unchanged until sr_ready takes it.
  Wordlines carry no marker. The macro counts SEG_LEN beats per wordline, so
  the controller must send whole wordlines. In release 1.4 sr_ready stays low
  after a wordline's last beat until that wordline has drained, about five
  windows, and the controller may then pause anywhere in the next wordline
  without holding back the LLRs of the one before.
* Register port. The four-phase protocol must be kept. Hold cfg_we, cfg_addr
  and cfg_wdata with cfg_req high until cfg_ack is seen high, then lower
  cfg_req, and raise it again only after cfg_ack has fallen.
* Configuration only while idle. SEG_LEN, COEF, TRD, TNB and LEVEL may be
  written only while STATUS.busy is 0. To reconfigure, clear CTRL.run, wait
  until STATUS.busy reads 0, write, check STATUS.refused, and set CTRL.run
  again. A write while busy is acknowledged but not performed, so the driver
  must check STATUS.refused.
