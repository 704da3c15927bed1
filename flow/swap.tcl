# Threshold-voltage recovery after routing

source flow/common.tcl
source flow/vt_swap.tcl

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $results/route.odb
read_constraints

# Parasitics of the routed wires
set spef [extract_layout route]
read_spef -corner ss $spef
read_spef -corner ff $spef
read_constraints_on_parasitics read_constraints

report_stage route_extracted

# Setup on the extracted wires
# Paths that the estimates left under the floor take LVT cells, which keep their
# footprint, so the routing stands.
repair_vt_setup $swap_setup_floor
report_stage vt_repair

swap_to_rvt $swap_setup_floor $swap_hold_floor $reports/swap_cells.rpt
report_stage swap
save_stage swap
