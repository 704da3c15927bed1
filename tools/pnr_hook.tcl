# Place-and-route tool hook: the tool's own commands and options

# Sign-off aim
# Off at every stage. Sign-off times the layout by the Liberty tables alone, with only the
# constraints' own derates and uncertainties. The aim's default late-data factor (1.15
# with clock gates) and crosstalk allowance read the top 266 ps worse than sign-off on
# the same paths, and repair then added buffers that sign-off does not need. -off is given
# explicitly, since a database keeps the aim that an earlier stage set.
proc hook_constraints {} {
  set_signoff_aim -off
}

# Tool-only options of the stage commands
proc hook_options {step} {
  switch $step {
    cts {
      return {-max_skew 30}
    }
    default {
      return {}
    }
  }
}

# Failing paths by register, with their cause
proc hook_report {stage} {
  global reports
  report_failing_paths -format tsv -max_count 200 -file $reports/${stage}_failing_paths.tsv
}
