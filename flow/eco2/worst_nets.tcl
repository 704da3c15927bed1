# Nets of the start's worst paths, which the metal-only patch must leave untouched

source flow/common.tcl
source flow/top/common.tcl

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $::env(ECO_START)/final.odb
read_top_constraints
read_spef -corner ss $::env(ECO_START)/final.spef
read_spef -corner ff $::env(ECO_START)/final.spef
read_constraints_on_parasitics read_top_constraints

# The worst setup paths at the slow corner and hold paths at the fast one, by clock group
set count $::env(WORST_PATHS)
set nets [dict create]
set paths 0
foreach {side corner} {max ss min ff} {
  foreach group {clk_core clk_cfg} {
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -path_group $group \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      incr paths
      set slack [format %.1f [expr {[$path_end slack] * 1e12}]]
      foreach pin [[$path_end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set name [get_full_name $net]
        if {![dict exists $nets $name]} {
          dict set nets $name "$side $group $slack"
        }
      }
    }
  }
}

set fp [open $::env(WORST_NETS) w]
puts $fp "# $paths paths, the $count worst a group by setup at ss and by hold at ff"
dict for {name where} $nets {
  puts $fp "$name $where"
}
close $fp
puts "Worst paths: $paths paths, [dict size $nets] nets"
