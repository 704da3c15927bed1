# Placement: port buffers, electrical repair and legalisation

source flow/common.tcl

read_libraries {SS FF}
read_db $results/global_place.odb
read_constraints

# Port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Electrical repair
estimate_parasitics -placement
repair_design

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose

# Setup repair
# A grade that sets place_setup_margin repairs setup here already, on ideal clocks, so
# that its Vt choice is made ahead of the clock tree's hold repair.
if {[info exists place_setup_margin]} {
  estimate_parasitics -placement
  repair_setup $place_setup_margin
  detailed_placement
  check_placement -verbose
}

# Unit positions
# The centre of each unit's cells, to see the data-flow order from west to east.
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^([^.]+)\.} $name -> unit]} continue
  lassign [$inst getLocation] x y
  dict lappend units $unit [list $x $y]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set fp [open $reports/place_units.rpt w]
puts $fp [format "%-32s %7s %8s %8s" unit cells x_um y_um]
foreach unit [lsort [dict keys $units]] {
  set places [dict get $units $unit]
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]) / $dbu}]
  puts $fp [format "%-32s %7d %8.1f %8.1f" $unit [llength $places] $x $y]
}
close $fp

estimate_parasitics -placement
report_stage place
save_stage place
write_def $results/place.def
