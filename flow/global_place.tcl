# Global placement with scan stitching

source flow/common.tcl
source flow/scan.tcl

read_libraries {SS FF}
read_db $results/floorplan.odb
read_constraints

# First placement
# Chains are stitched by location, so a first placement without them gives the places.
global_placement -density $place_density -skip_routability

# Scan chains and scan-enable tree
scan_stitch $reports/scan_chains.rpt
scan_enable_tree
global_connect

# Placement with chains
global_placement -timing_driven -density $place_density

write_verilog -remove_cells [physical_masters] $results/global_place.v
save_stage global_place
write_def $results/global_place.def
