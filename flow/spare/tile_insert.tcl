# Spare groups on the start level's final database, in place of fill

source flow/common.tcl

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $::env(SPARE_START)/final.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc is_fill {master} {
  expr {[string match FILLER* $master] || [string match DECAP* $master]}
}

# Every start cell but fill is locked while the spares go in.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![is_fill [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Global routes of the start, so that the new nets are routed incrementally
set_routing_layers -signal $routing_signal -clock $routing_clock
set_global_routing_layer_adjustment $routing_signal $global_route_adjustment
global_route -start_incremental

# Room in the rows
# Each row keeps the spans of its cells other than fill, in sites from the row's origin.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend rows [list $y $x [$row getSiteCount] [$row getOrient] [$row getName]]
}
set rows [lsort -integer -index 0 $rows]
set row_index [dict create]
for {set i 0} {$i < [llength $rows]} {incr i} {
  dict set row_index [lindex $rows $i 0] $i
}
set taken [dict create]
set fill [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[is_fill [[$inst getMaster] getName]]} {
    dict lappend fill [$box yMin] $inst
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $row_index $y]} continue
    set origin [lindex $rows [dict get $row_index $y] 1]
    dict lappend taken $y [list [expr {([$box xMin] - $origin) / $site_width}] \
      [expr {([$box xMax] - $origin + $site_width - 1) / $site_width}]]
  }
}
dict for {y spans} $taken {
  dict set taken $y [lsort -integer -index 0 $spans]
}

# The free site nearest a point for a cell of this many sites, in a row given by index
proc nearest_room {index sites target_x} {
  global rows taken site_width
  lassign [lindex $rows $index] y origin count
  set best {}
  set start 0
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  foreach span [concat $spans [list [list $count $count]]] {
    lassign $span from to
    if {$from - $start >= $sites} {
      set want [expr {round(double($target_x - $origin) / $site_width - $sites / 2.0)}]
      set x [expr {min(max($want, $start), $from - $sites)}]
      set distance [expr {abs($origin + ($x + $sites / 2.0) * $site_width - $target_x)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $x $distance]
      }
    }
    set start [expr {max($start, $to)}]
  }
  return $best
}

proc take_room {y from to} {
  global taken
  dict lappend taken $y [list $from $to]
  dict set taken $y [lsort -integer -index 0 [dict get $taken $y]]
}

# Clock leaves
# Nets that clk_core reaches through buffers alone, with register clock pins on them. A
# net behind a clock gate is left out, since a spare flop there would clock only when
# the gate's enable is high.
proc register_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm clk_core] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_distance {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc nearest_leaf {x y} {
  set best {}
  foreach net $::leaves {
    set distance [net_distance $net $x $y]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return $best
}

set leaves [register_leaves]
puts "Spare: [llength $leaves] ungated register leaves of clk_core"
if {![llength $leaves]} {
  error "spare: no ungated register leaf of clk_core"
}

# Group plan
# Flops go to the groups nearest a register leaf, one to a leaf.
lassign $spare_grid columns grid_rows
set plan {}
set reach {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set number [expr {$row * $columns + $column}]
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]
    lappend plan [list [format g%02d $number] $x $y [concat $spare_cells $spare_ties]]
    foreach net $leaves {
      lappend reach [list $number [$net getName] [net_distance $net $x $y]]
    }
  }
}
set flop_groups {}
set flop_leaves {}
foreach item [lsort -real -index 2 [lsort -integer -index 0 $reach]] {
  lassign $item number leaf
  if {[llength $flop_groups] == $spare_flop_count} break
  if {$number in $flop_groups || $leaf in $flop_leaves} continue
  lappend flop_groups $number
  lappend flop_leaves $leaf
  lset plan $number 3 [concat [lindex $plan $number 3] $spare_flop]
}

