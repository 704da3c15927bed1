# Spare tile: fill, extraction, final timing and the layout's files

source flow/common.tcl

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $results/spare_route.odb
read_constraints

# Netlist
write_verilog -remove_cells [physical_masters] $results/final.v

# Fill
# Only the room beside the spares is empty, and its fill takes names of its own.
filler_placement -prefix spare_fill_ $fill_cells
global_connect
check_placement -verbose

# Layout files
# The database and DEF are written ahead of extraction.
save_stage final
write_def $results/final.def
write_verilog -include_pwr_gnd $results/final_pg.v

# Parasitics
set spef [extract_layout final]
read_spef -corner ss $spef
read_spef -corner ff $spef
read_constraints_on_parasitics read_constraints

# Final timing
report_stage final
report_endpoints final
write_sdc $results/final.sdc

# Static IR drop
# The supply pins are the M6 straps, fed by the top. Activity is the timer's default,
# so the figure is a guide ahead of the workload's.
set fp [open $reports/final.rpt a]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -voltage_file $reports/ir_$net.csv
  set csv [open $reports/ir_$net.csv]
  set volts [lmap line [lrange [split [string trim [read $csv]] \n] 1 end] {lindex [split $line ,] end}]
  close $csv
  if {$net eq "VDD"} {
    set drop [expr {$supply_voltage - [tcl::mathfunc::min {*}$volts]}]
  } else {
    set drop [tcl::mathfunc::max {*}$volts]
  }
  puts $fp [format "ir_drop_%s_pct %.2f" $net [expr {100.0 * $drop / $supply_voltage}]]
}
close $fp
