source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set report $build_dir/reports/5_cts
file mkdir $report

# MEMORY CLOCK GATES
# Each memory clock pin sits behind a clock gate of its own. The tree
# builder would treat those gates as leaves beside the registers and clock
# the memories late, so the gates are taken off the clock for the build and
# joined to the register tree afterwards.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength [get_property $pin clocks]]} {
      continue
    }
    set driver [$net getFirstOutput]
    set gate [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
    }
    dict lappend memory_gates $gate $iterm
  }
}
dict for {gate iterms} $memory_gates {
  set clock_pin [$gate findITerm CLK]
  dict set gate_roots $gate [$clock_pin getNet]
  $clock_pin disconnect
}
puts "cts: [dict size $memory_gates] memory clock gates set aside"

# TREES
# Buffers only, so that every net of a tree has the polarity of its root.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -no_inverters -max_skew $clock_max_skew \
  -max_slew $clock_max_slew
report_cts -out_file $report/tree.rpt

# MEMORY CLOCK GATES ON THE TREE
# A memory clock pin loads its net as much as fifty registers, so each gate
# takes a stronger cell and stands by its pin. A buffer behind the RTL's
# gate put the pins about 85 ps after the gate at SS, and the memories then
# came at the registers' mean arrival. The gate hangs on the tree grown
# from its old net, memory_clock_lift levels above the net that feeds the
# nearest leaf buffer. At the level of the leaves the 32x46 macros' 50 ps
# input hold took about 300 hold buffers on their write data, while their
# inputs had over 200 ps of setup to spare.
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}

proc tree_leaves {root} {
  global register_clocks
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $register_clocks [$inst getName]/[[$iterm getMTerm] getName]]} {
        incr registers
      } elseif {![$master isBlock] && [get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
          }
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
      lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation]]
    }
  }
  return $leaves
}

proc buffer_input {buffer} {
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  error "cts: [$buffer getName] has no input net"
}

set leaves_of {}
dict for {gate iterms} $memory_gates {
  set root [dict get $gate_roots $gate]
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [tree_leaves $root]
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
  }
  set nearest {}
  foreach leaf [dict get $leaves_of $root] {
    lassign $leaf buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  if {$nearest eq {}} {
    error "cts: no register tree under [$root getName] for [$gate getName]"
  }
  set feed [buffer_input $nearest]
  for {set level 0} {$level < $memory_clock_lift} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || [$feed getName] eq [$root getName]} {
      break
    }
    set feed [buffer_input [$driver getInst]]
  }
  [$gate findITerm CLK] connect $feed
  $gate swapMaster [[ord::get_db] findMaster $memory_clock_gate]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "cts: [$gate getName] clocked from [$feed getName], beside [$nearest getName]"
}

# TREES OF EQUAL INSERTION
# Paths cross between the clocks as synchronous paths, so every tree is
# made as late as the latest. A tree that ends early gets buffers at its
# root while each brings it nearer, and the last one is taken out again
# if it overshoots by more than the gap it closed.
set ::clock_tree_built 1
estimate_parasitics -placement
set slow_corner [lindex [dict keys $timing_corners] 0]
set root_buffer [lindex $clock_buffers 0]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set latest 0.0
foreach clock $clocks {
  set latest [expr {max($latest, [mean_clock_arrival $clock $slow_corner])}]
}
foreach clock $clocks {
  set root [[$block findBTerm [get_name [get_property [get_clocks $clock] sources]]] getNet]
  set arrival [mean_clock_arrival $clock $slow_corner]
  while {$latest - $arrival > 0.0} {
    set buffer [$block findInst [get_name [insert_buffer -buffer_cell $root_buffer -net [$root getName] \
      -buffer_name ${clock}_delay]]]
    estimate_parasitics -placement
    set later [mean_clock_arrival $clock $slow_corner]
    if {$later - $latest < $latest - $arrival} {
      set arrival $later
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm connect $root
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
  puts [format "cts: %s mean register arrival %.1f ps at %s" $clock $arrival $slow_corner]
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the registers' mean clock arrival, which the
# constraints look up only once the tree is flagged as built.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
reread_constraints
report_stage 5_cts_tree

# SCAN CHAIN ORDER
# The chains were stitched by location before the tree existed, and every
# hop whose capture flop is clocked later than its launch flop took hold
# buffers. Each chain keeps its flops and is stitched again along the tree.
source [file join [file dirname [info script]] scan_order.tcl]

# REPAIR
repair_all
detailed_placement
check_placement -verbose
save_stage 5_cts

estimate_parasitics -placement
report_stage 5_cts
