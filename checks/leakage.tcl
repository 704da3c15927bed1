# Leakage of one level at the typical corner

set passed 0
set failed 0

proc finding {ok name detail} {
  global passed failed
  puts [format "%-4s  %s: %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {$ok} { incr passed } else { incr failed }
}

proc close_run {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc cannot_run {detail} {
  finding 0 run $detail
  close_run
}

proc captured {args} {
  sta::redirect_string_begin
  set stopped [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$stopped} {
    error $message
  }
  return $text
}

# A crash of the script fails the check like any other missing result.
if {[catch {
  # Inputs
  # LEAKAGE_NETLISTS lists the final netlists of the level's blocks ahead of its own. A level
  # with blocks also names the blocks' own leakage reports, so that its own cells can be
  # told apart.
  foreach name {LEAKAGE_LEVEL LEAKAGE_NETLISTS LEAKAGE_LIBRARIES LEAKAGE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      cannot_run "$name is not set"
    }
  }
  set level $::env(LEAKAGE_LEVEL)
  set netlists $::env(LEAKAGE_NETLISTS)
  set block_reports [expr {[info exists ::env(LEAKAGE_BLOCK_REPORTS)] ? $::env(LEAKAGE_BLOCK_REPORTS) : ""}]
  foreach file [concat $netlists $block_reports] {
    if {![file readable $file]} {
      cannot_run "$file is missing"
    }
  }

  # Libraries
  set corner TT
  foreach flavour {RVT LVT SLVT} {
    foreach {part date} {SIMPLE 211120.lib.gz INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
      set file $::env(LEAKAGE_LIBRARIES)/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$date
      if {![file readable $file]} {
        cannot_run "$file is missing"
      }
      read_liberty $file
    }
  }

  # Netlists
  if {[catch {
    foreach file $netlists {
      read_verilog $file
    }
    link_design $level
  } message]} {
    cannot_run "the netlists do not link: $message"
  }

  # Every cell must have a Liberty model. Physical cells have none and draw no leakage in
  # the kit's libraries, so they are only counted.
  set cells 0
  set physical 0
  set unmodelled {}
  foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf]} continue
    if {[$instance liberty_cell] ne "NULL"} {
      incr cells
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $instance ref_name]]} {
      incr physical
    } else {
      lappend unmodelled [get_full_name $instance]
    }
  }
  finding [expr {[llength $unmodelled] == 0}] "cell models" \
    "$cells cells with Liberty, $physical physical cells, [llength $unmodelled] without a model [lrange $unmodelled 0 2]"

  # Leakage
  set power [captured report_power -digits 5]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
    cannot_run "no total in the power report"
  }
  set leakage_uw [expr {$leakage * 1e6}]
  finding [expr {$leakage_uw > 0}] leakage [format "%.3f uW at %s over %d cells" $leakage_uw $corner $cells]
  if {[info exists ::env(LEAKAGE_LIMIT_UW)] && $::env(LEAKAGE_LIMIT_UW) ne ""} {
    finding [expr {$leakage_uw <= $::env(LEAKAGE_LIMIT_UW)}] "leakage limit" \
      [format "%.3f uW at %s, at most %.1f uW" $leakage_uw $corner $::env(LEAKAGE_LIMIT_UW)]
  }

  # Blocks
  # A block's own report gives its leakage, which each of its instances adds to this level.
  set own_uw $leakage_uw
  set lines {}
  foreach file $block_reports {
    set fp [open $file]
    set text [read $fp]
    close $fp
    if {![regexp -line {^level (\S+)$} $text -> block] || ![regexp -line {^leakage_uw (\S+)$} $text -> block_uw]} {
      cannot_run "$file has no level or leakage figure"
    }
    set copies [llength [get_cells -hierarchical -filter "ref_name == $block" *]]
    finding [expr {$copies > 0}] "block $block" [format "%d instances of %.3f uW" $copies $block_uw]
    set own_uw [expr {$own_uw - $copies * $block_uw}]
    lappend lines [format "block %s %d %.3f" $block $copies $block_uw]
  }

  # Own cells by threshold voltage
  # The level's own cells stand at its top, the blocks' cells below their instances.
  set flavours [dict create RVT {0 0.0} LVT {0 0.0} SLVT {0 0.0}]
  foreach instance [get_cells *] {
    if {![$instance is_leaf] || [$instance liberty_cell] eq "NULL"} continue
    set master [get_property $instance ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
      cannot_run "$master has no threshold-voltage suffix"
    }
    set flavour [dict get {SL SLVT L LVT R RVT} $suffix]
    lassign [dict get $flavours $flavour] count watts
    set watts [expr {$watts + [lindex [sta::instance_power $instance [sta::cmd_corner]] 2]}]
    dict set flavours $flavour [list [incr count] $watts]
  }
  set flavour_uw 0.0
  dict for {flavour figures} $flavours {
    set flavour_uw [expr {$flavour_uw + [lindex $figures 1] * 1e6}]
  }
  # A block's cells see other input states in place than alone, and state-dependent
  # leakage follows them, so the two own figures of a level with blocks differ a little.
  finding [expr {abs($flavour_uw - $own_uw) <= 0.05 * $leakage_uw + 1e-6}] "own cells by Vt" \
    [format "%.3f uW summed over the own cells, %.3f uW from the totals (within 5 %% of the level's)" \
      $flavour_uw $own_uw]

  set fp [open $::env(LEAKAGE_REPORT) w]
  puts $fp "level $level"
  puts $fp "corner $corner"
  puts $fp "cells $cells"
  puts $fp [format "leakage_uw %.3f" $leakage_uw]
  foreach line $lines {
    puts $fp $line
  }
  puts $fp [format "own_leakage_uw %.3f" $own_uw]
  dict for {flavour figures} $flavours {
    puts $fp [format "own %s %d %.3f" $flavour [lindex $figures 0] [expr {[lindex $figures 1] * 1e6}]]
  }
  close $fp

} message]} {
  cannot_run "the script stopped: $message"
}
close_run
