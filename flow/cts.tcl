# Clock tree and timing repair

source flow/common.tcl

read_libraries {SS FF}
read_db $results/place.odb
read_constraints

# Clock tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}[tool_options cts]
set_propagated_clock [all_clocks]

# Constraints behind the tree
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
read_constraints_on_parasitics read_constraints estimate_parasitics -placement

# Timing repair
# Hold is repaired at both corners with a margin for the top's flat timing.
repair_setup $setup_margin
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
report_stage cts
save_stage cts
