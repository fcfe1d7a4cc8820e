source [file join [file dirname [info script]] setup.tcl]

foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $::env(FLOW_SPEF)
}

# PATHS THROUGH THE TOUCHED NETS
# The worst setup path at SS and hold path at FF through each net that the
# ECO touched, hold also with scan_en free as in shift. A net that the
# base lacks, or that no timed path crosses, has no row.
set slow [lindex [dict keys $timing_corners] 0]
set fast [lindex [dict keys $timing_corners] 1]
proc worst_through {net corner delay} {
  set worst {{} {}}
  foreach end [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $end slack]
    if {[lindex $worst 0] eq {} || $slack < [lindex $worst 0]} {
      set worst [list [format %.1f $slack] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

set in [open $::env(ECO_NETS)]
set names [split [string trim [read $in]] \n]
close $in
set rows {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq {}} {
    continue
  }
  lassign [worst_through $net $slow max] setup setup_end
  lassign [worst_through $net $fast min] hold hold_end
  unset_case_analysis [get_ports scan_en]
  lassign [worst_through $net $fast min] shift_hold shift_end
  set_case_analysis 0 [get_ports scan_en]
  if {$setup ne {} || $hold ne {} || $shift_hold ne {}} {
    lappend rows [list $name $setup $hold $shift_hold $setup_end $hold_end $shift_end]
  }
}

set out [open $::env(ECO_TIMING) w]
puts $out [join {net setup_ss_ps hold_ff_ps hold_ff_scan_free_ps setup_end hold_end hold_scan_free_end} \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out

# BEFORE AND AFTER
if {[info exists ::env(ECO_TIMING_BEFORE)]} {
  set before {}
  set in [open $::env(ECO_TIMING_BEFORE)]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    dict set before [lindex $fields 0] [lrange $fields 1 3]
  }
  close $in
  set out [open [file rootname $::env(ECO_TIMING)].rpt w]
  puts $out [format "%-34s %21s %21s %21s  %s" net "setup SS before/after" "hold FF before/after" \
    "shift hold before/after" "setup endpoint after"]
  foreach row $rows {
    lassign $row name setup hold shift_hold setup_end
    lassign [expr {[dict exists $before $name] ? [dict get $before $name] : {- - -}}] setup0 hold0 shift0
    puts $out [format "%-34s %10s %10s %10s %10s %10s %10s  %s" $name $setup0 $setup $hold0 $hold $shift0 \
      $shift_hold $setup_end]
  }
  close $out
}
puts "eco_timing: [llength $rows] nets timed, worst setup [format %.1f [worst_slack -max -corner $slow]],\
  hold [format %.1f [worst_slack -min -corner $fast]]"
