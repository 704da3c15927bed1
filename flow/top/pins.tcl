# Top pins: soft reads and scan inputs west, LLRs and scan outputs east, the rest south

proc bits {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc pin_span {edge names low high} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
  set_io_pin_constraint -group -order -pin_names $names
}

# Tile rows
# Each row's soft reads, LLRs and chains sit beside that row, so its strip logic and
# its wires to the four tiles stay within the row's height.
for {set row 0} {$row < 4} {incr row} {
  set low [expr {$array_y0 + $row * $pitch_y}]
  set high [expr {$low + $tile_height}]
  pin_span left [concat [bits sr_data [expr {32 * $row}] 32] [bits scan_in [expr {48 * $row}] 48]] $low $high
  pin_span right [concat [bits llr_data [expr {60 * $row}] 60] [bits scan_out [expr {48 * $row}] 48]] $low $high
}

# Handshakes
# Valid and ready enter beside the control registers of the input stage and of the
# collection, which sit at the south end of their strips next to the register file and
# the advance logic.
pin_span left {sr_valid sr_ready} [expr {$array_y0 - 8}] $array_y0
pin_span right {llr_valid llr_ready} [expr {$array_y0 - 8}] $array_y0

# Top chains
# The top's own flops lie in the strips, and their chains begin and end beside the
# south strip.
pin_span left [bits scan_in 192 16] $core_space $array_y0
pin_span right [bits scan_out 192 16] $core_space $array_y0

# Clock entry
# clk_core enters below the middle channel, where its trunk climbs to the array's
# centre.
set clock_x [expr {$array_x0 + $pitch_x + $tile_width + ($pitch_x - $tile_width) / 2}]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0] -force_to_die_boundary
pin_span bottom {rst_core_n scan_en} [expr {$clock_x + 4}] [expr {$clock_x + 20}]

# Register port
# The register file and level-table master fill the south strip west of the clock.
set register_pins [concat {clk_cfg rst_cfg_n cfg_req cfg_we cfg_ack} \
  [bits cfg_addr 0 16] [bits cfg_wdata 0 32] [bits cfg_rdata 0 32]]
set_io_pin_constraint -pin_names $register_pins -region [format "bottom:%.3f-%.3f" $array_x0 [expr {$clock_x - 20}]]
foreach bus {cfg_addr cfg_wdata cfg_rdata} {
  set_io_pin_constraint -group -order -pin_names [bits $bus 0 [expr {$bus eq "cfg_addr" ? 16 : 32}]]
}

place_pins -hor_layers {M4} -ver_layers {M5} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