# Placement
# Each cell, widest first, takes the free room nearest its group's centre within
# spare_row_reach rows. The fill and decap cells under it are removed.
set added {}
set fill_removed {}
foreach group $plan {
  lassign $group name gx gy cells
  set order {}
  foreach {kind master} $cells {
    set found [$db findMaster ${master}_ASAP7_75t_$spare_vt]
    if {$found eq "NULL"} {
      error "spare: no master ${master}_ASAP7_75t_$spare_vt"
    }
    lappend order [list $kind $found [expr {[$found getWidth] / $site_width}]]
  }
  set order [lsort -integer -decreasing -index 2 $order]
  set centre [dict get $row_index [lindex [lsort -real -index 1 [lmap item $rows {
    list [lindex $item 0] [expr {abs([lindex $item 0] + $row_height / 2.0 - $gy)}]
  }]] 0 0]]
  foreach item $order {
    lassign $item kind master sites
    set best {}
    for {set index [expr {max(0, $centre - $spare_row_reach)}]} \
        {$index <= min([llength $rows] - 1, $centre + $spare_row_reach)} {incr index} {
      set room [nearest_room $index $sites $gx]
      if {$room eq ""} continue
      set row_y [lindex $rows $index 0]
      set dy [expr {$row_y + [$master getHeight] / 2.0 - $gy}]
      set distance [expr {hypot([lindex $room 1], $dy)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $index [lindex $room 0] $distance]
      }
    }
    if {$best eq ""} {
      error "spare: no room for ${name}_$kind"
    }
    lassign $best index site
    lassign [lindex $rows $index] y origin count orient
    set x [expr {$origin + $site * $site_width}]
    take_room $y $site [expr {$site + $sites}]

    set x1 [expr {$x + [$master getWidth]}]
    set kept {}
    foreach other [expr {[dict exists $fill $y] ? [dict get $fill $y] : {}}] {
      set box [$other getBBox]
      if {[$box xMax] <= $x || [$box xMin] >= $x1} {
        lappend kept $other
        continue
      }
      lappend fill_removed [list [$other getName] [[$other getMaster] getName]]
      odb::dbInst_destroy $other
    }
    dict set fill $y $kept
    set inst [odb::dbInst_create $block $master spare_${name}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend added $inst
  }
}
global_connect

# Ties
# Every input but a flop's clock goes to its group's tie cells, and every output stays
# open.
set new_nets {}
foreach group $plan {
  set name [lindex $group 0]
  set low [odb::dbNet_create $block spare_${name}_tie0]
  set high [odb::dbNet_create $block spare_${name}_tie1]
  [[$block findInst spare_${name}_tielo] findITerm L] connect $low
  [[$block findInst spare_${name}_tiehi] findITerm H] connect $high
  lappend new_nets $low $high
  foreach kind [dict keys [lindex $group 3]] {
    set inst [$block findInst spare_${name}_$kind]
    set master [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
    set high_pins [expr {[dict exists $spare_tie_high $master] ? [dict get $spare_tie_high $master] : {}}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} continue
      $iterm connect [expr {$pin in $high_pins ? $high : $low}]
    }
  }
}

# Spare flop clocks
# Each flop joins the register leaf nearest it.
set clock_of [dict create]
foreach inst $added {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best [nearest_leaf $x $y]
  set leaf [lindex $best 0]
  $clock connect $leaf
  dict set clock_of [$inst getName] [$leaf getName]
  puts [format "Spare: %s clocked from %s, %.1f um from its nearest pin" [$inst getName] [$leaf getName] \
    [expr {[lindex $best 1] / $dbu}]]
}

check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/spare_congestion.rpt

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Spare listing
set fp [open $reports/spares.rpt w]
puts $fp [format "%-22s %-22s %9s %9s  %s" instance master x_um y_um clock_net]
foreach inst $added {
  lassign [$inst getLocation] x y
  set name [$inst getName]
  puts $fp [format "%-22s %-22s %9.3f %9.3f  %s" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "-"}]]
}
close $fp

# Record of the change
set area 0.0
foreach inst $added {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set fp [open $reports/spare_change.rpt w]
puts $fp "groups [llength $plan]"
puts $fp "cells_added [llength $added]"
puts $fp [format "area_um2 %.3f" $area]
puts $fp "fill_removed [llength $fill_removed]"
puts $fp "nets_added [llength $new_nets]"
foreach inst $added {
  puts $fp "added [$inst getName] [[$inst getMaster] getName]"
}
foreach item $fill_removed {
  puts $fp "fill_removed [join $item]"
}
foreach net $new_nets {
  puts $fp "net [$net getName]"
}
dict for {name net} $clock_of {
  puts $fp "clock $name $net"
}
close $fp

puts [format "Spare: %d groups, %d cells of %.2f um2, %d fill cells taken out, %d nets added, %d flops clocked" \
  [llength $plan] [llength $added] $area [llength $fill_removed] [llength $new_nets] [dict size $clock_of]]
save_stage spare_insert
