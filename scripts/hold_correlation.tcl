source [file join [file dirname [info script]] .. flow setup.tcl]

set report $::env(HOLD_REPORT)
set fast_corner [lindex [dict keys $timing_corners] end]
set window 30.0                          ;# ps

# FLOW EXTRACTION
# Every end within the window at the fast corner, with its slack on the
# flow's own parasitics.
read_spef -corner $fast_corner $::env(FLOW_SPEF)
reread_constraints
set flow_slack {}
foreach path_end [find_timing_paths -path_delay min -corner $fast_corner -slack_max $window \
    -group_path_count 100000 -endpoint_path_count 1] {
  dict set flow_slack [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}

# SIGN-OFF EXTRACTION
read_spef -corner $fast_corner $::env(SIGNOFF_SPEF)
reread_constraints
set gaps {}
dict for {end slack} $flow_slack {
  set pin [get_pins -quiet $end]
  if {![llength $pin]} {
    set pin [get_ports $end]
  }
  set path_end [lindex [find_timing_paths -to $pin -path_delay min -corner $fast_corner] 0]
  lappend gaps [list [expr {$slack - [get_property $path_end slack]}] $slack [get_property $path_end slack] $end]
}

set gaps [lsort -real -decreasing -index 0 $gaps]
set count [llength $gaps]
set out [open $report w]
puts $out "hold slack at $fast_corner, flow extraction less sign-off extraction, $count ends within $window ps"
foreach share {0.0 0.001 0.01 0.1 0.5} {
  set index [expr {min($count - 1, int($share * $count))}]
  puts $out [format "  at rank %5d (%4.1f%% of ends): %+6.1f ps" $index [expr {100 * $share}] \
    [lindex $gaps $index 0]]
}
puts $out "widest gaps:"
foreach gap [lrange $gaps 0 9] {
  lassign $gap difference flow signoff end
  puts $out [format "  %+6.1f  flow %6.1f  sign-off %6.1f  %s" $difference $flow $signoff $end]
}
puts $out "tightest ends by the sign-off extraction:"
foreach gap [lrange [lsort -real -index 2 $gaps] 0 9] {
  lassign $gap difference flow signoff end
  puts $out [format "  %+6.1f  flow %6.1f  sign-off %6.1f  %s" $difference $flow $signoff $end]
}
close $out
puts "hold correlation: written to $report"
