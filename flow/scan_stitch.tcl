# CLOCK DOMAIN OF EACH SCAN FLOP
# Followed back from the clock pin through clock gates and buffers to a
# clock port.
proc clock_port {net} {
  global clock_of_net
  set start $net
  for {set hops 0} {$hops < 32} {incr hops} {
    if {[info exists clock_of_net($net)]} {
      set clock_of_net($start) $clock_of_net($net)
      return $clock_of_net($net)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_of_net($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set clock [expr {[$clock_pin getNet] eq "NULL" ? {} : [clock_port [$clock_pin getNet]]}]
  if {![dict exists $scan_clock_chains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chains"
  }
  set location [$inst getLocation]
  dict lappend domains $clock [list [lindex $location 0] [lindex $location 1] $inst]
}

# CHAIN ORDER
# The flops of a domain are cut into vertical strips of equal count, one a
# chain, and each strip is walked as a serpentine from south to north.
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_row_pitch * $dbu)}]
set chains {}
dict for {clock count} $scan_clock_chains {
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set keyed {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $flop 2]
    }
    lappend chains $order
  }
}

# STITCHING
# SI takes the previous flop's QN, so the shifted data inverts at every
# stage. The scan outputs leave their constant drivers, which are removed
# with whatever drove only them.
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$bterm getBlock] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc remove_unloaded {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      continue
    }
    set driver [[lindex $iterms 0] getInst]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

set chain 0
foreach order $chains {
  set previous [port_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $tied
  }
  $scan_out connect $previous
  puts "scan: chain $chain [llength $order] flops"
  incr chain
}
