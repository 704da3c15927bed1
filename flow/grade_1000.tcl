# Speed grade 1000 layout settings, read after each level's own

# Clock
set clock_period 1000

# Libraries
# Flops, clock gates and the clock tree stay RVT, as in the released grade. Data cells
# take LVT first. SLVT is held in reserve for threshold swaps where LVT did not reach
# the margin.
set layout_vts {R L SL}
lappend dont_use_cells DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
set reserve_vts {SL}
lappend fill_cells FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
lappend fill_cells DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL

# Setup margins
# Sign-off asks +25 ps. Every setup repair aims at the recovery stage's floor of 35 ps,
# from placement on, so that the Vt choice is made before the clock tree's hold repair
# and the stage after routing has little left to move.
set swap_setup_floor 35
set setup_margin $swap_setup_floor
set place_setup_margin $swap_setup_floor

# Faster Vt after routing
# A cell moved to a faster Vt goes back where its paths fall under the level's hold
# floor at FF.
set vt_step_hold_floor $swap_hold_floor

# Pins
# The grade drops into the released macro's slot, so each level places its pins where
# release 1.1's layout has them rather than by the pin placer, whose choice follows the
# netlist.
set pin_script [dict get {icd_tile flow/tile/released_pins.tcl icd_top flow/top/released_pins.tcl} $design]

# Port budgets
# Each budget's maximum counts from the slow corner's mean register and its minimum from
# the fast corner's, as sign-off counts them.
set port_reference_by_corner 1

# Clock trees
# Leaf clusters of up to 60 registers within 80 um in the tile, and 24 within 60 um at
# the top. The released grade's clusters took about a sixth of the tile's power at
# 1 GHz, and the energy of a wordline is capped.
if {$design eq "icd_tile"} {
  set cts_cluster_size 60
  set cts_cluster_diameter 80
} else {
  set cts_cluster_size 24
  set cts_cluster_diameter 60
}

# Power recovery
# Once hold is repaired, cells on paths with setup to spare above the margin are made
# smaller again.
set recover_power_percent 100

# Top clock delays
# One RVT buffer (about 20 ps at SS) in front of the clock gates of the LLR port register
# gives llr_ready, whose 550 ps budget does not shrink with the period, more time to
# reach the gates across the east strip. The port register itself must stay within
# 50 ps of the mean clock arrival, which two buffers broke, and the level-table
# registers take none, since two buffers there spread clk_core over 190 ps.
# Every path into the top's own registers also asks 6 ps more hold of repair, since the
# scan paths between registers far apart in the tree lost up to 10 ps from global to
# detailed routing.
if {$design eq "icd_top"} {
  set clock_delays {
    u_collect.llr_data* {BUFx4_ASAP7_75t_R}
  }
  set register_hold_uncertainty 14
}
