# Timing view of the finished layout at one corner, and its abstract

source flow/common.tcl

set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $results/final.odb

# Constraints without drivers
# The timing model would count the clock port's driving cell into every arc, so the
# view is written from a copy of the functional constraints without set_driving_cell.
set source [open $sdc_func]
set lines [split [read $source] \n]
close $source
set copy [open $views/view.sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $copy
read_sdc $views/view.sdc
source $kit/setRC.tcl
read_spef $results/final.spef

set name [string tolower $corner]
write_timing_model -corner $name -library_name ${design}_$name $views/${design}_$name.lib

proc rects_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Edges of the die band that a shape reaches into, in the order W E S N
proc band_edges {rect band width height} {
  lassign $rect x0 y0 x1 y1
  set edges {}
  if {$x0 < $band} { lappend edges W }
  if {$x1 > $width - $band} { lappend edges E }
  if {$y0 < $band} { lappend edges S }
  if {$y1 > $height - $band} { lappend edges N }
  return $edges
}

if {$corner eq "SS"} {
  # Abstract
  # The writer keeps the exact shapes in a band along the edges and closes the rest. The
  # band stays open along each edge that carries pins, on the pins' layers and those
  # between them, so that a router outside reaches every pin on its own layer. Elsewhere
  # the level's wires stay obstructions. The writer lists the pins among the obstructions
  # too, so every shape in an open band that touches a pin, directly or through another,
  # joins that pin instead. Above M7 the level has only its supply straps, which are its
  # supply pins, so M8 and M9 carry no obstruction.
  set band 1.0
  set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set pin_only_layers {M8 M9}
  write_abstract_lef -bloat_factor 0 -edge_detail $band $views/$design.raw.lef
  set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

  set source [open $views/$design.raw.lef]
  set lines [split [read $source] \n]
  close $source

  # Pins and obstructions
  set pin_rects {}
  set pin_use [dict create]
  set obstructions [dict create]
  set section {}
  set pin {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set section pin
      set pin $name
      dict set pin_use $pin SIGNAL
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set pin_use $pin $use
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      if {$section eq "pin"} {
        lappend pin_rects [list $pin $layer $x0 $y0 $x1 $y1]
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
      }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set section {}
    }
  }

  # Open bands
  # Each edge opens from the lowest to the highest layer of the signal pins on it.
  set edge_layers [dict create]
  foreach item $pin_rects {
    lassign $item name layer
    if {[dict get $pin_use $name] in {POWER GROUND}} continue
    foreach edge [band_edges [lrange $item 2 end] 0.001 $width $height] {
      dict lappend edge_layers $edge [lsearch $metals $layer]
    }
  }
  set open [dict create]
  dict for {edge indices} $edge_layers {
    foreach layer [lrange $metals [tcl::mathfunc::min {*}$indices] [tcl::mathfunc::max {*}$indices]] {
      dict lappend open $layer $edge
    }
  }

  # Shapes of the pins' own nets in the open bands
  set extra [dict create]
  set kept [dict create]
  dict for {layer rects} $obstructions {
    if {![dict exists $open $layer]} continue
    set edges [dict get $open $layer]
    set grown [lmap item [lsearch -all -inline -index 1 $pin_rects $layer] {
      list [lindex $item 0] [lrange $item 2 end]
    }]
    set left $rects
    set changed 1
    while {$changed} {
      set changed 0
      set rest {}
      foreach rect $left {
        set owner {}
        foreach item $grown {
          if {[rects_touch $rect [lindex $item 1]]} {
            set owner [lindex $item 0]
            break
          }
        }
        set reached [lmap edge [band_edges $rect $band $width $height] {
          expr {$edge in $edges ? $edge : [continue]}
        }]
        if {$owner ne "" && $reached ne ""} {
          lappend grown [list $owner $rect]
          lassign $rect x0 y0 x1 y1
          switch [lindex $reached 0] {
            W { set x1 [expr {min($x1, $band)}] }
            E { set x0 [expr {max($x0, $width - $band)}] }
            S { set y1 [expr {min($y1, $band)}] }
            N { set y0 [expr {max($y0, $height - $band)}] }
          }
          if {[list $owner $layer $x0 $y0 $x1 $y1] ni $pin_rects} {
            dict lappend extra $owner [list $layer $x0 $y0 $x1 $y1]
          }
          set changed 1
        } else {
          lappend rest $rect
        }
      }
      set left $rest
    }
    dict set kept $layer $left
  }

  # Supply straps above M7
  # The writer gives the supply pins their M9 straps only and closes M8 and M9 with the
  # rest, so both layers take their straps from the layout as pin shapes instead.
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set straps [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $pin_only_layers} continue
        dict lappend straps [$net getName] [list $layer \
          [expr {([$box xMin] - [$die xMin]) / $dbu}] [expr {([$box yMin] - [$die yMin]) / $dbu}] \
          [expr {([$box xMax] - [$die xMin]) / $dbu}] [expr {([$box yMax] - [$die yMin]) / $dbu}]]
      }
    }
  }

  # New abstract
  set output [open $views/$design.lef w]
  set section {}
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set section pin
      set pin $name
      set skip 0
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
      puts $output $line
      dict for {layer rects} $obstructions {
        if {$layer in $pin_only_layers} continue
        puts $output "    LAYER $layer ;"
        if {[dict exists $open $layer]} {
          set edges [dict get $open $layer]
          set x0 [expr {"W" in $edges ? $band : 0}]
          set y0 [expr {"S" in $edges ? $band : 0}]
          set x1 [expr {"E" in $edges ? $width - $band : $width}]
          set y1 [expr {"N" in $edges ? $height - $band : $height}]
          puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
          foreach rect [dict get $kept $layer] {
            set reached [band_edges $rect $band $width $height]
            if {[llength [lmap edge $reached { expr {$edge in $edges ? $edge : [continue]} }]] > 0} {
              puts $output "     RECT  [join $rect] ;"
            }
          }
        } else {
          puts $output [format "     RECT  0 0 %.3f %.3f ;" $width $height]
        }
      }
      continue
    } elseif {$section eq "obs"} {
      if {[regexp {^\s*END\s*$} $line]} {
        set section {}
        puts $output $line
      }
      continue
    } elseif {$section eq "pin" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer in $pin_only_layers && [dict exists $straps $pin]}]
      if {$skip} continue
    } elseif {$section eq "pin" && [regexp {^\s*RECT\s} $line] && $skip} {
      continue
    } elseif {$section eq "pin" && [regexp {^\s*END\s*$} $line]} {
      set skip 0
      set shapes [concat [expr {[dict exists $extra $pin] ? [dict get $extra $pin] : {}}] \
        [expr {[dict exists $straps $pin] ? [dict get $straps $pin] : {}}]]
      foreach item $shapes {
        lassign $item layer x0 y0 x1 y1
        puts $output "      LAYER $layer ;"
        puts $output "        RECT  $x0 $y0 $x1 $y1 ;"
      }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set section {}
    }
    puts $output $line
  }
  close $output
}
