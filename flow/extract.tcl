# Parasitics of a routed layout by the open extractor, read from its DEF

set kit $::env(PLATFORM_DIR)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance
# The technology LEF gives the cut layers none. Each takes the resistance per cut of the
# kit's RC settings (kohm there, ohm here), and V9 that of V8.
set source [open $kit/setRC.tcl]
set text [read $source]
close $source
set ohms {}
foreach {line layer value} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $text] {
  dict set ohms $layer [expr {$value * 1000.0}]
}
if {![dict exists $ohms V8]} {
  error "extract: no via resistance in $kit/setRC.tcl"
}
dict set ohms V9 [dict get $ohms V8]
set tech [ord::get_db_tech]
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
