# Top floorplan: outline, tile array, channels, taps, grid and pins

source flow/common.tcl
source flow/scan.tcl
source flow/top/common.tcl
source flow/top/regions.tcl

read_libraries {SS FF}
read_verilog $::env(NETLIST)
link_design $design
read_top_constraints

# Scan flops
scan_swap

# Outline
# Tile pitch is the tile plus one channel, rounded down to the placement grid so that a
# channel never exceeds its width. The strips frame the array on the core's west, east
# and south sides, the north margin on the fourth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
set master [[ord::get_db] findMaster $tile_master]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]
set pitch_x [expr {floor(($tile_width + $channel_width) / $site_width + 1e-6) * $site_width}]
set pitch_y [expr {floor(($tile_height + $channel_width) / $row_height + 1e-6) * $row_height}]

set array_x0 [expr {$core_space + $west_strip}]
set array_y0 [expr {$core_space + $south_strip}]
set array_x1 [expr {$array_x0 + 3 * $pitch_x + $tile_width}]
set array_y1 [expr {$array_y0 + 3 * $pitch_y + $tile_height}]
set core_sites [expr {int(ceil(($array_x1 + $east_strip - $core_space) / $site_width - 1e-6))}]
set core_rows [expr {int(ceil(($array_y1 + $north_margin - $core_space) / $row_height - 1e-6))}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
puts [format "Outline: tile %.3f x %.3f um, pitch %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $pitch_x $pitch_y $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_signal -clock $routing_clock

# Tile array
# Tile t = 4 row + column. Row 0 is the southern row and column 0 the western one, so
# every tile keeps its inputs on the west, facing the data.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  if {![regexp {^u_tile_([0-3])_([0-3])$} [$inst getName] -> row column]} {
    error "floorplan: tile [$inst getName] is not named u_tile_<row>_<column>"
  }
  set x [expr {round(($array_x0 + $column * $pitch_x) * $dbu)}]
  set y [expr {round(($array_y0 + $row * $pitch_y) * $dbu)}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  error "floorplan: found $placed tiles, expected 16"
}

# Channels
# Soft blockages keep the placer's logic out of the channels and the north margin;
# repair buffers and the clock tree may still use them.
set channels {}
for {set index 0} {$index < 3} {incr index} {
  set left [expr {$array_x0 + $index * $pitch_x + $tile_width}]
  lappend channels [list $left $array_y0 [expr {$array_x0 + ($index + 1) * $pitch_x}] $array_y1]
  set bottom [expr {$array_y0 + $index * $pitch_y + $tile_height}]
  lappend channels [list $array_x0 $bottom $array_x1 [expr {$array_y0 + ($index + 1) * $pitch_y}]]
}
lappend channels [list $array_x0 $array_y1 $array_x1 [expr {$core_space + $core_height}]]
foreach box $channels {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

# Unit strips
build_unit_regions

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

# Power grid
source $grid_script

# Pins
source $pin_script

# Reports
set fp [open $reports/floorplan.rpt w]
puts $fp [format "tile_width_um %.3f\ntile_height_um %.3f\nchannel_x_um %.3f\nchannel_y_um %.3f" \
  $tile_width $tile_height [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]]
puts $fp [format "west_strip_um %.3f\neast_strip_um %.3f\nsouth_strip_um %.3f\nnorth_margin_um %.3f" \
  $west_strip [expr {$core_space + $core_width - $array_x1}] $south_strip [expr {$core_space + $core_height - $array_y1}]]
puts $fp [format "core_width_um %.3f\ncore_height_um %.3f\ndie_width_um %.3f\ndie_height_um %.3f" \
  $core_width $core_height $die_width $die_height]
puts $fp [format "array_um %.3f %.3f %.3f %.3f" $array_x0 $array_y0 $array_x1 $array_y1]
close $fp

save_stage floorplan
