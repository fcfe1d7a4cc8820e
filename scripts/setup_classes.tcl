# Setup paths of a routed layout at the slow corner, classed by the units
# that they join, with the stages of each class's worst path. The period
# and budgets are those of the level that LSQ_LEVEL names, so the release
# layout can be timed at the grade's clock without a new layout.
source [file join [file dirname [info script]] .. flow setup.tcl]

set report $::env(SETUP_REPORT)
set limit [expr {[info exists ::env(SETUP_LIMIT)] ? $::env(SETUP_LIMIT) : 0.0}]
set corner [lindex [dict keys $timing_corners] 0]
read_spef -corner $corner $::env(FLOW_SPEF)
reread_constraints

# A path end belongs to a port group (the port's prefix up to its first
# underscore) or to the unit that holds its instance (the instance name up
# to its first dot; top-level cells are the block's own).
proc end_unit {pin_name} {
  if {[llength [get_ports -quiet $pin_name]]} {
    regexp {^([a-z]+[0-9]*)_} $pin_name -> prefix
    return "port $prefix"
  }
  set inst [file dirname $pin_name]
  if {[regexp {^([^.]+)\.} $inst -> unit]} {
    return $unit
  }
  return top
}

set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set classes {}
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set class "[end_unit $start] -> [end_unit $end]"
  dict lappend classes $class $path_end
}

set out [open $report w]
puts $out [format "setup at %s, level %s, ends with slack under %.1f ps: %d" $corner $::env(LSQ_LEVEL) $limit \
  [llength $ends]]
puts $out [format "worst slack %.1f ps, total negative slack %.1f ps\n" [worst_slack -max] [total_negative_slack -max]]
puts $out [format "%-40s %6s %6s %9s" class ends failing "worst ps"]
dict for {class members} $classes {
  set failing 0
  foreach path_end $members {
    if {[get_property $path_end slack] < 0} {
      incr failing
    }
  }
  puts $out [format "%-40s %6d %6d %9.1f" $class [llength $members] $failing \
    [get_property [lindex $members 0] slack]]
}

# STAGES
# Each point of the worst path with its increment: a cell's delay at its
# output, a wire's at the next input.
dict for {class members} $classes {
  set path_end [lindex $members 0]
  puts $out [format "\n%s: %.1f ps, %s -> %s" $class [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  set previous {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set master {}
    if {![llength [get_ports -quiet [get_full_name $pin]]]} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
    }
    if {$previous ne {}} {
      puts $out [format "  %7.1f %7.1f  %s %s" [expr {$arrival - $previous}] $arrival [get_full_name $pin] $master]
    } else {
      puts $out [format "  %7s %7.1f  %s %s" {} $arrival [get_full_name $pin] $master]
    }
    set previous $arrival
  }
  puts $out [format "  required %.1f" [get_property $path_end required]]
}
close $out
puts "setup classes: [llength $ends] ends under $limit ps in [dict size $classes] classes, written to $report"
