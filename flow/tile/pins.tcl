# Tile pins: inputs west, outputs east, clock at mid-height on the west edge

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set core [[ord::get_db_block] getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_span [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# Pin shape
# Pins reach 0.8 um into the tile, inside the 1 um edge band that the abstract leaves
# open, so that the top's router can land a via on each of them from its channel.
set pin_length 0.8
set_pin_length -hor_length $pin_length

place_pin -pin_name clk_core -layer M4 -location [list [expr {$pin_length / 2}] $die_middle] \
  -pin_size [list $pin_length 0.024] -force_to_die_boundary

# Scan pins
# Chain k is stitched through the k-th band of rows from the south, so its pins sit at
# the height of that band, on M4 and about 1.8 um apart.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set y [expr {$core_bottom + ($chain + 0.5) * $core_span / $scan_chains}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M4 -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M4 -location [list [expr {$die_right - $pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
}

# Data pins
# Data pins take M6 alone, 1.2 um apart, so they never crowd the scan pins on M4 and
# each leaves room for the top's vias and line ends beside it.
set_io_pin_constraint -direction input -region left:*
set_io_pin_constraint -direction output -region right:*
foreach bus {cr_data lt_addr lt_data llr_data} {
  set names [lsort -dictionary [lmap port [get_ports "$bus\[*\]"] {get_full_name $port}]]
  set_io_pin_constraint -group -order -pin_names $names
}
place_pins -hor_layers {M6} -ver_layers {M5} -corner_avoidance 2 -min_distance 1.2
