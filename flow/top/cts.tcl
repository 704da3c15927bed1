# Top clock tree and timing repair

source flow/common.tcl
source flow/top/common.tcl
source flow/top/report.tcl

read_libraries {SS FF}
read_db $results/place.odb
read_top_constraints
set_routing_layers -signal $routing_signal -clock $routing_clock
route_long_nets
set_opt_config -disable_buffer_pruning 1

# Clock tree
# The sixteen tile clock pins are sinks of the same tree as the strip flops. Each counts
# the insertion delay that the tile's timing view gives, so the tree reaches the tile pins
# that much earlier and the tiles' own registers line up with the strips' registers.
set clustering {}
if {[info exists cts_cluster_size]} {
  set clustering [list -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter]
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] {*}$clustering {*}[tool_options cts]
set_propagated_clock [all_clocks]
if {[info exists clock_delays]} {
  delay_clocks $clock_delays $reports/cts_clock_delays.rpt
}

# Constraints behind the tree
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
read_constraints_on_parasitics read_top_constraints estimate_parasitics -placement

# Timing repair
repair_setup $setup_margin
hold_allowances
repair_hold

# Power recovery
# A grade that sets recover_power_percent gives the setup slack above the margin back
# as smaller cells, once hold is repaired.
if {[info exists recover_power_percent]} {
  repair_timing -recover_power $recover_power_percent -setup_margin $setup_margin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_tile_clocks $reports/cts_tile_clocks.rpt
report_stage cts
save_stage cts
