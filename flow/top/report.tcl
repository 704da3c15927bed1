# Top reports: strips, tile clocks and IR drop

# Regions of the top, found from the placed tiles and the core: the three strips, and
# the channels with the north margin.
proc top_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [$core xMax]
  set y0 [$core yMax]
  set x1 [$core xMin]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::tile_master} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set top [$core yMax]
  dict set regions west [list [list [$core xMin] $y0 $x0 $top]]
  dict set regions east [list [list $x1 $y0 [$core xMax] $top]]
  dict set regions south [list [list [$core xMin] [$core yMin] [$core xMax] $y0]]
  dict set regions channels [list [list $x0 $y0 $x1 $top]]
  dict set regions tiles $tiles
  return $regions
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Cell area over row area in each region. Taps and end caps count as cells.
proc report_strips {file} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set regions [top_regions]
  set fp [open $file w]
  puts $fp "# region cells cell_area_um2 row_area_um2 utilisation_pct"
  foreach name {west east south channels} {
    set boxes [dict get $regions $name]
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach region $boxes {
        set row_area [expr {$row_area + [overlap $row_box $region]}]
      }
    }
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[inside $x $y [dict get $regions tiles]] || ![inside $x $y $boxes]} continue
      incr cells
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    puts $fp [format "%s %d %.1f %.1f %.1f" $name $cells [expr {$cell_area / $dbu / $dbu}] \
      [expr {$row_area / $dbu / $dbu}] [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
  }
  close $fp
}

# Clock arrival at the tile pins against the mean arrival at the strips' registers. A
# tile's own registers see the pin's arrival plus the insertion delay of its view.
proc report_tile_clocks {file} {
  set fp [open $file w]
  foreach corner {ss ff} {
    puts $fp [format "register_mean_%s_ps %.1f" $corner [mean_clock_arrival clk_core $corner]]
  }
  foreach pin [get_pins u_tile_*/clk_core] {
    puts $fp [format "%s_late_ps %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  close $fp
  foreach corner {ss ff} {
    report_clock_skew -include_internal_latency -corner $corner >> $file
  }
}

# Static IR drop of both rails, fed at the bump pattern's points. The kit gives M8 and M9
# no resistance, which stops the analysis, so they get the extraction rules' values. Each
# tile draws the power that the settings give it.
proc report_top_ir {corner volts} {
  global results reports tile_master tile_power_mw
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  foreach inst [get_cells -filter "ref_name == $tile_master" *] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$tile_power_mw * 1e-3}] -corner $corner
  }
  set fp [open $reports/ir.rpt w]
  foreach net {VDD VSS} {
    set sources $results/bumps_$net.vsrc
    if {![file exists $sources]} {
      error "ir: $sources is missing"
    }
    with_output_to_variable text {
      analyze_power_grid -net $net -corner $corner -vsrc $sources -voltage_file $reports/ir_$net.csv
    }
    puts $fp $text
    set worst 0.0
    set csv [open $reports/ir_$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
      set value [lindex [split $line ,] end]
      set drop [expr {$net eq "VDD" ? $volts - $value : $value}]
      set worst [expr {max($worst, $drop)}]
    }
    close $csv
    puts $fp [format "ir_drop_%s_pct %.2f" $net [expr {100.0 * $worst / $volts}]]
  }
  close $fp
}
