# ECO on the start level's final database: the patch, its placement and its routing

source flow/common.tcl
source flow/top/common.tcl

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $::env(ECO_START)/final.odb
read_top_constraints
source $::env(ECO_PATCH_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set touched [dict create]
set added {}
set removed {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# The net of an output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [eco_pin $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "$::prefix[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A register's output that the start already buffers is taken after its first buffer, so
# that a new load does not slow the register's own paths. Delay cells of the shift paths
# are left out.
proc buffered_copy {net} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} continue
    set loads [llength [$output getITerms]]
    if {$best eq "" || $loads < [lindex $best 0]} {
      set best [list $loads $output]
    }
  }
  if {$best eq ""} {
    return $net
  }
  return [lindex $best 1]
}

# A patch reference in the database
proc eco_net {ref} {
  set block [ord::get_db_block]
  lassign $ref kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    element {
      return [buffered_copy [output_net [eco_inst $name] $pin]]
    }
    macro {
      return [output_net [eco_inst $name] $pin]
    }
    clock_like {
      set net [[eco_pin [eco_inst $name] CLK] getNet]
      if {$net eq "NULL"} {
        error "eco: $name has no clock net"
      }
      return $net
    }
    port {
      # An input port's own buffer (or the delay cell that hold repair made of it) gives the
      # port's value inside the block.
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set master [[[[lindex $loads 0] getInst] getMaster] getName]
      if {[llength $loads] == 1 && ([string match BUF* $master] || [string match HB* $master])} {
        return [output_net [[lindex $loads 0] getInst] Y]
      }
      return $net
    }
    default {
      error "eco: unresolved reference $ref"
    }
  }
}

# Global routes of the start, so that the change is routed incrementally
set_routing_layers -signal $routing_signal -clock $routing_clock
route_long_nets
set_global_routing_layer_adjustment $routing_signal $global_route_adjustment
global_route -start_incremental

# New cells
# New flops come in as their scan twins, under the patch's register names.
foreach cell $eco_cells {
  lassign $cell name master kind pins
  if {$kind eq "register" && [dict exists $scan_twins $master]} {
    set master [dict get $scan_twins $master]
  }
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name is already in the start database"
  }
  lappend added [odb::dbInst_create $block $found $name]
}
foreach cell $eco_cells {
  lassign $cell name master kind pins
  set inst [$block findInst $name]
  foreach {pin ref} $pins {
    set net [eco_net $ref]
    [eco_pin $inst $pin] connect $net
    touch $net
  }
}

# Changed pins of the start's registers and clock gates
set candidates {}
foreach item $eco_rewire {
  lassign $item name pin ref
  set iterm [eco_pin [eco_inst $name] $pin]
  set old [$iterm getNet]
  touch $old
  lappend candidates $old
  $iterm disconnect
  set net [eco_net $ref]
  $iterm connect $net
  touch $net
}

# Dead gates
# Gates, buffers and ties whose outputs no longer reach a load are removed, back through
# the cones that only they fed. Registers go only where the patch removes them.
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

foreach name $eco_removed {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
      lappend candidates [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}

while {[llength $candidates]} {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[$block findNet [$net getName]] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [drives_load $inst]} continue
    foreach input [$inst getITerms] {
      set source [$input getNet]
      if {$source ne "NULL"} {
        touch $source
        if {[$input isInputSignal]} {
          lappend candidates $source
        }
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    break
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# Scan
# Each new flop joins the chain of a register on its own clock net, right after it, and a
# synchroniser's second stage right after its first. The flop with an asynchronous clear
# has no scan twin, so a multiplexer in front of its D takes the chain's data in shift.
proc scan_load {iterm} {
  set pin [[$iterm getMTerm] getName]
  set inst [$iterm getInst]
  if {$pin eq "SI" || ([string match "${::prefix}scan_mux*" [$inst getName]] && $pin eq "A2")} {
    return 1
  }
  # Hold buffers of the shift path lie between a flop and the next one's SI.
  set master [[$inst getMaster] getName]
  if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match HB* $master])} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && [scan_load $other]} {
      return 1
    }
  }
  return 0
}

proc chain_next {net} {
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [scan_load $iterm]} {
      lappend next $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend next $bterm
    }
  }
  if {[llength $next] != 1} {
    error "eco: [$net getName] has [llength $next] scan loads"
  }
  return [lindex $next 0]
}

