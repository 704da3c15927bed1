# Stand-alone constraints of one mode, written by the timer from the finished layout

source flow/common.tcl

set mode $::env(SDC_MODE)
set output $::env(SDC_OUTPUT)
set ::clock_tree_built 1
read_libraries {SS}
read_db $results/final.odb
read_spef $results/final.spef

# The mode's constraints resolve their reference pins and loops here, so the written copy
# names only ports, pins and values, and sources nothing. The reference register is the
# one nearest the mean clock arrival at the slow corner with the layout's parasitics, as
# in the slow corner's sign-off session.
read_sdc [dict get $modes $mode]
file mkdir [file dirname $output]
write_sdc -no_timestamp $output
