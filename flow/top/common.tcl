# Set-up shared by the top's stages

# Constraints
# scan_en is held by case analysis in both modes at sign-off, so the flow, which frees it
# for hold repair on the shift paths, does not time its own setup either.
proc read_top_constraints {} {
  read_constraints
  set_wire_rc -signal -layers $::signal_wire_layers
  set_false_path -setup -from [get_ports scan_en]
}

# Hold allowances of the repair stages
# Paths into a tile take more hold uncertainty than the constraints give, and the core
# scan inputs a lower minimum input delay, so that repair leaves them the margins that
# the settings name. A grade may ask more of every path into the top's own registers
# too (register_hold_uncertainty). Sign-off reads the constraints alone.
proc hold_allowances {} {
  if {[info exists ::register_hold_uncertainty]} {
    set_clock_uncertainty -hold $::register_hold_uncertainty [all_registers -clock_pins]
  }
  set tiles [get_cells -filter "ref_name == $::tile_master" *]
  set_clock_uncertainty -hold $::tile_hold_uncertainty [get_pins -of_objects $tiles -filter "name == clk_core"]
  set scan_in [lsearch -all -inline -not -exact $::core_scan_in [get_ports scan_en]]
  set_input_delay {*}$::core_edge -min [expr {-$::scan_in_hold_allowance}] $scan_in
}

# Long wires
# Nets whose pins span more than long_net_span keep to the upper layers, where a repeated
# wire costs about a third of what it does on M2 and M3. The estimates take the same
# layers' values, so repair spaces its buffers for them. Clock nets are left to the tree.
proc route_long_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {[string match clk* [$net getName]] || [string match clknet* [$net getName]]} continue
    set box [$net getTermBBox]
    if {([$box dx] + [$box dy]) / double($dbu) <= $::long_net_span} continue
    set gated 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {!$gated} {
      lappend names [$net getName]
    }
  }
  if {[llength $names]} {
    set_net_routing -layers $::long_net_layers [get_nets $names]
  }
  puts "Long nets on $::long_net_layers: [llength $names]"
}

# Clock delays
# clock_delays names register patterns and buffer cells. Registers that match, and every
# clock gate whose registers match, get the buffers in front of their clock pins, one
# chain for each clock net, so that they are clocked that much later than the tree
# would clock them. Ports whose budgets do not shrink with the period, and enables
# broadcast across a strip, then have more time to those registers.
proc gated_registers {inst} {
  set names {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach output [$load getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend names [$load getName]
      }
    }
  }
  return $names
}

# Whether a clock net lies behind a clock gate, through the tree's buffers. Such a
# register is delayed with its gate, not by a chain of its own.
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

proc delay_clocks {delays file} {
  set fp [open $file w]
  set count 0
  foreach {pattern cells} $delays {
    # Clock pins to delay, by net
    set sinks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set matched 0
        foreach name [gated_registers $inst] {
          if {[string match $pattern $name]} {
            set matched 1
            break
          }
        }
        if {!$matched} continue
      } elseif {![string match $pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL" || ([string match $pattern [$inst getName]] && [behind_gate $net])} continue
      dict lappend sinks [$net getName] [$inst getName]
    }

    # One chain for each net, at the middle of its sinks
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {net names} $sinks {
      set pins [get_pins [lmap name $names {string cat [string map {[ \\[ ] \\]} $name] /CLK}]]
      if {[llength $pins] != [llength $names]} {
        error "clock delays: [llength $names] registers on $net, but [llength $pins] clock pins found"
      }
      set x 0.0
      set y 0.0
      foreach name $names {
        lassign [[[ord::get_db_block] findInst $name] getLocation] left bottom
        set x [expr {$x + $left / double($dbu) / [llength $names]}]
        set y [expr {$y + $bottom / double($dbu) / [llength $names]}]
      }
      foreach cell $cells {
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name clock_delay -net_name clock_delay_net
        incr count
      }
      puts $fp "$net $pattern [llength $names] [lsort $names]"
    }
  }
  puts $fp "buffers $count"
  close $fp
}
