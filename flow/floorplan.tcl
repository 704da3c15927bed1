# Floorplan: outline, rows, tracks, scan flops, taps, grid and pins

source flow/common.tcl
source flow/scan.tcl

read_libraries {SS FF}
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# Scan flops
# Every flop becomes its scan twin before the outline is sized, so the outline counts
# the scan flops' area.
scan_swap

# Outline
# Unless the settings fix rows and sites, the core is sized as a square from the cell
# area and the taps that its rows will need, at the settings' utilisation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
set cell_area [instance_area]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
if {$core_rows eq "" || $core_sites eq ""} {
  set side [expr {sqrt($cell_area / $core_utilisation)}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set rows [expr {int(ceil($side / $row_height))}]
    set taps_per_row [expr {2 + int(ceil($side / $tap_distance))}]
    set tap_area [expr {$rows * $taps_per_row * $tap_width * $row_height}]
    set side [expr {sqrt(($cell_area + $tap_area) / $core_utilisation)}]
  }
  set core_rows [expr {int(ceil($side / $row_height))}]
  set core_sites [expr {int(ceil($side / $site_width))}]
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
puts [format "Outline: %d rows of %d sites, core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2" \
  $core_rows $core_sites $core_width $core_height $die_width $die_height $cell_area]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_signal -clock $routing_clock

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Power grid
source $grid_script

# Pins
source $pin_script

# Reports
set cell_area [instance_area]
set fp [open $reports/floorplan.rpt w]
puts $fp [format "core_rows %d\ncore_sites %d\ncore_width_um %.3f\ncore_height_um %.3f\ndie_width_um %.3f\ndie_height_um %.3f\ncell_area_um2 %.2f\nutilisation_pct %.2f" \
  $core_rows $core_sites $core_width $core_height $die_width $die_height $cell_area \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $fp

save_stage floorplan
