# Spare groups on the start level's final database, in place of fill

source flow/common.tcl
source flow/top/common.tcl

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $::env(SPARE_START)/final.odb
read_top_constraints
read_spef -corner ss $::env(SPARE_START)/final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(SPARE_LEVEL)

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc is_fill {master} {
  return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

# Ungated clock nets
# Each clock is followed from its port through the tree's buffers and inverters. A clock
# gate ends the walk, so every net found is ungated. A leaf net is one that reaches the
# clock pins of registers or clock gates, which are the tree's sinks.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![$inst isBlock]} {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc ungated_leaves {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "spares: no clock port $port"
  }
  set leaves {}
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set excluded 0
    foreach pattern $::spare_leaf_exclude {
      if {[string match $pattern [$net getName]]} {
        set excluded 1
      }
    }
    if {!$excluded && [llength [clock_sinks $net]]} {
      lappend leaves $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $leaves
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock arrivals
# The late arrival at SS of every clock pin, with the start's parasitics. A spare flop
# takes the arrival of the sinks beside it on its leaf net, and that arrival must lie
# within the spread of the registers of its clock, so that no clock skew grows. The
# leaves that feed clock gates lie up to 35 ps ahead of the registers in places.
set arrivals [dict create]
set windows [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {$arrival eq "" || $arrival eq "INF" || [llength $clocks] != 1} continue
  set inst [get_property $pin instance]
  dict set arrivals [get_full_name $inst] $arrival
  if {[string match ICG* [get_property $inst ref_name]]} continue
  set clock [get_name $clocks]
  if {![dict exists $windows $clock]} {
    dict set windows $clock [list $arrival $arrival]
  }
  lassign [dict get $windows $clock] low high
  dict set windows $clock [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
}

# Register slack
# The worst setup slack at SS through each register's data input or output. A spare flop
# loads its leaf net and moves the clock of every register behind that net by a few ps,
# so it keeps off leaves whose registers have little slack.
set register_slack [dict create]
foreach pin [get_pins -hierarchical {*/D */Q */QN}] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} continue
  set name [get_full_name [get_property $pin instance]]
  if {![dict exists $register_slack $name] || $slack < [dict get $register_slack $name]} {
    dict set register_slack $name $slack
  }
}

set leaf_slacks [dict create]
proc leaf_slack {net} {
  if {[dict exists $::leaf_slacks [$net getName]]} {
    return [dict get $::leaf_slacks [$net getName]]
  }
  set worst ""
  foreach sink [clock_sinks $net] {
    set names [list [$sink getName]]
    if {[string match ICG* [[$sink getMaster] getName]]} {
      set names [gated_registers $sink]
    }
    foreach name $names {
      set key [string map {\\ ""} $name]
      if {[dict exists $::register_slack $key] && ($worst eq "" || [dict get $::register_slack $key] < $worst)} {
        set worst [dict get $::register_slack $key]
      }
    }
  }
  dict set ::leaf_slacks [$net getName] $worst
  return $worst
}

# The timer names instances without the database's escapes.
proc arrival_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $::arrivals $name]} {
    return ""
  }
  return [dict get $::arrivals $name]
}

proc nearest_leaf {leaves clock x y} {
  lassign [dict get $::windows $clock] low high
  set best {}
  foreach net $leaves {
    foreach sink [clock_sinks $net] {
      lassign [inst_centre $sink] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      set arrival [arrival_of $sink]
      if {$arrival eq ""} continue
      if {$arrival < $low + $::spare_arrival_guard || $arrival > $high - $::spare_arrival_guard} continue
      if {$best ne "" && $distance >= [lindex $best 0]} continue
      set slack [leaf_slack $net]
      if {$slack ne "" && $slack < $::spare_leaf_slack} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $arrival]
      }
    }
  }
  if {$best eq "" || [lindex $best 0] > round($::spare_leaf_reach * $::dbu)} {
    return {}
  }
  return [lrange $best 1 2]
}

