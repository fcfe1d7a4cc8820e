source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set report $build_dir/reports/7_eco
file mkdir $report

# EXTRACTED TIMING OF THE ROUTE
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "7_eco: before, setup %.1f, hold %.1f, %d limit misses" $setup_slack $hold_slack $misses]

# NET PINS
# A net whose pins change or move loses its wires, so that the router
# takes it up again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# The stage always runs, and changes nothing where every check passes
# with the hold margin of the earlier repairs in hand. Without that margin
# the fast corner came to sign-off with 3 ps of hold.
set markers {}
if {$setup_slack < 0 || $hold_slack < $hold_margin || $misses > 0} {
  set before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_pins $net]
    }
  }

  # REPAIR
  remove_fillers
  global_route -start_incremental
  repair_all
  detailed_placement
  check_placement -verbose

  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "7_eco: $touched nets touched"
  global_route -end_incremental -congestion_report_file $report/congestion.rpt

  # ROUTE AND FILL
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $report/drc.rpt
  set markers $report/drc.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

save_stage 7_eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/7_eco.spef
}
report_stage 7_eco $markers
