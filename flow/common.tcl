# Set-up shared by the layout stages

set results $::env(RESULTS)
set kit $::env(PLATFORM_DIR)
set reports $results/reports
file mkdir $reports
source $::env(SETTINGS)
set_thread_count $::env(THREADS)

# Speed grade
# A grade's settings come after the level's and replace what they name. Its period
# reaches the constraints through CLK_CORE_PERIOD.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
if {[info exists clock_period]} {
  set ::env(CLK_CORE_PERIOD) $clock_period
}

# Tool hook
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
  source $::env(FLOW_HOOK)
}

proc flow_hook {point args} {
  if {[info commands ::hook_$point] ne ""} {
    ::hook_$point {*}$args
  }
}

# Libraries
# One session can hold several corners. Views are written with one corner loaded.
proc liberty_files {corner} {
  global kit layout_vts
  set files {}
  foreach vt $layout_vts {
    lappend files \
      $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# Hardened blocks come from the settings: macro_lefs, and macro_libs by corner (SS, TT, FF).
# The kit's technology LEF gives 34 nm between V6 cuts, where its design-rule deck wants
# 45 (V6.S.1-2-3), so the router can place two cuts of one net too close. A level that
# routes on M7 names the cut layers to widen in cut_spacing (layer and um), and reads a
# copy of the LEF, written into its build folder, with that default spacing.
proc technology_lef {} {
  global kit results
  set lef $kit/lef/asap7_tech_1x_201209.lef
  if {![info exists ::cut_spacing] || [dict size $::cut_spacing] == 0} {
    return $lef
  }
  set source [open $lef]
  set text [read $source]
  close $source
  dict for {layer spacing} $::cut_spacing {
    set pattern "(\nLAYER $layer\n.*?DEFAULT )\[0-9.\]+(.*?\nEND $layer\n)"
    if {![regsub $pattern $text "\\1$spacing\\2" text]} {
      error "no default cut spacing found for $layer in $lef"
    }
  }
  set copy $results/technology.lef
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

proc read_libraries {corners} {
  global kit layout_vts
  read_lef [technology_lef]
  foreach vt $layout_vts {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    set files [liberty_files $corner]
    if {[dict exists $::macro_libs $corner]} {
      lappend files {*}[dict get $::macro_libs $corner]
    }
    foreach file $files {
      read_liberty -corner [string tolower $corner] $file
    }
  }
  set_dont_use $::dont_use_cells
  if {[info exists ::reserve_vts]} {
    foreach vt $::reserve_vts {
      set_dont_use [reserve_cells $vt]
    }
  }
}

# Reserved Vts
# The data cells of a Vt in reserve_vts are barred except in the last step of setup
# repair, which may swap to them where the Vts before did not reach the margin.
proc reserve_cells {vt} {
  set cells {}
  foreach cell [get_lib_cells */*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
        break
      }
    }
    if {!$barred} {
      lappend cells $cell
    }
  }
  return $cells
}

# Setup repair
# With reserve_vts set, a repair that leaves the worst slack under the margin is
# followed by threshold swaps alone, with each reserved Vt freed in turn.
proc repair_setup {margin args} {
  repair_timing -setup -setup_margin $margin {*}$args
  if {![info exists ::reserve_vts]} {
    return
  }
  foreach vt $::reserve_vts {
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $margin} {
      break
    }
    set cells [reserve_cells $vt]
    unset_dont_use $cells
    repair_timing -setup -sequence vt_swap -setup_margin $margin
    set_dont_use $cells
  }
}

# Constraints
# The flow times the functional constraints with the ports of flow_free_ports released
# from case analysis, so that scan shift paths get hold repair too.
proc read_constraints {} {
  global kit
  read_sdc $::sdc_func
  foreach port $::flow_free_ports {
    unset_case_analysis [get_ports $port]
  }
  source $kit/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  flow_hook constraints
}

# Hold repair
# The kit's delay cells (hold_cells) stay barred by the weak-cell patterns of
# dont_use_cells everywhere else and are freed for hold repair alone.
proc repair_hold {} {
  set cells [get_lib_cells $::hold_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin
  set_dont_use $cells
}

# Extraction
# The routed layout is extracted by OpenROAD's extractor from its DEF, as sign-off
# extracts it. The place-and-route tool's own extraction read about 4 % less capacitance
# on the top's long wires, 30 ps of setup on its worst path.
proc extract_layout {name} {
  global results kit
  write_def $results/$name.def
  set lefs [list [technology_lef]]
  foreach vt $::layout_vts {
    lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs {*}$::macro_lefs
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $results/$name.def
  set ::env(EXTRACT_SPEF) $results/$name.spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl > $results/extract_$name.log 2>@1
  return $results/$name.spef
}

# Physical-only cells, by the settings' patterns, for netlists without them
proc physical_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach pattern $::physical_cells {
        if {[string match $pattern [$master getName]]} {
          lappend names [$master getName]
        }
      }
    }
  }
  return $names
}

# Area of the placed instances in um2, physical-only cells left out
proc instance_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
}

# Stage report
# Setup at the slow corner, hold at both, the cell area over the core and the worst
# paths, in the stage's own report.
proc report_stage {name} {
  global reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  set area [instance_area]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set fp [open $reports/$name.rpt w]
  puts $fp "stage $name"
  puts $fp [format "cells %d" $cells]
  puts $fp [format "cell_area_um2 %.2f" $area]
  puts $fp [format "core_area_um2 %.2f" $core_area]
  puts $fp [format "utilisation_pct %.2f" [expr {100.0 * $area / $core_area}]]
  puts $fp [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $fp [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $fp [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $fp [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $fp
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/${name}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${name}_hold_paths.rpt
  flow_hook report $name
}

# Slack of every timed endpoint, setup at SS and hold at FF, for the comparison with
# sign-off
proc report_endpoints {name} {
  global reports
  foreach {side corner check} {max ss setup min ff hold} {
    report_checks -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -format end -digits 2 > $reports/${name}_${check}_endpoints.rpt
  }
}

# Tool options
# Options that only the place-and-route tool of tools/ takes come from its hook.
proc tool_options {step} {
  if {[info commands ::hook_options] ne ""} {
    return [::hook_options $step]
  }
  return {}
}

# Port budgets by corner
# Every port budget counts from the register whose clock arrival lies nearest the mean.
# With the slow and the fast corner in one session the constraints take one register
# for both, which in a top tree can lie tens of ps off the slow corner's mean, while
# sign-off, which times one corner a session, takes the register nearest that corner's
# own mean. A grade that sets port_reference_by_corner reads the constraints again once
# the wires have parasitics, and counts each budget's maximum from the slow corner's
# register and its minimum from the fast corner's, as sign-off does.
proc corner_reference {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $corner]} {
    return ""
  }
  set pins [dict get $found $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked {}
  foreach {pin time} $pins {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc align_port_references {} {
  global results
  set file $results/port_references.sdc
  write_sdc $file
  set source [open $file]
  set lines [split [read $source] \n]
  close $source

  set references [dict create]
  set moved 0
  set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{[^\}]*\}\] \[get_ports \{([^\}]*)\}\]$}
  foreach line $lines {
    if {![regexp $pattern $line -> kind value clock side port]} {
      if {[string match "*-reference_pin*" $line]} {
        error "port references: unread line: $line"
      }
      continue
    }
    set corner [expr {$side eq "max" ? "ss" : "ff"}]
    if {![dict exists $references $clock $corner]} {
      dict set references $clock $corner [corner_reference $clock $corner]
    }
    set pin [dict get $references $clock $corner]
    if {$pin eq ""} continue
    set_${kind}_delay $value -clock [get_clocks $clock] -$side -add_delay -reference_pin $pin [get_ports $port]
    incr moved
  }
  dict for {clock corners} $references {
    dict for {corner pin} $corners {
      puts "Port budgets of $clock at $corner count from [get_full_name $pin]"
    }
  }
  puts "Port delays counted by corner: $moved"
}

proc read_constraints_on_parasitics {reader args} {
  if {![info exists ::port_reference_by_corner]} {
    return
  }
  $reader
  if {[llength $args]} {
    {*}$args
  }
  align_port_references
}
