# Extraction, final timing, grid analysis and the layout's files of the metal-only patch

source flow/common.tcl
source flow/top/common.tcl
source flow/top/report.tcl

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $results/eco_route.odb
read_top_constraints

# Netlist and layout files
# Fill stays as the start placed it, so no cell is added here.
write_verilog -remove_cells [physical_masters] $results/final.v
check_placement -verbose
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

# Recovery and removal at the up flags
report_checks -path_delay max -corner ss -to [get_pins */RESETN] -format full_clock_expanded \
  -digits 1 > $reports/final_up_flags.rpt
report_checks -path_delay min -corner ff -to [get_pins */RESETN] -unconstrained \
  -format full_clock_expanded -digits 1 >> $reports/final_up_flags.rpt

# Static IR drop at the slow corner's supply
report_top_ir ss $supply_voltage