set anchors [dict create]
set multiplexers 0
foreach cell [lsort -index 0 $eco_cells] {
  lassign $cell name master kind pins
  if {$kind ne "register"} continue
  set inst [$block findInst $name]
  set sibling [eco_inst [lindex [dict get $pins CLK] 1]]
  set key "[string range $name 0 [string last . $name]] [$sibling getName]"
  if {[dict exists $anchors $key]} {
    set anchor [dict get $anchors $key]
  } else {
    set anchor $sibling
  }
  set enable [[eco_pin $sibling SE] getNet]
  if {[$inst findITerm SI] ne "NULL"} {
    set scan_input [eco_pin $inst SI]
    [eco_pin $inst SE] connect $enable
  } else {
    set data [eco_pin $inst D]
    set functional [$data getNet]
    $data disconnect
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] "${prefix}scan_inv_$multiplexers"]
    set mux [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_R] "${prefix}scan_mux_$multiplexers"]
    lappend added $inverter $mux
    incr multiplexers
    set shift_low [odb::dbNet_create $block "[$mux getName]_shift_n"]
    set muxed [odb::dbNet_create $block "[$mux getName]_d"]
    [eco_pin $inverter A] connect $enable
    [eco_pin $inverter Y] connect $shift_low
    [eco_pin $mux A1] connect $enable
    [eco_pin $mux B1] connect $shift_low
    [eco_pin $mux B2] connect $functional
    [eco_pin $mux Y] connect $muxed
    $data connect $muxed
    foreach net [list $enable $shift_low $muxed $functional] {
      touch $net
    }
    set scan_input [eco_pin $mux A2]
  }

  set link [output_net $anchor QN]
  set next [chain_next $link]
  set output [output_net $inst QN]
  $next disconnect
  $next connect $output
  $scan_input connect $link
  foreach net [list $link $output $enable] {
    touch $net
  }
  dict set anchors $key $inst
  puts "Scan: $name after [$anchor getName]"
}

# Placement
# Each new cell starts at the mean of the cells on its nets, leaving out the wide nets
# (clocks, scan enable, resets). The fill around that point is taken out, every start cell
# is locked, and the legaliser places the new cells in the room made.
proc neighbours_mean {inst placed} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lassign [dict get $placed [$neighbour getName]] nx ny
      set x [expr {$x + $nx}]
      set y [expr {$y + $ny}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed [dict create]
set new_names [lmap inst $added {$inst getName}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_names [$inst getName]] >= 0} continue
  set box [$inst getBBox]
  dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set point [neighbours_mean $inst $placed]
    if {[llength $point]} {
      dict set targets [$inst getName] $point
    }
  }
  dict for {name point} $targets {
    dict set placed $name $point
  }
}
foreach inst $added {
  if {![dict exists $targets [$inst getName]]} {
    error "eco: no placed neighbour for [$inst getName]"
  }
}

set room [expr {round($eco_fill_room * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set fill_removed {}
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - $row_height / 2)}]
  $inst setPlacementStatus PLACED
  foreach other [$block getInsts] {
    if {![string match FILLER* [[$other getMaster] getName]] && ![string match DECAP* [[$other getMaster] getName]]} continue
    set box [$other getBBox]
    if {[$box xMax] < $x - $room || [$box xMin] > $x + $room} continue
    if {[$box yMax] < $y - $row_height || [$box yMin] > $y + $row_height} continue
    lappend fill_removed [list [$other getName] [[$other getMaster] getName] [$other getLocation] [$other getOrient] \
      [$other getPlacementStatus] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    odb::dbInst_destroy $other
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill that the new cells do not overlap goes back as it was.
set taken {}
foreach record $fill_removed {
  lassign $record name master location orient status box
  lassign $box x0 y0 x1 y1
  set overlaps 0
  foreach inst $added {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      set overlaps 1
      break
    }
  }
  if {$overlaps} {
    lappend taken $name
    continue
  }
  set fill [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $fill setOrient $orient
  $fill setLocation {*}$location
  $fill setPlacementStatus $status
}
set fill_removed $taken
check_placement -verbose

# Routing of the touched nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
save_stage eco_placed

detailed_route -output_drc $reports/eco_route_drc.rpt {*}[tool_options route]

# Record of the change
set fp [open $reports/eco_change.rpt w]
puts $fp "cells_added [llength $added]"
puts $fp "cells_removed [llength $removed]"
puts $fp "fill_removed [llength $fill_removed]"
puts $fp "nets_touched $rerouted"
foreach inst $added {
  set box [$inst getBBox]
  puts $fp [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
foreach name $removed {
  puts $fp "removed $name"
}
foreach name $fill_removed {
  puts $fp "fill_removed $name"
}
foreach name [lsort [dict keys $touched]] {
  puts $fp "net $name"
}
close $fp

set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set source [open $reports/eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $source]]
  close $source
}
puts "ECO: [llength $added] cells added, [llength $removed] removed, [llength $fill_removed] fill taken out, $rerouted nets rerouted, $markers router markers"
save_stage eco_route
