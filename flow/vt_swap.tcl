# Threshold-voltage recovery on a routed database
#
# Each LVT cell off the clock network goes back to its RVT twin, one at a time in order
# of slack, and is kept there only if every path through it still meets the setup floor
# and the hold floor. The twins share the footprint and pins, so the routing stands.

proc vt_twin {master {vt R}} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}$vt]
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
  set to_lvt 0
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
      continue
    }

    # An SLVT cell that RVT cannot replace may still go to LVT.
    set lvt [vt_twin $cell L]
    if {[string match *_SL $cell] && $lvt ne ""} {
      replace_cell $inst $lvt
      if {[instance_slack $inst max] < $setup_floor || [instance_slack $inst min] < $hold_floor} {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      } else {
        incr to_lvt
      }
    }
  }

  set fp [open $file w]
  puts $fp [format "lvt_candidates %d" [llength $candidates]]
  puts $fp [format "swapped_to_rvt %d" $kept]
  puts $fp [format "kept_lvt %d" $refused]
  puts $fp [format "setup_floor_ps %.1f" $setup_floor]
  puts $fp [format "hold_floor_ps %.1f" $hold_floor]
  if {[info exists ::reserve_vts]} {
    puts $fp [format "slvt_to_lvt %d" $to_lvt]
  }
  if {[info exists ::vt_step_report]} {
    puts -nonewline $fp $::vt_step_report
    puts $fp [format "hold_ff_after_recovery_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  close $fp
}

# Faster Vt after routing
# The released grade takes faster twins wherever the extracted wires leave a path under
# the floor. A grade that sets vt_step_hold_floor then returns every moved cell whose
# paths fall under that hold floor, worst first, since a faster cell shortens the hold
# paths through it as well.
proc repair_vt_setup {setup_floor} {
  if {![info exists ::vt_step_hold_floor]} {
    repair_setup $setup_floor -sequence vt_swap
    return
  }
  set before {}
  foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf]} {
      lappend before $inst [get_property $inst ref_name]
    }
  }
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

  repair_setup $setup_floor -sequence vt_swap

  set moved {}
  foreach {inst cell} $before {
    if {[get_property $inst ref_name] ne $cell} {
      lappend moved [list [instance_slack $inst min] $inst $cell]
    }
  }
  set returned 0
  foreach entry [lsort -real -increasing -index 0 $moved] {
    lassign $entry slack inst cell
    if {[instance_slack $inst min] < $::vt_step_hold_floor} {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      incr returned
    }
  }

  set ::vt_step_report ""
  append ::vt_step_report [format "faster_vt_moved %d\n" [llength $moved]]
  append ::vt_step_report [format "faster_vt_returned_for_hold %d\n" $returned]
  append ::vt_step_report [format "faster_vt_hold_floor_ps %.1f\n" $::vt_step_hold_floor]
  append ::vt_step_report [format "hold_ff_before_step_ps %.1f\n" $hold_before]
  append ::vt_step_report [format "hold_ff_after_step_ps %.1f\n" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
