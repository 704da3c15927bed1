# Top power grid: rails and M5/M6 straps in the strips and channels, M7 over all, M8 and M9 for power alone

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Strap origins
# A VDD strap on M9 runs through the die's centre, so the bump pattern that bumps.py
# centres on the die lands on straps of its own rail.
set die_center_x [expr {$core_space + $core_width / 2.0}]
set die_center_y [expr {$core_space + $core_height / 2.0}]
proc strap_offset {center pitch} {
  global core_space
  set offset [expr {fmod($center - $core_space, $pitch)}]
  return [format %.3f [expr {round($offset * 1000) / 1000.0}]]
}

define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset [strap_offset $die_center_x $m7_pitch] -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset [strap_offset $die_center_y $m8_pitch] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [strap_offset $die_center_x $m9_pitch] -starts_with POWER

# Vias
# The kit's rules want 45 nm between V6 cuts and 46 nm between V7 cuts, and the V8
# arrays need a wider pitch than pdngen's default, so the cut pitches are given.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# The tiles' supply pins are their M6 straps, reached from the M7 straps that cross
# the tiles.
define_pdn_grid -name tiles -macro -cells $tile_master -halo [list $tile_halo_x $tile_halo_y $tile_halo_x $tile_halo_y]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
