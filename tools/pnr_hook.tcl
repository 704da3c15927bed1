# Place-and-route tool hook: the tool's own commands and options

# Sign-off aim
# Timing, repair and reports foretell the sign-off reading of the constraints.
proc hook_constraints {} {
  set_signoff_aim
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
