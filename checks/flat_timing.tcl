# Flat timing of icd_top with its sixteen tiles, one mode a session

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

# A figure of the top's sign-off report, in ps
proc top_figure {report name} {
  if {[regexp "\"$name\": (-?\[0-9.eE+-\]+)\[,\n\]" $report -> value]} {
    return [expr {$value * 1000.0}]
  }
  return ""
}

# A crash of the script fails the check like any other missing result.
if {[catch {
  # Inputs
  foreach name {FLAT_MODE FLAT_SDC FLAT_LIBRARIES FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF
                FLAT_TOP_REPORT FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      cannot_run "$name is not set"
    }
  }
  set mode $::env(FLAT_MODE)
  set libraries $::env(FLAT_LIBRARIES)
  foreach name {FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_TOP_REPORT} {
    if {![file readable $::env($name)]} {
      cannot_run "$::env($name) is missing"
    }
  }
  set tile icd_tile
  set top icd_top
  set corners {SS TT FF}
  set slack_corners {SS FF}

  # Libraries
  # Every flavour is read, since the Vt swap after closure may use any of them. Slack is
  # judged at SS and FF; the typical corner serves the clock tree's figures.
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour {RVT LVT SLVT} {
      foreach {part date} {SIMPLE 211120.lib.gz INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
        set file $libraries/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$date
        if {![file readable $file]} {
          cannot_run "$file is missing"
        }
        read_liberty -corner $corner $file
      }
    }
  }

  # Netlists
  # The tile's netlist is read first, so that the top's sixteen instances link to its cells
  # and not to a timing view.
  if {[catch {
    read_verilog $::env(FLAT_TILE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design $top
  } message]} {
    cannot_run "the netlists do not link: $message"
  }
  set tiles [get_cells -filter "ref_name == $tile" *]
  if {[llength $tiles] != 16} {
    cannot_run "[llength $tiles] instances of $tile in $top, not 16"
  }

  # Every cell must have a timing model. Physical cells have none and time nothing.
  set physical 0
  set unmodelled {}
  foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $instance ref_name]]} {
      incr physical
    } else {
      lappend unmodelled [get_full_name $instance]
    }
  }
  finding [expr {[llength $unmodelled] == 0}] "cell models" \
    "$physical physical cells, [llength $unmodelled] other cells without a timing model [lrange $unmodelled 0 2]"

  # Parasitics
  # The layout writes one extraction for both corners, which each copy of the tile reads
  # under its own instance path.
  if {[catch {
    foreach corner $corners {
      read_spef -corner $corner $::env(FLAT_TOP_SPEF)
      foreach instance $tiles {
        read_spef -corner $corner -path [get_full_name $instance] $::env(FLAT_TILE_SPEF)
      }
    }
  } message]} {
    cannot_run "the parasitics were not read: $message"
  }
  set annotation [captured report_parasitic_annotation -report_unannotated]
  set fp [open [file rootname $::env(FLAT_REPORT)]_unannotated.rpt w]
  puts $fp $annotation
  close $fp
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    cannot_run "no parasitic annotation summary: $annotation"
  }
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  # A driver whose net reaches no input has nothing to extract (the spare outputs of adder
  # cells); every other unannotated driver fails.
  set unloaded 0
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      cannot_run "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne ""} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} { lappend loads $other }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} { lappend loads $port }
      }
    }
    if {[llength $loads] == 0} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  if {$unloaded + [llength $loaded] != $unannotated} {
    cannot_run "read [expr {$unloaded + [llength $loaded]}] unannotated drivers of $unannotated"
  }
  finding [expr {[llength $loaded] == 0 && [expr {[info exists partial] ? $partial : 0}] == 0}] parasitics \
    "[llength $loaded] loaded nets without parasitics [lrange $loaded 0 2], $unloaded drivers without loads, [expr {[info exists partial] ? $partial : 0}] partly annotated"

  # Constraints
  # The port budgets count from the mean clock arrival of the built tree, as in the
  # layout stages after the tree and in sign-off.
  set ::clock_tree_built 1
  if {[catch {
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
  } message]} {
    cannot_run "$::env(FLAT_SDC) was not read: $message"
  }

  # The top alone
  # Its own figures come from its sign-off run, which timed the tiles by their Liberty views.
  set fp [open $::env(FLAT_TOP_REPORT)]
  set top_report [read $fp]
  close $fp

  # Worst slack
  set fp [open $::env(FLAT_REPORT) w]
  puts $fp "mode corner check flat_ps top_alone_ps difference_ps"
  foreach corner $slack_corners {
    foreach {check side} {setup max hold min} {
      set flat [worst_slack -$side -corner $corner]
      set alone [top_figure $top_report ${check}_slack_${mode}_${corner}_ns]
      if {$alone eq ""} {
        finding 0 "$check $mode $corner" [format "flat %.1f ps, the top's own figure is missing" $flat]
        continue
      }
      set difference [expr {$flat - $alone}]
      puts $fp [format "%s %s %s %.1f %.1f %.1f" $mode $corner $check $flat $alone $difference]
      finding [expr {$flat >= 0}] "$check $mode $corner" \
        [format "flat %.1f ps, top alone %.1f ps, difference %+.1f ps" $flat $alone $difference]
    }
  }
  close $fp

  # Clock tree
  # Insertion delay of every clock at every register's clock pin, the tiles' own trees
  # included, from the rising edge at the port. Skew is the spread of those arrivals.
  set fp [open [file rootname $::env(FLAT_REPORT)]_clocks.rpt w]
  puts $fp "mode corner clock registers port_slew_ps min_ps max_ps skew_ps min_pin max_pin"
  foreach corner $corners {
    foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
      set registers [llength [all_registers -clock [get_clocks $clock] -clock_pins]]
      set text [captured report_clock_latency -clock [get_clocks $clock] -corner $corner -digits 1]
      if {![regexp {rise -> rise\n(.*?)\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s*(-?[0-9.]+) skew} $text -> block low high skew]
          || ![regexp {\n\s*-?[0-9.]+\s+network latency (\S+)} $block -> low_pin]
          || ![regexp {\n\s+-?[0-9.]+ network latency (\S+)} $block -> high_pin]} {
        close $fp
        cannot_run "clock latency of $clock at $corner not parsed: $text"
      }
      set text [captured report_slews -corner $corner [get_ports $clock]]
      if {![regexp {\^ *-?[0-9.]+:(-?[0-9.]+)} $text -> slew]} {
        close $fp
        cannot_run "transition at the $clock port at $corner not parsed: $text"
      }
      puts $fp [format "%s %s %s %d %.1f %.1f %.1f %.1f %s %s" $mode $corner $clock $registers $slew $low $high $skew \
        $low_pin $high_pin]
      finding [expr {$registers > 0}] "clock tree $clock $mode $corner" \
        "$registers registers, insertion $low to $high ps, skew $skew ps, port transition $slew ps"
    }
  }
  close $fp

  # Worst paths
  set paths [file rootname $::env(FLAT_REPORT)]_paths.rpt
  set fp [open $paths w]
  foreach corner $slack_corners {
    foreach side {max min} {
      puts $fp [captured report_checks -path_delay $side -corner $corner -group_path_count 3 -digits 1]
    }
  }
  close $fp

} message]} {
  cannot_run "the script stopped: $message"
}
close_run
