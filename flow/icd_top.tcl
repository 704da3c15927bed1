# icd_top layout settings

# Design
set design icd_top
set modes {
  func constraints/icd_top_func.sdc
  shift constraints/icd_top_shift.sdc
}
set sdc_func [dict get $modes func]
set flow_free_ports {scan_en}

# Libraries
set layout_vts {R L}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL* ICGx*DC* DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L}
set clock_wire_layer M5

# Tile views
# The tile's own flow writes them; TILE_VIEWS points elsewhere while they are missing.
set tile_master icd_tile
set tile_views build/icd_tile/views
if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne ""} {
  set tile_views $::env(TILE_VIEWS)
}
set macro_lefs [list $tile_views/icd_tile.lef]
set macro_libs [dict create \
  SS $tile_views/icd_tile_ss.lib TT $tile_views/icd_tile_tt.lib FF $tile_views/icd_tile_ff.lib]

# Floorplan
# The die is the 4 x 4 tile array and its channels, framed by the strips; the tile's
# size comes from its LEF. The strips are sized by their wiring more than by their cells.
# About 370 wires (256 table bits, 96 coefficients, the broadcast) leave the register file
# west along the south strip and climb the west strip to every row, at some 25 wires per
# um of M2 to M7 once the cells and straps have theirs: 15 and 20 um. The east strip's
# 1,200 collection flops fill 10 um to under a third, and the north margin is one more
# channel for the top row's repeaters.
set site asap7sc7p5t
set core_space 1.08
set channel_width 9.99
set west_strip 19.98
set east_strip 9.99
set south_strip 15.12
set north_margin 9.99
set tile_halo_x 1.08
set tile_halo_y 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set physical_cells {TAPCELL* FILLER* DECAP*}
set grid_script flow/top/grid.tcl
set pin_script flow/top/pins.tcl

# Unit strips
# Each unit stays in its strip. In the west and east strips, the cells that serve one
# tile by name (index modulo span, divided by width, gives the tile), and the logic that
# feeds only them, stay beside that tile's row.
set strip_units {
  west {u_input.* u_translate.* multipliers* u_distribute.*}
  east {u_collect.*}
  south {u_regfile.* u_cfg_port.* u_advance.* u_reset.*}
}
set tile_registers {
  {^multipliers\[(\d+)\]\.} 1 16
  {^u_input\.(?:cell|entry)_codes\[(\d+)\]} 8 128
  {^u_translate\.(?:read|neighbour)\[(\d+)\]} 8 128
  {^u_distribute\.(?:ctl_rst|ctl_adv|cr_first|cr_last|cr_pad|lt_we)\[(\d+)\]} 1 16
  {^u_distribute\.lt_addr\[(\d+)\]} 6 96
  {^u_distribute\.lt_data\[(\d+)\]} 8 128
  {^u_collect\.(?:llr|side)_data\[(\d+)\]} 15 240
}

# Power grid
# M9 straps of each rail sit under the flip-chip bumps, 50 um apart; bumps.py derives the
# same pattern from the die size.
set bump_pitch 50.0
set bump_pad 16.0
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 10.0
set m9_width 1.6
set m9_pitch 10.0
set supply_voltage 0.63

# Tile power for the grid analysis: 1.6 W/mm2 over the tile's area until its own run
# gives the figure.
set tile_power_mw 12.0

# Scan
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set scan_core_chains {192 206}
set scan_cfg_chain 207
set scan_chain_limit 500
set scan_first_stage_patterns {*_sync.meta*}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# Placement
set place_density 0.55
set port_buffer BUFx2_ASAP7_75t_R
set max_routing_layer M7
set routing_signal M2-$max_routing_layer
set routing_clock M4-$max_routing_layer

# Long wires
# The strips' wires to the tiles run 100 to 400 um. On M4 to M7, with BUFx8 to BUFx16
# repeaters, they cost about 0.35 ns/mm, against 1.6 on the lower layers with small
# buffers. M5 to M7 alone left M6 as the only layer across the south strip, where it
# shorted. Estimates read M6 across and M5 upward.
set long_net_layers M4-M7
set long_net_span 120
set signal_wire_layers {M6 M5}

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set hold_margin 14
set setup_margin 35

# Hold repair may use the kit's RVT delay cells. In a trial they took the top's hold
# cells from 4,630 buffers to 2,860 cells.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Paths into a tile are timed at the top by the tile's view, which reads hold 2 to 3 ps
# better than the flat netlist does. Repair gives them 6 ps more hold uncertainty than
# the constraints' 8 ps. The core scan inputs, which reach the tiles through a port
# buffer alone, lost 6 ps from the route stage to the final extraction and 6 ps more to
# sign-off's own choice of reference register at FF, so repair asks 8 ps more of them.
set tile_hold_uncertainty 14
set scan_in_hold_allowance 8

# Routing
set global_route_adjustment 0.25

# Threshold-voltage recovery
# After routing, the extracted layout is first brought to 50 ps of setup at SS by LVT
# cells, and an LVT cell then goes back to RVT where every path through it keeps those
# 50 ps. Release 1.1 asks 40 ps at sign-off.
set swap_setup_floor 50
set swap_hold_floor 12

# Finish
# Each Vt needs fillers of its own implant beside it.
set fill_cells {}
foreach vt $layout_vts {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}

# Routing
# Signal vias between M6 and M7 keep the deck's 45 nm cut spacing (see technology_lef).
set cut_spacing {V6 0.045}
