# Detailed routing of the spares' tie nets and clock connections

source flow/common.tcl

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $results/spare_insert.odb
read_constraints

# Detailed route
# The insertion stage left global routes for the new and touched nets. Every other wire
# is loaded as it stands.
set_routing_layers -signal $routing_signal -clock $routing_clock
detailed_route -output_drc $reports/spare_route_drc.rpt {*}[tool_options route]

# Every new net must now have wires.
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]]} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "spare: nets without wires after routing: $unrouted"
}

set markers 0
if {[file exists $reports/spare_route_drc.rpt]} {
  set fp [open $reports/spare_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $fp]]
  close $fp
}
puts "Spare route: $markers router markers"
if {$markers} {
  error "spare: $markers router markers after routing, see $reports/spare_route_drc.rpt"
}
save_stage spare_route
