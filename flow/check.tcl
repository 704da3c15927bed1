# Placement gate: constraints that match nothing, unconstrained endpoints, macros and
# supply connections, in one mode on a stage's database

source flow/common.tcl

set mode $::env(CHECK_MODE)
set stage $::env(CHECK_STAGE)
set failures {}

read_libraries {SS}
read_db $results/$stage.odb

# Constraints as written
# Every pattern of every object query in the mode's constraints must find something.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {![llength $patterns] && ![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    foreach pattern $patterns {
      if {![llength [::checked_COMMAND -quiet {*}$options $pattern]]} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return $found
  }]
}
read_sdc [dict get $modes $mode]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::checked_$command $command
}
foreach query $unmatched {
  lappend failures "matches nothing: $query"
}

# Endpoints
check_setup -verbose > $reports/check_setup_$mode.rpt
set fp [open $reports/check_setup_$mode.rpt]
foreach line [split [read $fp] \n] {
  if {[string match {Warning:*} $line]} {
    lappend failures "constraints: [string range $line 9 end]"
  }
}
close $fp

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more supply pins are unconnected"
}
# Cells off their rows are not judged before legalisation.
set grid_options {}
if {$stage in {floorplan global_place}} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file $reports/grid_$net.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}

set fp [open $reports/check_$mode.rpt w]
puts $fp "stage $stage mode $mode: [llength $failures] failures"
foreach failure $failures {
  puts $fp $failure
}
close $fp
if {[llength $failures]} {
  puts "CHECK FAILED ($mode): [llength $failures] failures"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "CHECK PASSED ($mode)"
