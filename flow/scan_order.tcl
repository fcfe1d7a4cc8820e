# SCAN PATH CELLS
# Repair may have put buffers or inverter pairs between a flop and the
# scan input that it feeds, so scan paths are followed through them.
set passing_masters {}
proc passes_scan {inst} {
  global passing_masters
  set master [[$inst getMaster] getName]
  if {![dict exists $passing_masters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set passing_masters $master [expr {$cell ne {}
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $passing_masters $master]
}

proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![passes_scan $inst]} {
      return [list flop $inst]
    }
    set net [buffer_input $inst]
  }
}

proc remove_idle_buffers {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![passes_scan $inst]} {
      return
    }
    set input [buffer_input $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc hop_length {chain} {
  set length 0
  foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
    lassign [$launch getLocation] x0 y0
    lassign [$capture getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Hold of every scan input, with scan_en free as in shift.
proc scan_hold {flops} {
  unset_case_analysis [get_ports scan_en]
  set under 0
  set worst {}
  foreach inst $flops {
    set slack [get_property [get_pins [$inst getName]/SI] slack_min]
    if {$slack < $::hold_margin} {
      incr under
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return [format "%d scan inputs under the %g ps hold margin, worst %.1f ps" $under $::hold_margin $worst]
}

# CHAINS AS STITCHED
set scan_flops {}
set captures {}
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend scan_flops $inst
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source
  if {$kind eq "flop" && [string match SDFH* [[$source getMaster] getName]]} {
    dict set captures [$source getName] $inst
  } elseif {[regexp {^scan_in\[(\d+)\]$} [$source getName] -> chain]} {
    dict set heads $chain $inst
  } else {
    error "scan: [$inst getName] takes its scan input from [$source getName]"
  }
}

# Each scan output keeps the buffers that serve it alone. The first of
# them (or the port) is the tail load that follows the last flop.
set chains {}
set chained 0
foreach chain [lsort -integer [dict keys $heads]] {
  set order [list [dict get $heads $chain]]
  while {[dict exists $captures [[lindex $order end] getName]] && [llength $order] <= [llength $scan_flops]} {
    lappend order [dict get $captures [[lindex $order end] getName]]
  }
  set load [$block findBTerm "scan_out\[$chain\]"]
  set net [$load getNet]
  while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set inst [[$net getFirstOutput] getInst]
    if {![passes_scan $inst]} {
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set load $iterm
      }
    }
    set net [$load getNet]
  }
  if {[lindex [scan_source $net] 1] ne [lindex $order end]} {
    error "scan: scan_out\[$chain\] is not driven by the end of chain $chain"
  }
  dict set chains $chain [list $order $load]
  incr chained [llength $order]
}
if {$chained != [llength $scan_flops]} {
  error "scan: the chains hold $chained of [llength $scan_flops] scan flops"
}
puts "scan order: before, [scan_hold $scan_flops]"

# CLOCK ARRIVALS AND SUBTREES
# Each flop is placed under the net that drives its clock leaf, and each
# net under the one that drives it, up to the clock port.
proc clock_parent {net} {
  if {[llength [$net getBTerms]]} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    return [$clock_pin getNet]
  }
  return [buffer_input $inst]
}

set fast_corner [lindex [dict keys $timing_corners] end]
set arrivals {}
foreach inst $scan_flops {
  with_output_to_variable text {report_arrival -scene $fast_corner -digits 3 [get_pins [$inst getName]/CLK]}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan: no clock arrival at [$inst getName]/CLK"
  }
  dict set arrivals $inst [expr {($early + $late) / 2.0}]
}

set parents {}
proc parent_net {net} {
  global parents
  set name [$net getName]
  if {![dict exists $parents $name]} {
    dict set parents $name [clock_parent $net]
  }
  return [dict get $parents $name]
}

