source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set report $build_dir/reports/7_eco
file mkdir $report

# EXTRACTED TIMING OF THE ROUTE
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
reread_constraints
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
set setup_slack [worst_slack -max]
unset_case_analysis [get_ports scan_en]
set hold_slack [worst_slack -min]
set_case_analysis 0 [get_ports scan_en]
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

# CLOCK BALANCE
# The tree stage balances the mean register arrivals of the two clocks on
# estimated wires. The clk tree, with 35 mm of wire, came out 15 to 20 ps
# earlier once extracted and cfg_clk with 0.2 mm barely moved, so the
# balance is taken up again here. Delay buffers at the cfg_clk root are
# taken out, or one more is put in, while that brings the means closer.
set slow_corner [lindex [dict keys $timing_corners] 0]
proc arrival_gap {} {
  expr {[mean_clock_arrival cfg_clk $::slow_corner] - [mean_clock_arrival clk $::slow_corner]}
}

proc root_delay_buffer {} {
  set root [[$::block findBTerm cfg_clk] getNet]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[string match cfg_clk_delay* [$inst getName]] && [$iterm isInputSignal]} {
      return $inst
    }
  }
  return {}
}

proc remove_delay_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc add_delay_buffer {} {
  set root [[$::block findBTerm cfg_clk] getNet]
  insert_buffer -buffer_cell [lindex $::clock_buffers 0] -net [$root getName] -buffer_name cfg_clk_delay
}

set clock_gap [arrival_gap]
set clock_step 5.0                        ;# ps, a quarter of one delay buffer at the slow corner
puts [format "7_eco: before, cfg_clk %.1f ps after clk at %s" $clock_gap $slow_corner]

# The stage always runs, and changes nothing where every check passes
# with the level's setup goal and the hold margin of the earlier repairs
# in hand. Without that margin
# the fast corner came to sign-off with 3 ps of hold.
set markers {}
if {$setup_slack < $setup_goal || $hold_slack < $hold_margin || $misses > 0 || abs($clock_gap) > $clock_step} {
  set before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_pins $net]
    }
  }

  # REPAIR
  remove_fillers
  global_route -start_incremental

  # The nets that change here have no parasitics until the end of the
  # stage, so a step is kept only where the means come closer.
  while {$clock_gap > $clock_step && [root_delay_buffer] ne {}} {
    remove_delay_buffer [root_delay_buffer]
    set gap [arrival_gap]
    if {abs($gap) >= abs($clock_gap)} {
      add_delay_buffer
      break
    }
    set clock_gap $gap
  }
  while {$clock_gap < -$clock_step} {
    add_delay_buffer
    set gap [arrival_gap]
    if {abs($gap) >= abs($clock_gap)} {
      remove_delay_buffer [root_delay_buffer]
      break
    }
    set clock_gap $gap
  }
  puts [format "7_eco: cfg_clk %.1f ps after clk at %s" $clock_gap $slow_corner]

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
reread_constraints
report_stage 7_eco $markers
