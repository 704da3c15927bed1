# Threshold-voltage recovery on a routed database
#
# Each LVT cell off the clock network goes back to its RVT twin, one at a time in order
# of slack, and is kept there only if every path through it still meets the setup floor
# and the hold floor. The twins share the footprint and pins, so the routing stands.

proc vt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}R]
  if {$twin eq ""} {
    return ""
  }
  return [lindex $twin 0]
}

# Worst slack at an instance's pins, in ps; 1e6 where nothing is timed
proc instance_slack {inst side} {
  set worst 1e6
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc swap_to_rvt {setup_floor hold_floor file} {
  # Candidates, the most slack first
  set candidates {}
  foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} continue
    set cell [get_property $inst ref_name]
    set twin [vt_twin $cell]
    if {$twin eq ""} continue
    if {[lsearch -exact [lmap pin [get_pins -of_objects $inst] {sta::is_clock $pin}] 1] >= 0} continue
    lappend candidates [list [instance_slack $inst max] $inst $cell $twin]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]

  set kept 0
  set refused 0
  foreach candidate $candidates {
    lassign $candidate slack inst cell twin
    if {$slack < $setup_floor} {
      incr refused
      continue
    }
    replace_cell $inst $twin
    if {[instance_slack $inst max] < $setup_floor || [instance_slack $inst min] < $hold_floor} {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      incr refused
    } else {
      incr kept
    }
  }

  set fp [open $file w]
  puts $fp [format "lvt_candidates %d" [llength $candidates]]
  puts $fp [format "swapped_to_rvt %d" $kept]
  puts $fp [format "kept_lvt %d" $refused]
  puts $fp [format "setup_floor_ps %.1f" $setup_floor]
  puts $fp [format "hold_floor_ps %.1f" $hold_floor]
  close $fp
}
