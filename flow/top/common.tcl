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
# the settings name. Sign-off reads the constraints alone.
proc hold_allowances {} {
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
