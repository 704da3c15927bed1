# Detailed routing of the spare cells' connections

source flow/common.tcl
source flow/top/common.tcl

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $results/spare_insert.odb
read_top_constraints

# The global routes of the insertion stage guide the new nets. Every other wire is loaded
# as it is and moves only to make way.
set_routing_layers -signal $routing_signal -clock $routing_clock
detailed_route -output_drc $reports/spare_route_drc.rpt {*}[tool_options route]

set markers 0
if {[file exists $reports/spare_route_drc.rpt]} {
  set source [open $reports/spare_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $source]]
  close $source
}
set fp [open $reports/spare_change.rpt a]
puts $fp "router_markers $markers"
close $fp
puts "Spares: routed with $markers router markers"
save_stage spare_route
