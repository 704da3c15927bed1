# Top placement: port buffers, electrical repair and legalisation

source flow/common.tcl
source flow/top/common.tcl
source flow/top/report.tcl

read_libraries {SS FF}
read_db $results/global_place.odb
read_top_constraints
set_routing_layers -signal $routing_signal -clock $routing_clock

# Port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Electrical repair
# Every net's buffers are planned anew, not only those that break a limit: the top's
# wires to the far tiles were otherwise left with chains of small slew buffers. Repair
# chooses among all buffers, so that long wires get strong repeaters.
route_long_nets
set_opt_config -disable_buffer_pruning 1
estimate_parasitics -placement
repair_design -pre_placement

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

estimate_parasitics -placement
report_stage place
report_strips $reports/place_strips.rpt
save_stage place
write_def $results/place.def

# Congestion
# A trial global route shows how full the channels are; its guides are not kept.
set_global_routing_layer_adjustment $routing_signal $global_route_adjustment
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
