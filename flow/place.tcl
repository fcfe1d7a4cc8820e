source [file join [file dirname [info script]] setup.tcl]

# PORT BUFFERS
# Every port that switches meets a buffer alone, as the sign-off's
# electrical rules ask. scan_en is freed from its case analysis for this,
# since a constant input gets no buffer.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# REPAIR
repair_limits
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 4_place

# REPORTS
set report $build_dir/reports/4_place
file mkdir $report
estimate_parasitics -placement
report_worst_slack -max > $report/slack.rpt
report_wns >> $report/slack.rpt
report_tns >> $report/slack.rpt
report_design_area >> $report/slack.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/limits.rpt

set flavours {}
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr flavours $flavour
  incr cells
}
set out [open $report/cells.rpt w]
puts $out "cells $cells"
dict for {flavour count} $flavours {
  puts $out [format "%-3s %6d %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $out

# Congestion is read from a global route that is not kept.
utl::teeFileBegin $report/congestion.rpt
global_route -allow_congestion -verbose
utl::teeFileEnd
