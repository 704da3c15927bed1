# Top fill, extraction, final timing, grid analysis and the layout's files

source flow/common.tcl
source flow/top/common.tcl
source flow/top/report.tcl

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $results/swap.odb
read_top_constraints

# Netlist
write_verilog -remove_cells [physical_masters] $results/final.v

# Fill
filler_placement $fill_cells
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
read_constraints_on_parasitics read_top_constraints

# Final timing
report_stage final
report_endpoints final
report_tile_clocks $reports/final_tile_clocks.rpt
write_sdc $results/final.sdc

# Static IR drop at the slow corner's supply
report_top_ir ss $supply_voltage
