source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set report $build_dir/reports/6_route
file mkdir $report

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, so detailed
# routing never starts from a congested route.
utl::teeFileBegin $report/global_route.rpt
global_route -congestion_report_file $report/congestion.rpt -verbose
utl::teeFileEnd

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
reread_constraints
global_route -start_incremental
repair_all
detailed_placement
global_route -end_incremental -congestion_report_file $report/congestion_repaired.rpt
check_placement -verbose

# ANTENNAS
# Bridges are left to the detailed router, which cures what the repair
# here leaves.
set antennas [check_antennas -report_file $report/antennas_global.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $report/drc.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database goes out before extraction, which drops the router's patches.
save_stage 6_route

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/6_route.spef
}
reread_constraints
report_stage 6_route $report/drc.rpt
puts "6_route: antenna violations [check_antennas -report_file $report/antennas.rpt]"
