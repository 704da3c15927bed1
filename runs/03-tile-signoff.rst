Tile sign-off
=============

The first whole sign-off run of the tile, on the layout built by
``make tile-handoff`` from commit 421dbee's RTL, constraints and flow (W = 12,
outline 89.154 x 89.100 um), ended in SIGNOFF PASS. It was run with
``--record``, which wrote runs/signoff.csv. An earlier identical run without
``--record`` failed only the record check, because that file did not exist
yet.

The excerpt below is the command's own summary, cut to its verdict lines and
notes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  bench        12 of 12 items passed, 25 s
   PASS  placement    4 of 4 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 43 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  grid         7 of 7 items passed, 47 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  crossings    2 of 2 items passed, 122 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  equiv        5 of 5 items passed, 156 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 43 more
   PASS  electrical   13 of 13 items passed, 172 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 174 s
   PASS  corners      11 of 11 items passed, 176 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        30 of 30 items passed, 176 s
   PASS  mutants      2 of 2 items passed, 198 s
           note: survivor 90 (control): rtl/icd_tile_control.sv:36: bit 4 of 'step + 1'b1' stuck at 0 in '(step == LAST_STEP) ? '0 : step + 1'b1', in the logic of u_control.step_next (Yosys's $mux, pin A, bit 4 of 5)
   PASS  lvs          7 of 7 items passed, 267 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  routing      6 of 6 items passed, 268 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 356 s
   PASS  constrained  19 of 19 items passed, 356 s
   PASS  clocks       10 of 10 items passed, 356 s
   PASS  sdc          20 of 20 items passed, 357 s
   PASS  gatesim      18 of 18 items passed, 386 s
   PASS  rtl          5 of 5 items passed, 438 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 43 more
   PASS  power        3 of 3 items passed, 479 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 534 s
           note: static, with ideal supplies: VDD over its 16 pin shapes on M6; VSS over its 17 pin shapes on M6
   PASS  drc          3 of 3 items passed, 551 s
           note: the deck ran on 36 of the die's 81 windows; --seed draws others
           note: 15769 markers lie in 10 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=28392 die_area_um2=7943.6 core_area_um2=7563.3 cell_area_um2=4735.1 wire_length_um=1.5828e+05 power_mw=9.981 period_ns=1.111 setup_slack_ns=0.053028 hold_slack_ns=0.010196 timed_endpoints=16956 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS icd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Notes
-----

* The drc check ran the flow's deck on 36 of the die's 81 windows, as the
  command does for a die of this size. 15,769 markers lie in ten rules that
  stock blocks also break and are not judged.
* Equivalence and the RTL comparison hold scan_en at 0, so the scan path is
  not proved by them. The project's own scan shift simulation covers it.
* The one mutant that survives (the fifth bit of the step counter) cannot
  change at W = 12, where the step never exceeds 11.
* Power is 9.98 mW at the typical corner on the tile bench's workload, and
  the static drop is 0.22 % on VDD and 0.21 % on VSS against the tile's
  1.0 % share. Leakage at the typical corner is 4.67 uW.