proc matching_insts {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Anchors
proc anchor_point {anchor} {
  if {[llength $anchor] == 2 && [string is double -strict [lindex $anchor 0]]} {
    lassign $anchor x y
    return [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
  }
  set insts [matching_insts $anchor]
  if {![llength $insts]} {
    error "spares: anchor $anchor matches no instance"
  }
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [inst_centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# Rows and sites
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set grid_x [$core xMin]
set row_orient [dict create]
foreach row $rows {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
  if {($x - $grid_x) % $site_width != 0} {
    error "spares: row [$row getName] is off the site grid"
  }
}

# Occupancy of the rows
# One pass over the layout: fill by row, and every other instance (taps, logic and the
# tiles with their halos) as sites that a spare may not take.
set fill_by_row [dict create]
set taken_by_row [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[$inst isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
  }
  set fill [is_fill [[$inst getMaster] getName]]
  set first [expr {$y0 - ($y0 - [$core yMin]) % $row_height}]
  for {set y $first} {$y < $y1} {incr y $row_height} {
    if {$fill} {
      dict lappend fill_by_row $y [list $x0 $x1 $inst]
    } else {
      dict lappend taken_by_row $y [list $x0 $x1]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set first [expr {[$box yMin] - ([$box yMin] - [$core yMin]) % $row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken_by_row $y [list [$box xMin] [$box xMax]]
  }
}

# Free sites of a row between two sites: covered by fill and by nothing else
proc free_sites {y first last} {
  set count [expr {$last - $first}]
  set free [lrepeat $count 0]
  if {[dict exists $::fill_by_row $y]} {
    foreach item [dict get $::fill_by_row $y] {
      lassign $item x0 x1
      set from [expr {max(($x0 - $::grid_x) / $::site_width - $first, 0)}]
      set to [expr {min(($x1 - $::grid_x) / $::site_width - $first, $count)}]
      for {set i $from} {$i < $to} {incr i} {
        lset free $i 1
      }
    }
  }
  if {[dict exists $::taken_by_row $y]} {
    foreach item [dict get $::taken_by_row $y] {
      lassign $item x0 x1
      set from [expr {max(int(floor(($x0 - $::grid_x) / double($::site_width))) - $first, 0)}]
      set to [expr {min(int(ceil(($x1 - $::grid_x) / double($::site_width))) - $first, $count)}]
      for {set i $from} {$i < $to} {incr i} {
        lset free $i 0
      }
    }
  }
  return $free
}

# Clock leaves
set leaves [dict create]
foreach port {clk_core clk_cfg} {
  dict set leaves $port [ungated_leaves $port]
  puts "Spares: [llength [dict get $leaves $port]] ungated leaf nets of $port"
}

# Groups
# Cells go in widest first, each at the free run of sites nearest the anchor, so that a
# group keeps together in the fill around it.
set spare_masters [dict create]
foreach {kind master} $spare_kinds {
  dict set spare_masters $kind $master
}
set search_x [expr {round($spare_search_x * $dbu)}]
set search_y [expr {round($spare_search_y * $dbu)}]

global_route -start_incremental

set added {}
set fill_removed {}
set new_nets {}
set clock_nets {}
set listing {}
set total_area 0.0
foreach {group spec} $spare_groups {
  set prefix "spare_${group}"
  lassign [anchor_point [dict get $spec anchor]] ax ay

  # Cells of the group
  set cells {}
  if {[dict get $spec clock] ne ""} {
    lappend cells [list flop $spare_flop]
  }
  dict for {kind master} $spare_masters {
    lappend cells [list $kind $master]
  }
  lappend cells [list tielo $spare_tie_low] [list tiehi $spare_tie_high]
  set cells [lsort -decreasing -integer -index 2 [lmap cell $cells {
    set master [[ord::get_db] findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      error "spares: no master [lindex $cell 1]"
    }
    list [lindex $cell 0] $master [$master getWidth]
  }]]

  # Free sites around the anchor
  set first [expr {($ax - $search_x - $grid_x) / $site_width}]
  set last [expr {($ax + $search_x - $grid_x) / $site_width}]
  set low [expr {$ay - $search_y - ($ay - $search_y - [$core yMin]) % $row_height}]
  set free [dict create]
  for {set y $low} {$y <= $ay + $search_y} {incr y $row_height} {
    if {[dict exists $row_orient $y]} {
      dict set free $y [free_sites $y $first $last]
    }
  }

  foreach cell $cells {
    lassign $cell kind master width
    set sites [expr {$width / $site_width}]
    set best {}
    dict for {y row} $free {
      set run 0
      set index 0
      foreach bit $row {
        set run [expr {$bit ? $run + 1 : 0}]
        incr index
        if {$run < $sites} continue
        set start [expr {$index - $sites}]
        set x [expr {$grid_x + ($first + $start) * $site_width}]
        set cost [expr {abs($x + $width / 2 - $ax) + abs($y + $row_height / 2 - $ay)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $start]
        }
      }
    }
    if {$best eq ""} {
      error "spares: no room for ${prefix}_$kind near ([um $ax], [um $ay])"
    }
    lassign $best cost x y start
    set row [dict get $free $y]
    for {set i $start} {$i < $start + $sites} {incr i} {
      lset row $i 0
    }
    dict set free $y $row

    # Fill under the cell
    set kept {}
    foreach item [dict get $fill_by_row $y] {
      lassign $item x0 x1 fill
      if {$x0 < $x + $width && $x < $x1} {
        lappend fill_removed [$fill getName]
        odb::dbInst_destroy $fill
      } else {
        lappend kept $item
      }
    }
    dict set fill_by_row $y $kept

    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    set total_area [expr {$total_area + $width * $row_height / double($dbu * $dbu)}]
  }

  # Ties and clock
  set tie_low [odb::dbNet_create $block ${prefix}_tie0]
  set tie_high [odb::dbNet_create $block ${prefix}_tie1]
  [[$block findInst ${prefix}_tielo] findITerm L] connect $tie_low
  [[$block findInst ${prefix}_tiehi] findITerm H] connect $tie_high
  lappend new_nets $tie_low $tie_high
  set clock_net "-"
  foreach cell $cells {
    set kind [lindex $cell 0]
    if {$kind in {tielo tiehi}} continue
    set inst [$block findInst ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} continue
      $iterm connect [expr {$kind in $spare_tie_high_kinds ? $tie_high : $tie_low}]
    }
  }
  if {[dict get $spec clock] ne ""} {
    set port [dict get $spec clock]
    set flop [$block findInst ${prefix}_flop]
    if {[dict exists $spec leaf_of]} {
      set nets {}
      foreach register [matching_insts [dict get $spec leaf_of]] {
        set pin [$register findITerm CLK]
        if {$pin ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
      set nets [lsort -unique $nets]
      if {[llength $nets] != 1} {
        error "spares: [dict get $spec leaf_of] is on [llength $nets] clock nets"
      }
      set net [lindex $nets 0]
      if {[lsearch -exact [dict get $leaves $port] $net] < 0} {
        error "spares: [$net getName] is not an ungated leaf net of $port"
      }
    } else {
      lassign [inst_centre $flop] fx fy
      set found [nearest_leaf [dict get $leaves $port] $port $fx $fy]
      if {![llength $found]} {
        error "spares: no ungated leaf net of $port within $spare_leaf_reach um of ${prefix}_flop\
          whose arrival lies within its registers' spread and whose registers have $spare_leaf_slack ps of slack"
      }
      set net [lindex $found 0]
    }
    lassign [inst_centre $flop] fx fy
    set reach {}
    foreach sink [clock_sinks $net] {
      lassign [inst_centre $sink] sx sy
      lappend reach [expr {abs($sx - $fx) + abs($sy - $fy)}]
    }
    set arrival [tcl::mathfunc::max {*}[lmap sink [clock_sinks $net] {
      expr {[arrival_of $sink] ne "" ? [arrival_of $sink] : [continue]}
    }]]
    lassign [dict get $windows $port] low high
    set slack [leaf_slack $net]
    puts [format "Spares: %s_flop on %s, %d sinks, nearest %s um, arrival %.1f ps (registers %.1f to %.1f ps), slack %s ps" \
      $prefix [$net getName] [llength $reach] [um [tcl::mathfunc::min {*}$reach]] $arrival $low $high \
      [expr {$slack eq "" ? "-" : [format %.1f $slack]}]]
    [$flop findITerm CLK] connect $net
    lappend clock_nets $net
    set clock_net [$net getName]
  }

  # Listing
  foreach cell $cells {
    set inst [$block findInst ${prefix}_[lindex $cell 0]]
    lassign [$inst getLocation] x y
    lappend listing [list [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] \
      [expr {[lindex $cell 0] eq "flop" ? $clock_net : "-"}]]
  }
  set spread 0
  foreach inst [lrange $added end-[expr {[llength $cells] - 1}] end] {
    lassign [inst_centre $inst] cx cy
    set spread [expr {max($spread, abs($cx - $ax) + abs($cy - $ay))}]
  }
  puts "Spares: $group at ([um $ax], [um $ay]), [llength $cells] cells within [um $spread] um, clock $clock_net"
}

global_connect

# Routing of the new connections
# The tie nets are new, and each leaf net that takes a spare flop loses its wire and is
# routed again with the new sink.
set rerouted {}
foreach net [concat $new_nets $clock_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
set rerouted [lsort -unique $rerouted]
set_routing_layers -signal $routing_signal -clock $routing_clock
global_route -end_incremental -congestion_report_file $reports/spare_congestion.rpt
check_placement -verbose

# Listing of the spare cells
set fp [open $reports/spares.rpt w]
puts $fp "# Spare cells of $level, written by flow/spare/top_insert.tcl"
puts $fp "# instance master x_um y_um clock_net"
foreach line $listing {
  puts $fp [join $line " "]
}
close $fp

# Record of the change
set fp [open $reports/spare_change.rpt w]
puts $fp "cells_added [llength $added]"
puts $fp "groups [expr {[llength $spare_groups] / 2}]"
puts $fp "flops [llength $clock_nets]"
puts $fp [format "area_um2 %.3f" $total_area]
puts $fp "fill_removed [llength $fill_removed]"
puts $fp "nets_added [llength $new_nets]"
puts $fp "nets_rerouted [llength $rerouted]"
foreach inst $added {
  puts $fp "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $fill_removed {
  puts $fp "fill_removed $name"
}
foreach name $rerouted {
  puts $fp "net $name"
}
close $fp

puts "Spares: [llength $added] cells in [expr {[llength $spare_groups] / 2}] groups ([format %.2f $total_area] um2),\
  [llength $clock_nets] flops, [llength $fill_removed] fill cells taken out, [llength $rerouted] nets to route"
save_stage spare_insert
