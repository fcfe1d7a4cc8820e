# STAGE REPORTS
# Slack at each corner, the clock trees, limits, area and the markers of
# the router's checker, under reports/NAME, with a summary that is also
# printed to the log.
proc report_stage {name {markers {}}} {
  set dir $::build_dir/reports/$name
  file mkdir $dir
  set lines {}

  # SLACK
  foreach corner [dict keys $::timing_corners] {
    lappend lines [format "%s setup: wns %.1f tns %.1f, hold: wns %.1f tns %.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_checks -path_delay max -corner $corner -group_path_count 20 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $dir/setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $dir/hold_$corner.rpt
  }

  # CLOCK TREES
  # Register clock arrivals, derated, with their mean, which is the
  # reference of the port budgets.
  report_clock_skew -digits 1 > $dir/clocks.rpt
  set arrivals {}
  foreach corner [dict keys $::timing_corners] {
    foreach clock [all_clocks] {
      set clock [get_name $clock]
      with_output_to_variable latency {report_clock_latency -clock $clock -corner $corner -digits 1}
      regexp {rise -> rise.*?\n\s*(\S+)\s+(\S+) latency\n} $latency -> earliest latest
      lappend lines [format "%s %s: register arrival %s to %s, mean %.1f" $corner $clock $earliest $latest \
        [mean_clock_arrival $clock $corner]]
      append arrivals $latency
    }
  }
  set out [open $dir/clocks.rpt a]
  puts $out $arrivals
  close $out

  # LIMITS
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
  set in [open $dir/limits.rpt]
  lappend lines "limits: [regexp -all {VIOLATED} [read $in]] slew, capacitance and fanout misses"
  close $in

  # AREA
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
  }
  lappend lines "cells $cells (no fill, taps or macros)"
  with_output_to_variable area {report_design_area}
  lappend lines [string trim $area]

  # ROUTER CHECK
  if {$markers ne {}} {
    set in [open $markers]
    lappend lines "router: [regexp -all {violation type} [read $in]] violations"
    close $in
  }

  set out [open $dir/summary.rpt w]
  foreach line $lines {
    puts $out $line
    puts "$name: $line"
  }
  close $out
}
