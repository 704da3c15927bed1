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

if {$corner eq "SS"} {
  # Abstract
  # The writer keeps the exact shapes in a band along the edges and closes the rest. The
  # band stays open on the pin layers and the one between them, along the west and east
  # edges only: there the top's router reaches the pins, and the tile's own wires stay
  # obstructions. The writer lists the pins among the obstructions too, so every shape in
  # the band that touches a pin, directly or through another, joins that pin instead.
  set band 1.0
  set open_layers {M4 M5 M6}
  write_abstract_lef -bloat_factor 0 -edge_detail $band $views/$design.raw.lef
  set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

  set source [open $views/$design.raw.lef]
  set lines [split [read $source] \n]
  close $source

  # Pins and obstructions
  set pin_rects {}
  set obstructions [dict create]
  set section {}
  set pin {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set section pin
      set pin $name
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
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

  # Shapes of the pins' own nets in the band
  set extra [dict create]
  set kept [dict create]
  dict for {layer rects} $obstructions {
    if {$layer ni $open_layers} continue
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
        lassign $rect x0 y0 x1 y1
        if {$owner ne "" && ($x0 < $band || $x1 > $width - $band)} {
          lappend grown [list $owner $rect]
          if {$x0 < $band} {
            set x1 [expr {min($x1, $band)}]
          } else {
            set x0 [expr {max($x0, $width - $band)}]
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

  # New abstract
  set output [open $views/$design.lef w]
  set section {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set section pin
      set pin $name
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
      puts $output $line
      dict for {layer rects} $obstructions {
        puts $output "    LAYER $layer ;"
        if {$layer in $open_layers} {
          puts $output [format "     RECT  %.3f 0 %.3f %.3f ;" $band [expr {$width - $band}] $height]
          foreach rect [dict get $kept $layer] {
            lassign $rect x0 y0 x1 y1
            if {$x0 < $band || $x1 > $width - $band} {
              puts $output "     RECT  $x0 $y0 $x1 $y1 ;"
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
    } elseif {$section eq "pin" && [regexp {^\s*END\s*$} $line] && [dict exists $extra $pin]} {
      foreach item [dict get $extra $pin] {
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
