# icd_tile layout settings

# Design
set design icd_tile
set modes {
  func constraints/icd_tile_func.sdc
  shift constraints/icd_tile_shift.sdc
}
set sdc_func [dict get $modes func]
set flow_free_ports {scan_en}

# Libraries
# RVT and LVT only. SLVT waits for the Vt swap after closure.
set layout_vts {R L}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL* ICGx*DC* DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L}
set macro_lefs {}
set macro_libs {}
set clock_wire_layer M5

# Floorplan
# The outline is fixed. It was sized so that the placed cells fill 62 % of the core:
# synthesis at W = 12 gave 28,392 cells of 4,157 um2, which placed as 4,688 um2 with
# scan flops, taps, port and scan-enable buffers. With core_rows and core_sites empty,
# the floorplan sizes a square core from core_utilisation instead.
set core_utilisation 0.62
set core_rows 322
set core_sites 1611
set core_space 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set physical_cells {TAPCELL* FILLER* DECAP*}
set grid_script flow/tile/grid.tcl
set pin_script flow/tile/pins.tcl

# Signals route on M2 to M6 and clocks on M4 to M6. M1 holds the cell pins and rails.
set routing_signal M2-M6
set routing_clock M4-M6

# Scan
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set scan_chains 48
set scan_chain_limit 125
set scan_first_stage_patterns {}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# Placement
set place_density 0.70
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
# Leaf clusters of up to 40 registers within 60 um. The builder's own choice, about 20
# registers a leaf, took 197 leaf buffers where this takes 113, and a third of a
# milliwatt more clock power.
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size 40
set cts_cluster_diameter 60

# Repair margins
# Hold keeps 16 ps: sign-off reads the tile's hold within a few ps of the layout, and the
# top's flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
set hold_margin 16

# Setup repair on estimated wires aims 35 ps past zero. Hold repair keeps that much setup.
set setup_margin 35

# Hold repair may use the kit's RVT delay cells.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set global_route_adjustment 0.25

# Threshold-voltage recovery
# After routing, the extracted layout is first brought to 50 ps of setup at SS by LVT
# cells, and an LVT cell then goes back to RVT where every path through it keeps those
# 50 ps. Release 1.1 asks 40 ps at sign-off.
set swap_setup_floor 50
set swap_hold_floor 16

# Finish
# Each Vt needs fillers of its own implant beside it.
set supply_voltage 0.63
set fill_cells {}
foreach vt $layout_vts {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
  lappend fill_cells DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
