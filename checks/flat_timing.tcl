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
  foreach name {FLAT_MODE FLAT_SDC FLAT_LIBRARIES FLAT_TOP_NETLIST FLAT_TOP_PARASITICS FLAT_TILE_NETLIST FLAT_TILE_PARASITICS
                FLAT_TOP_REPORT FLAT_REPORT FLAT_SKEW_LIMIT_PS FLAT_AGREEMENT_PS FLAT_HOLD_FLOOR_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      cannot_run "$name is not set"
    }
  }
  set mode $::env(FLAT_MODE)
  set libraries $::env(FLAT_LIBRARIES)
  foreach name {FLAT_SDC FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_REPORT} {
    if {![file readable $::env($name)]} {
      cannot_run "$::env($name) is missing"
    }
  }
  set corners {SS TT FF}
  foreach name {FLAT_TOP_PARASITICS FLAT_TILE_PARASITICS} {
    foreach corner $corners {
      if {![file readable $::env($name)/$corner.spef]} {
        cannot_run "$::env($name)/$corner.spef is missing"
      }
    }
  }
  set tile icd_tile
  set top icd_top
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
  # Sign-off's own extraction of each level and corner, so that the flat figures differ
  # from the top's sign-off only by the tiles' netlist in place of their views. Each copy
  # of the tile reads the tile's under its own instance path.
  if {[catch {
    foreach corner $corners {
      read_spef -corner $corner $::env(FLAT_TOP_PARASITICS)/$corner.spef
      foreach instance $tiles {
        read_spef -corner $corner -path [get_full_name $instance] $::env(FLAT_TILE_PARASITICS)/$corner.spef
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
      set pin [get_ports -quiet $name]
    }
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
  # The whole and its two parts: register-to-register paths, and paths from or to a port.
  proc part_slack {side corner args} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
  }
  set agreement $::env(FLAT_AGREEMENT_PS)
  set hold_floor $::env(FLAT_HOLD_FLOOR_PS)
  set fp [open $::env(FLAT_REPORT) w]
  puts $fp "mode corner check flat_ps top_alone_ps difference_ps register_ps port_ps"
  foreach corner $slack_corners {
    foreach {check side} {setup max hold min} {
      set flat [worst_slack -$side -corner $corner]
      set registers [part_slack $side $corner -from [all_registers -clock_pins] -to [all_registers -data_pins]]
      set ports [lsort -real [concat [part_slack $side $corner -from [all_inputs]] [part_slack $side $corner -to [all_outputs]]]]
      if {$registers eq "" || [llength $ports] == 0} {
        finding 0 "$check $mode $corner" "register-to-register or port paths not found"
        continue
      }
      set ports [lindex $ports 0]
      set alone [top_figure $top_report ${check}_slack_${mode}_${corner}_ns]
      if {$alone eq ""} {
        finding 0 "$check $mode $corner" [format "flat %.1f ps, the top's own figure is missing" $flat]
        continue
      }
      set difference [expr {$flat - $alone}]
      puts $fp [format "%s %s %s %.1f %.1f %.1f %.1f %.1f" $mode $corner $check $flat $alone $difference $registers $ports]
      # Setup at SS must agree with the top alone, since the port budgets that the chip
      # team takes from the top alone are then what the whole block meets.
      # Hold at FF keeps the floor that the blocks' margins are sized for.
      set agreed [expr {$check ne "setup" || $corner ne "SS" || abs($difference) <= $agreement}]
      set floor [expr {$check eq "hold" && $corner eq "FF" ? $hold_floor : 0.0}]
      set note ""
      if {$check eq "setup" && $corner eq "SS"} {
        set note [format " (at most %.0f)" $agreement]
      } elseif {$floor > 0} {
        set note [format ", floor %.0f ps" $floor]
      }
      finding [expr {$flat >= $floor && $agreed}] "$check $mode $corner" \
        [format "flat %.1f ps (registers %.1f, ports %.1f), top alone %.1f ps, difference %+.1f ps%s" \
          $flat $registers $ports $alone $difference $note]
    }
  }
  close $fp

  # Clock tree
  # At SS each register's clock arrival is read at one reading, late or early, from the
  # rising edge at the port, the tiles' own trees included, and skew is the spread of the
  # late arrivals. The timer's register paths hold the first corner's readings only, so TT
  # and FF give the window alone. That window, from the earliest early arrival to the
  # latest late one, adds the constraints' +-5 % derates, which a path between two
  # registers takes back in part as reconvergence credit, so it is reported and not judged.
  proc arrivals {clock corner side} {
    set found {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set paths [$vertex path_iterator rise $side]
      set time ""
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> at source] || $at ne $corner || $source ne $clock} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$time eq "" || ($side eq "max" ? $arrival > $time : $arrival < $time)} { set time $arrival }
      }
      $paths finish
      if {$time ne ""} {
        lappend found [list [get_full_name $pin] $time]
      }
    }
    return $found
  }
  proc mean {pins} {
    expr {[tcl::mathop::+ {*}[lmap item $pins { lindex $item 1 }]] / double([llength $pins])}
  }
  proc spread {pins} {
    set times [lsort -real [lmap item $pins { lindex $item 1 }]]
    list [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]
  }
  set skew_corner [lindex $corners 0]
  set skew_limit $::env(FLAT_SKEW_LIMIT_PS)
  set fp [open [file rootname $::env(FLAT_REPORT)]_clocks.rpt w]
  puts $fp "mode corner clock registers port_slew_ps window_min_ps window_max_ps window_ps skew_ps tile_skew_ps top_skew_ps late_min_pin late_max_pin"
  foreach corner $corners {
    foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
      set registers [llength [all_registers -clock [get_clocks $clock] -clock_pins]]
      set text [captured report_clock_latency -clock [get_clocks $clock] -corner $corner -digits 1]
      if {![regexp {rise -> rise\n.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s*(-?[0-9.]+) skew} $text -> early_low late_high window]} {
        close $fp
        cannot_run "clock latency of $clock at $corner not parsed: $text"
      }
      set text [captured report_slews -corner $corner [get_ports $clock]]
      if {![regexp {\^ *-?[0-9.]+:(-?[0-9.]+)} $text -> slew]} {
        close $fp
        cannot_run "transition at the $clock port at $corner not parsed: $text"
      }
      set detail [format "%d registers, derate window %.1f to %.1f ps (%.1f ps)" $registers $early_low $late_high $window]
      set skew -
      set tile_skew -
      set top_skew -
      set low_pin -
      set high_pin -
      set ok [expr {$registers > 0}]
      if {$corner eq $skew_corner} {
        set late [arrivals $clock $corner max]
        if {[llength $late] != $registers} {
          close $fp
          cannot_run "clock arrivals of $clock at $corner: [llength $late] late readings for $registers registers"
        }
        lassign [spread $late] low high skew
        set inside [lmap item $late { expr {[string match u_tile_* [lindex $item 0]] ? $item : [continue]} }]
        set outside [lmap item $late { expr {[string match u_tile_* [lindex $item 0]] ? [continue] : $item} }]
        set tile_skew [expr {[llength $inside] ? [lindex [spread $inside] 2] : 0.0}]
        set top_skew [expr {[llength $outside] ? [lindex [spread $outside] 2] : 0.0}]
        set low_pin [lindex [lsearch -inline -real -index 1 $late $low] 0]
        set high_pin [lindex [lsearch -inline -real -index 1 $late $high] 0]
        set offset [expr {[llength $inside] && [llength $outside] ? [mean $inside] - [mean $outside] : 0.0}]
        append detail [format ", late arrival %.1f to %.1f ps, skew %.1f ps (tiles %.1f, top %.1f), tiles' mean %+.1f ps from the top's" \
          $low $high $skew $tile_skew $top_skew $offset]
        if {$clock eq "clk_core"} {
          append detail [format ", limit %.0f ps" $skew_limit]
          set ok [expr {$ok && $skew <= $skew_limit}]
        }
        set skew [format %.1f $skew]
        set tile_skew [format %.1f $tile_skew]
        set top_skew [format %.1f $top_skew]
      }
      append detail [format ", port transition %.1f ps" $slew]
      puts $fp [format "%s %s %s %d %.1f %.1f %.1f %.1f %s %s %s %s %s" $mode $corner $clock $registers $slew \
        $early_low $late_high $window $skew $tile_skew $top_skew $low_pin $high_pin]
      finding $ok "clock tree $clock $mode $corner" $detail
    }
  }
  close $fp

  # Hold into the tiles
  # Paths that enter a tile, through its core inputs or its scan inputs, at FF. The top's
  # hold allowances are derived from these against the top's own reading at the tile pins.
  set fp [open [file rootname $::env(FLAT_REPORT)]_tile_inputs.rpt w]
  puts $fp "mode group pins flat_hold_ff_ps"
  foreach {group patterns} {core {ctl_* cr_* lt_*} scan {scan_in*}} {
    set pins {}
    foreach instance $tiles {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet [get_full_name $instance]/$pattern]
      }
    }
    set worst [part_slack min FF -through $pins]
    if {[llength $pins] == 0 || $worst eq ""} {
      finding 0 "hold into the tiles, $group inputs" "no path found through [llength $pins] pins"
      continue
    }
    puts $fp [format "%s %s %d %.1f" $mode $group [llength $pins] $worst]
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
