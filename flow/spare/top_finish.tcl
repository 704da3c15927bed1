# Fill, extraction, final timing and grid analysis of the spare top

source flow/common.tcl
source flow/top/common.tcl
source flow/top/report.tcl

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $results/spare_route.odb
read_top_constraints

# Netlist
write_verilog -remove_cells [physical_masters] $results/final.v

# Fill
# Only the ends of the rows' gaps that the spares left open are filled again, under names
# of this level's own.
filler_placement -prefix fill_spare_ $fill_cells
global_connect
check_placement -verbose

# Layout files
save_stage final
write_def $results/final.def
write_verilog -include_pwr_gnd $results/final_pg.v

# Parasitics
set spef [extract_layout final]
read_spef -corner ss $spef
read_spef -corner ff $spef
read_constraints_on_parasitics read_top_constraints

# Final timing
report_stage final
report_endpoints final
report_tile_clocks $reports/final_tile_clocks.rpt
write_sdc $results/final.sdc

# Spare flops' clock arrivals
# Each must lie within the spread of its clock's registers at SS, or the clock skew grows.
set windows [dict create]
set spares {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_property $pin instance]
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[string match ICG* [get_property $inst ref_name]] || [llength $clocks] != 1 || $arrival in {"" INF}} continue
  set clock [get_name $clocks]
  if {[string match spare_g* [get_full_name $inst]]} {
    lappend spares [list [get_full_name $inst] $clock $arrival]
    continue
  }
  if {![dict exists $windows $clock]} {
    dict set windows $clock [list $arrival $arrival]
  }
  lassign [dict get $windows $clock] low high
  dict set windows $clock [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
}
set outside 0
set fp [open $reports/spare_clocks.rpt w]
puts $fp "instance clock arrival_ps registers_low_ps registers_high_ps"
foreach spare [lsort -index 0 $spares] {
  lassign $spare name clock arrival
  lassign [dict get $windows $clock] low high
  puts $fp [format "%s %s %.1f %.1f %.1f" $name $clock $arrival $low $high]
  if {$arrival < $low || $arrival > $high} {
    incr outside
  }
}
close $fp
if {$outside} {
  error "spares: $outside spare flops are clocked outside their registers' spread ($reports/spare_clocks.rpt)"
}

# Recovery and removal at the up flags
report_checks -path_delay max -corner ss -to [get_pins */RESETN] -format full_clock_expanded \
  -digits 1 > $reports/final_up_flags.rpt
report_checks -path_delay min -corner ff -to [get_pins */RESETN] -unconstrained \
  -format full_clock_expanded -digits 1 >> $reports/final_up_flags.rpt

# Static IR drop at the slow corner's supply
report_top_ir ss $supply_voltage
