# Top global placement with scan stitching

source flow/common.tcl
source flow/scan.tcl
source flow/top/common.tcl
source flow/top/scan.tcl
source flow/top/report.tcl

read_libraries {SS FF}
read_db $results/floorplan.odb
read_top_constraints
set_routing_layers -signal $routing_signal -clock $routing_clock

# First placement
# Chains are stitched by location, so a first placement without them gives the places.
global_placement -density $place_density -skip_routability

# Scan chains and scan-enable tree
top_scan_stitch $reports/scan_chains.rpt
scan_enable_tree
global_connect

# Placement with chains
# The units sit in their strip regions, so this pass goes by wire length alone: with
# timing-driven repair here, the new buffers belong to no region and were spread over the
# tiles. Repair follows in the placement stage.
global_placement -density $place_density

# Regions
# The strip regions end here. Legalisation treats them as fences, and the repair and
# clock-tree buffers that later steps add belong to none, so they would find no room in
# the strips. The placed units stay where the regions put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_verilog -remove_cells [physical_masters] $results/global_place.v
save_stage global_place
write_def $results/global_place.def

# Reports
estimate_parasitics -placement
report_stage global_place
report_strips $reports/global_place_strips.rpt