# CHAIN ORDER
# A hop that leaves one clock subtree for another is timed with the late
# derate on the capture side and the early one on the launch side, below
# their last common net. Sorting a chain by arrival alone jumps between
# subtrees at every leaf and loses up to 15 ps there, while hops between
# sibling leaves lose one or two. Each chain is therefore walked down the
# clock tree, latest subtree first. Below one net above the leaves the
# next flop is the nearest of those clocked within scan_order_window of
# the latest one left, since sibling clock gates differ by up to 7 ps.
proc walk_subtree {net} {
  global children groups sums counts position order
  set items {}
  foreach child [dict get $children $net] {
    lappend items [list subtree $child [expr {[dict get $sums $child] / [dict get $counts $child]}]]
  }
  if {[dict exists $groups $net]} {
    set total 0.0
    foreach inst [dict get $groups $net] {
      set total [expr {$total + [dict get $::arrivals $inst]}]
    }
    lappend items [list group $net [expr {$total / [llength [dict get $groups $net]]}]]
  }
  foreach item [lsort -real -decreasing -index 2 $items] {
    lassign $item kind name
    if {$kind eq "subtree"} {
      walk_subtree $name
      continue
    }
    set left [dict get $groups $name]
    while {[llength $left]} {
      lassign $position x y
      set latest [tcl::mathfunc::max {*}[lmap inst $left {dict get $::arrivals $inst}]]
      set nearest 0
      set nearest_distance {}
      set index -1
      foreach inst $left {
        incr index
        if {[dict get $::arrivals $inst] < $latest - $::scan_order_window} {
          continue
        }
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest_distance eq {} || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      set inst [lindex $left $nearest]
      lappend order $inst
      set position [$inst getLocation]
      set left [lreplace $left $nearest $nearest]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set orders {}
dict for {chain entry} $chains {
  set stitched [lindex $entry 0]
  set children {}
  set groups {}
  set sums {}
  set counts {}
  set root {}
  foreach inst $stitched {
    set leaf [[$inst findITerm CLK] getNet]
    set net [parent_net $leaf]
    if {$net eq {}} {
      set net $leaf
    }
    dict lappend groups [$net getName] $inst
    set child {}
    while {$net ne {}} {
      set name [$net getName]
      if {![dict exists $children $name]} {
        dict set children $name {}
      }
      if {$child ne {} && $child ni [dict get $children $name]} {
        dict lappend children $name $child
      }
      if {![dict exists $sums $name]} {
        dict set sums $name 0.0
      }
      dict set sums $name [expr {[dict get $sums $name] + [dict get $arrivals $inst]}]
      dict incr counts $name
      set root $name
      set child $name
      set net [parent_net $net]
    }
  }
  set position [[lindex $stitched 0] getLocation]
  set order {}
  walk_subtree $root
  if {[llength $order] != [llength $stitched]} {
    error "scan: chain $chain lost flops in the tree walk"
  }
  dict set orders $chain $order
  puts [format "scan order: chain %d, %d flops, %.0f um of hops (%.0f um as stitched)" $chain [llength $order] \
    [expr {double([hop_length $order]) / $dbu}] [expr {double([hop_length $stitched]) / $dbu}]]
}

# STITCHING
# A scan input moves to the new previous flop's QN net itself, and the
# buffers that served it alone are removed. Repair buffers the new hops.
# The first flop takes over the net from scan_in, and the tail load of
# scan_out moves to the new last flop.
set idle_nets {}
dict for {chain entry} $chains {
  lassign $entry stitched tail
  set previous [[[lindex $stitched 0] findITerm SI] getNet]
  foreach inst [dict get $orders $chain] {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      lappend idle_nets [[$scan_input getNet] getName]
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {[$tail getNet] ne $previous} {
    lappend idle_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect $previous
  }
}
# A net is looked up by name, since removing one buffer chain can take
# another listed net with it.
foreach name [lsort -unique $idle_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_idle_buffers $net
  }
}

estimate_parasitics -placement
puts "scan order: after, [scan_hold $scan_flops]"
