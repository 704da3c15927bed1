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
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
