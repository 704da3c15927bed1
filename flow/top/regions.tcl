# Strip regions of the top's units, by row in the west and east strips

proc is_register {inst} {
  string match {*DF*} [[$inst getMaster] getName]
}

# Tile that a cell serves, from its name and the tile_registers rules; -1 for none.
proc register_tile {name} {
  foreach {pattern width span} $::tile_registers {
    if {[regexp $pattern $name -> index]} {
      return [expr {($index % $span) / $width}]
    }
  }
  return -1
}

# Rows reached from a cell's outputs through logic and clock gates, up to registers and
# tiles; depth bounds the walk.
proc forward_rows {inst rows_of depth} {
  set rows {}
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          set name [$other getName]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          if {[dict exists $rows_of $name]} {
            dict set rows [dict get $rows_of $name] 1
          } elseif {![is_register $other] && ![[$other getMaster] isBlock]} {
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $rows]
}

proc make_region {name box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  return [odb::dbGroup_create $region $name]
}

proc build_unit_regions {} {
  global strip_units array_x0 array_y0 array_x1 pitch_y tile_height core_space core_width core_height
  global tile_halo_x tile_halo_y
  set block [ord::get_db_block]
  set core_x1 [expr {$core_space + $core_width}]
  set core_y1 [expr {$core_space + $core_height}]

  # Strip boxes
  set boxes [dict create \
    west [list $core_space $array_y0 [expr {$array_x0 - $tile_halo_x}] $core_y1] \
    east [list [expr {$array_x1 + $tile_halo_x}] $array_y0 $core_x1 $core_y1] \
    south [list $core_space $core_space $core_x1 [expr {$array_y0 - $tile_halo_y}]]]
  set half [expr {($pitch_y - $tile_height) / 2}]
  foreach strip {west east} {
    lassign [dict get $boxes $strip] x0 y0 x1 y1
    for {set row 0} {$row < 4} {incr row} {
      set low [expr {$row == 0 ? $y0 : $array_y0 + $row * $pitch_y - $half}]
      set high [expr {$row == 3 ? $y1 : $array_y0 + $row * $pitch_y + $tile_height + $half}]
      dict set boxes ${strip}_$row [list $x0 $low $x1 $high]
    }
  }

  # Strip of each unit, and the row of each cell that serves one tile by name. Names are
  # matched without the netlist's escapes.
  set strip_of [dict create]
  set rows_of [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[[$inst getMaster] isBlock]} {
      regexp {^u_tile_(\d)_} $name -> row
      dict set rows_of $name $row
      continue
    }
    foreach {strip patterns} $strip_units {
      foreach pattern $patterns {
        if {[string match $pattern $plain]} {
          dict set strip_of $name $strip
          break
        }
      }
      if {[dict exists $strip_of $name]} break
    }
    if {[dict exists $strip_of $name] && [dict get $strip_of $name] ne "south"} {
      set tile [register_tile $plain]
      if {$tile >= 0} {
        dict set rows_of $name [expr {$tile / 4}]
      }
    }
  }

  # Glue cells
  # Cells of no unit, such as the inverters behind the scan flops' QN outputs, join the
  # strip of the cell that drives them. Left free, the placer put them in the die's far
  # corners, and wires to the tiles ran 4 to 10 times their distance.
  set glue 0
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $strip_of $name] || [[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach source [[$iterm getNet] getITerms] {
          if {![$source isOutputSignal]} continue
          set driver [[$source getInst] getName]
          if {[dict exists $strip_of $driver]} {
            dict set strip_of $name [dict get $strip_of $driver]
            incr glue
          }
          break
        }
        if {[dict exists $strip_of $name]} break
      }
    }
  }
  puts "Glue cells joined to strips: $glue"

  # Logic that feeds one row only joins that row.
  set rows_found $rows_of
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $strip_of $name] || [dict exists $rows_of $name] || [dict get $strip_of $name] eq "south"} continue
    set rows [forward_rows $inst $rows_of 8]
    if {[llength $rows] == 1} {
      dict set rows_found $name [lindex $rows 0]
    }
  }

  # Groups
  set groups [dict create]
  dict for {key box} $boxes {
    dict set groups $key [make_region strip_$key $box]
  }
  set counts [dict create]
  dict for {name strip} $strip_of {
    set key $strip
    if {$strip ne "south" && [dict exists $rows_found $name]} {
      set key ${strip}_[dict get $rows_found $name]
    }
    [dict get $groups $key] addInst [$block findInst $name]
    dict incr counts $key
  }
  dict for {key count} $counts {
    puts "Region strip_$key: $count cells"
  }
  return $counts
}
