# Set-up shared by the top's stages

# Constraints
# scan_en is held by case analysis in both modes at sign-off, so the flow, which frees it
# for hold repair on the shift paths, does not time its own setup either.
proc read_top_constraints {} {
  read_constraints
  set_false_path -setup -from [get_ports scan_en]
}
