source [file join [file dirname [info script]] .. flow setup.tcl]

set report $::env(HOLD_REPORT)
set fast_corner [lindex [dict keys $timing_corners] end]
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
reread_constraints

# PATH ENDS
# A start or end is a port, a register, a memory or a clock gate, told
# apart by the master of its instance.
proc end_kind {pin_name} {
  if {[llength [get_ports -quiet $pin_name]]} {
    return port
  }
  set inst [$::block findInst [file dirname $pin_name]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return memory
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return register
}

proc path_class {start end start_clock end_clock} {
  set from [end_kind $start]
  set to [end_kind $end]
  if {$start_clock ne $end_clock} {
    return "$start_clock to $end_clock"
  }
  if {$from eq "port"} {
    return "input port to $to ($end_clock)"
  }
  if {$to eq "port"} {
    return "$from to output port ($end_clock)"
  }
  return "$from to $to ($end_clock)"
}

# Shift mode times scan_en, and the flow repairs its hold with it free.
unset_case_analysis [get_ports scan_en]

# HOLD BUFFERS
# The repair names every buffer that it inserts for hold after the step.
set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
puts "hold classes: [llength $buffers] hold buffers"

# Each buffer is classed by the fastest path through it at the fast
# corner, and its delay is read on that path.
set classes {}
set end_class {}
foreach name $buffers {
  set input [lindex [get_pins $name/A] 0]
  set ends [find_timing_paths -through $input -path_delay min -corner $fast_corner]
  if {![llength $ends]} {
    dict lappend classes "unconstrained" [list $name 0.0 {} {}]
    continue
  }
  set path_end [lindex $ends 0]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set class [path_class $start $end [get_name [get_property $path_end startpoint_clock]] \
    [get_name [get_property $path_end endpoint_clock]]]
  set arrival_in {}
  set delay 0.0
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} {
      set arrival_in [get_property $point arrival]
    } elseif {$pin eq "$name/Y" && $arrival_in ne {}} {
      set delay [expr {[get_property $point arrival] - $arrival_in}]
    }
  }
  dict lappend classes $class [list $name $delay $start $end]
  dict set end_class $end $class
}

set out [open $report w]
puts $out [format "%-44s %8s %12s" class buffers "delay (ps)"]
dict for {class members} $classes {
  set total 0.0
  foreach member $members {
    set total [expr {$total + [lindex $member 1]}]
  }
  puts $out [format "%-44s %8d %12.0f" $class [llength $members] $total]
}
puts $out [format "%-44s %8d" total [llength $buffers]]

# MEMORY SETUP
# Moving the memories' clock trades their input hold against the setup of
# their inputs and outputs.
set slow_corner [lindex [dict keys $timing_corners] 0]
set memory_inputs {}
set memory_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin] || [$iterm getNet] eq "NULL" || [llength [get_property $pin clocks]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend memory_inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend memory_outputs $pin
    }
  }
}
puts "hold classes: [llength $memory_inputs] memory inputs, [llength $memory_outputs] memory outputs"
foreach {label options} [list "into the memories" [list -through $memory_inputs] \
    "out of the memories" [list -through $memory_outputs]] {
  set path_end [lindex [find_timing_paths {*}$options -path_delay max -corner $slow_corner] 0]
  if {$path_end eq {}} {
    puts $out "setup at $slow_corner $label: no path found"
    continue
  }
  puts $out [format "setup at %s %s: %.1f ps, %s -> %s" $slow_corner $label [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# HOLD SLACK BY CLASS
# The worst hold slack of each class with the buffers in place, on the
# flow's extraction, at each corner, over the ends within 30 ps.
foreach corner [dict keys $timing_corners] {
  set worst_by_class {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 30 -group_path_count 100000 \
      -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set class [path_class $start $end [get_name [get_property $path_end startpoint_clock]] \
      [get_name [get_property $path_end endpoint_clock]]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst_by_class $class]} {
      dict set worst_by_class $class [list $slack 0 $end]
    }
    lassign [dict get $worst_by_class $class] worst count worst_end
    if {$slack < $worst} {
      set worst $slack
      set worst_end $end
    }
    dict set worst_by_class $class [list $worst [expr {$count + 1}] $worst_end]
  }
  puts $out "\nhold slack at $corner with the hold buffers, flow extraction, ends within 30 ps"
  dict for {class figures} $worst_by_class {
    lassign $figures worst count worst_end
    puts $out [format "  %-44s %5d ends  worst %6.1f ps  %s" $class $count $worst $worst_end]
  }
}

# SLACK WITHOUT THE HOLD BUFFERS
# The buffers are taken out and the rest is timed on placement estimates,
# which gives each class's worst paths as the repair first saw them.
remove_buffers {*}$buffers
estimate_parasitics -placement
set worst {}
dict for {end class} $end_class {
  set pin [get_pins -quiet $end]
  if {![llength $pin]} {
    set pin [get_ports -quiet $end]
  }
  set path_end [lindex [find_timing_paths -to $pin -path_delay min -corner $fast_corner] 0]
  if {$path_end eq {}} {
    continue
  }
  dict lappend worst $class [list [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] $end]
}

puts $out "\nworst hold slack at $fast_corner without the hold buffers, placement estimates"
dict for {class paths} $worst {
  set paths [lsort -real -index 0 $paths]
  set count [llength $paths]
  set bands {}
  foreach limit {0 4 8 12 16} {
    set below 0
    foreach path $paths {
      if {[lindex $path 0] < $limit} {
        incr below
      }
    }
    lappend bands "$below below $limit"
  }
  puts $out "\n$class: $count ends, [join $bands {, }] ps"
  foreach path [lrange $paths 0 4] {
    lassign $path slack start end
    puts $out [format "  %7.1f  %s -> %s" $slack $start $end]
  }
}
close $out
puts "hold classes: written to $report"
