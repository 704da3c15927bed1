# Top global and detailed routing

source flow/common.tcl
source flow/top/common.tcl

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $results/cts.odb
read_top_constraints

# Global route
# Signals use M2 to M7. Over the tiles only M7 is free, so every east-west wire of the
# top runs in a channel or a strip.
set_routing_layers -signal $routing_signal -clock $routing_clock
route_long_nets
set_opt_config -disable_buffer_pruning 1
set_global_routing_layer_adjustment $routing_signal $global_route_adjustment
global_route -congestion_report_file $reports/congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
read_constraints_on_parasitics read_top_constraints estimate_parasitics -global_routing
repair_setup $setup_margin
hold_allowances
repair_hold
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion.rpt

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt {*}[tool_options route]

report_stage route
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set fp [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $fp]]
  close $fp
}
set fp [open $reports/route.rpt a]
puts $fp "drc_violations $markers"
close $fp
save_stage route
