# The top alone at SS under its written hand-off constraints, against sign-off

set passed 0
set failed 0

proc finding {ok name detail} {
  global passed failed
  puts [format "%-4s  %s: %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {$ok} { incr passed } else { incr failed }
}

proc close_run {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc cannot_run {detail} {
  finding 0 run $detail
  close_run
}

# A crash of the script fails the check like any other missing result.
if {[catch {
  # Inputs
  foreach name {HANDOFF_MODE HANDOFF_SDC HANDOFF_LIBRARIES HANDOFF_TILE_LIB HANDOFF_NETLIST HANDOFF_SPEF
                HANDOFF_TOP_REPORT HANDOFF_AGREEMENT_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      cannot_run "$name is not set"
    }
  }
  set mode $::env(HANDOFF_MODE)
  foreach name {HANDOFF_SDC HANDOFF_TILE_LIB HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_TOP_REPORT} {
    if {![file readable $::env($name)]} {
      cannot_run "$::env($name) is missing"
    }
  }

  # Libraries at SS, the tiles by their slow view as in the top's sign-off
  define_corners SS
  foreach flavour {RVT LVT SLVT} {
    foreach {part date} {SIMPLE 211120.lib.gz INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
      set file $::env(HANDOFF_LIBRARIES)/asap7sc7p5t_${part}_${flavour}_SS_nldm_$date
      if {![file readable $file]} {
        cannot_run "$file is missing"
      }
      read_liberty -corner SS $file
    }
  }
  read_liberty -corner SS $::env(HANDOFF_TILE_LIB)

  if {[catch {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design icd_top
    read_spef -corner SS $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)
  } message]} {
    cannot_run "the top was not read: $message"
  }

  # Sign-off's own figure
  set fp [open $::env(HANDOFF_TOP_REPORT)]
  set report [read $fp]
  close $fp
  if {![regexp "\"setup_slack_${mode}_SS_ns\": (-?\[0-9.eE+-\]+)\[,\n\]" $report -> alone]} {
    cannot_run "the sign-off report has no setup_slack_${mode}_SS_ns"
  }
  set alone [expr {$alone * 1000.0}]

  set written [worst_slack -max -corner SS]
  set difference [expr {$written - $alone}]
  set agreement $::env(HANDOFF_AGREEMENT_PS)
  finding [expr {$written >= 0 && abs($difference) <= $agreement}] "setup $mode SS" \
    [format "hand-off constraints %.1f ps, sign-off %.1f ps, difference %+.1f ps (at most %.0f)" \
      $written $alone $difference $agreement]
  report_checks -path_delay max -corner SS -group_path_count 3 -digits 1
} message]} {
  cannot_run "the script stopped: $message"
}
close_run
