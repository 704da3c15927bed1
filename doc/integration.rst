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

``make views`` builds the hand-off views from a clean checkout and writes them
to ``build/views/``:

============  =====================================  ============================================
View          Files                                  Notes
============  =====================================  ============================================
GDS           ``icd_top.gds``                        Top with the tiles' layouts merged in
LEF           ``icd_top.lef``                        Outline, pins, obstructions, supply pins
Liberty, SS   ``icd_top_ss.lib``                     0.63 V, 100 C
Liberty, TT   ``icd_top_tt.lib``                     0.70 V, 25 C
Liberty, FF   ``icd_top_ff.lib``                     0.77 V, 0 C
Netlist       ``icd_top.v``, ``icd_tile.v``          Routed netlists of both levels, with scan
SPEF          ``icd_top.spef``, ``icd_tile.spef``    Extracted from the routed layouts
SDC           ``icd_top_func.sdc``                   Functional mode
SDC           ``icd_top_shift.sdc``                  Scan shift mode
============  =====================================  ============================================

The Liberty views are written from the routed macro, one corner per file. The
figures of the build that made a set of views (slack, cell counts, IR drop,
leakage) are in its run record in runs/.

Pins and sides
--------------

The macro is a rectangle with the tile array in the middle. Pins are grouped by
side, following the data flow from west to east:

======  ==========================================================  ====
Side    Ports                                                       Pins
======  ==========================================================  ====
West    sr_valid, sr_data, sr_ready, scan_in                        338
East    llr_valid, llr_data, llr_ready, scan_out                    450
South   cfg_*, clk_core, clk_cfg, rst_core_n, rst_cfg_n, scan_en    88
North   none                                                        0
======  ==========================================================  ====

The pin layers and positions are in the LEF. The read buffer should abut the
west edge, and the LDPC decoder's input should be placed toward the east edge.

Clocks
------

clk_core runs at 900 MHz and clk_cfg at 250 MHz. They are asynchronous to each
other, so no phase relation is needed between them. All crossings are inside
the macro, through two-flop synchronisers. The port budgets below count from
the mean clock arrival at the macro's registers, so the chip's clock tree
should be balanced against the macro's insertion delay, which the Liberty
views give.

In shift mode both clocks run at 100 MHz and may come from one tester clock.

Reset sequencing
----------------

rst_core_n and rst_cfg_n are active low and asynchronous at the pins, and each
is synchronised in its own domain. Every flop resets synchronously, so a reset
takes effect only while its clock runs. At power-up, assert both resets for at
least two cycles of their own clock with the clocks running. The core domain
stays in reset for at least eight clk_core cycles after any sampled pulse, and
sr_ready stays low until then. The exact edges are given in the
Chiffchaff-ICD interface document.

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

The macro has one supply net and one ground net, with pins on M9 straps. The
top's power mesh uses M8 and M9 only and reaches the tiles' M6 supply pins
through M7 straps. The tiles route signals on M1 to M6 and the top on M1 to M7.
The macro therefore uses every layer up to M9, and chip-level signals must not
be routed over it.

The static IR drop is held to 3% of the supply for each rail, 2.0% in the top
and 1.0% in the tiles. The top's share assumes a flip-chip bump pattern of
50 um pitch for each rail over the macro. Each rail is fed on a 50 um square
grid, with the ground grid shifted from the supply grid by 25 um in x and in
y, at the nearest M9 strap of that rail. A chip that places bumps more
sparsely over the macro must recompute the drop.

Scan
----

========  ===  =====  =========================================
Port      Dir  Width  Use
========  ===  =====  =========================================
scan_en   in   1      1 in shift mode, 0 in functional mode
scan_in   in   208    Chain inputs, on the west edge
scan_out  out  208    Chain outputs, on the east edge
========  ===  =====  =========================================

Chains 0 to 191 run west to east through a row of four tiles, and chains 192
to 206 hold the top's own clk_core flops. All of these shift on clk_core.
Chain 207 holds the top's clk_cfg flops and shifts on clk_cfg. No chain holds
more than 500 flops. The mapping of chains to tiles is in the Chiffchaff-ICD
interface document.

To shift, set scan_en to 1 and run both clocks at 100 MHz. Every clock gate is
open while scan_en is 1. A full load or unload takes 500 cycles, the length of
the longest chain allowed. scan_en must be 0 in functional mode.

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

What the chip must hold
-----------------------

* LLRs. llr_ready may fall in any cycle, and an offered beat is then held
  unchanged until it is taken. While llr_ready is low the macro fills its
  output buffer and then stops taking soft reads, without losing or
  reordering a beat. Full throughput (16 cells per cycle) needs llr_ready
  held high.
* Soft reads. An offered beat must be held unchanged until sr_ready takes it.
  Wordlines carry no marker. The macro counts SEG_LEN beats per wordline, so
  the controller must send whole wordlines.
* Register port. The four-phase protocol must be kept. Hold cfg_we, cfg_addr
  and cfg_wdata with cfg_req high until cfg_ack is seen high, then lower
  cfg_req, and raise it again only after cfg_ack has fallen.
* Configuration only while idle. SEG_LEN, COEF, TRD, TNB and LEVEL may be
  written only while STATUS.busy is 0. To reconfigure, clear CTRL.run, wait
  until STATUS.busy reads 0, write, check STATUS.refused, and set CTRL.run
  again. A write while busy is acknowledged but not performed, so the driver
  must check STATUS.refused.
