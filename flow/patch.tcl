source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set report $build_dir/reports/1_patch
file mkdir $report
source $::env(PATCH_SCRIPT)

# NET PINS
# A net whose pins change or move loses its wires, so that the router
# takes it up again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# RESET COPIES
# The registered core reset and the two reset pins reach the units through
# trees of inverters and buffers. Each gate takes the net of the right
# polarity whose driver lies nearest to it. The register's inverted output
# is ~rst.
proc trace_copies {net polarity} {
  set copies {}
  set queue [list [list $net $polarity]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net polarity
    lappend copies [list $net $polarity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(INV|BUF|HB)} $master]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} {
        continue
      }
      set flip [expr {[string match INV* $master] ? ($polarity eq "pos" ? "neg" : "pos") : $polarity}]
      lappend queue [list $next $flip]
    }
  }
  return $copies
}

set reset_register [$block findInst {rst$_DFF_P_}]
if {$reset_register eq "NULL"} {
  error "patch: no register rst"
}
set sources {}
foreach {name start polarity} [list rst [[$reset_register findITerm QN] getNet] neg \
    rst_n [[$block findBTerm rst_n] getNet] pos cfg_rst_n [[$block findBTerm cfg_rst_n] getNet] pos] {
  foreach copy [trace_copies $start $polarity] {
    lassign $copy net polarity
    set wanted [expr {$name eq "rst" ? ($polarity eq "pos" ? "rst" : "rst_copy_n") : $name}]
    if {$name ne "rst" && $polarity ne "pos"} {
      continue
    }
    dict lappend sources $wanted $net
  }
}

proc net_origin {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc nearest_copy {kind inst} {
  lassign [$inst getLocation] x y
  set best {}
  foreach net [dict get $::sources $kind] {
    lassign [net_origin $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "patch: no copy of $kind"
  }
  return $best
}

# GATES
# Each gate drives the register's D pin and is put beside it, then
# legalized with every other cell locked, so that only the new cells move.
remove_fillers
global_route -start_incremental

set added {}
set rows {}
set index 0
foreach {register kind source} $patch_gates {
  set flop [$block findInst $register]
  if {$flop eq "NULL"} {
    error "patch: register $register is not in the layout"
  }
  set data [$flop findITerm D]
  set old [$data getNet]
  set cell [[ord::get_db] findMaster [dict get $patch_cells $kind]]
  set inst [odb::dbInst_create $block $cell reset_release_$index]
  lassign [$flop getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block reset_release_net_$index]
  [$inst findITerm Y] connect $net
  $data disconnect
  $data connect $net
  if {$kind eq "valid"} {
    set inputs [list A $old B [nearest_copy $source $flop]]
  } else {
    set inputs [list A1 [nearest_copy rst $flop] A2 [nearest_copy rst_n $flop] B $old]
  }
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
  }
  lappend added $inst
  lappend rows [list $inst $register $kind $inputs]
  incr index
}

# A layout read back from DEF, as the release 1.2 layout is, keeps no
# supply rules, so they are given again for the new cells.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set dbu [$block getDbUnitsPerMicron]
set table {}
foreach row $rows {
  lassign $row inst register kind inputs
  lassign [$inst getLocation] x y
  set names {}
  foreach {pin net} $inputs {
    lappend names $pin=[$net getName]
  }
  lappend table [format "%-16s %-20s %8.2f %8.2f  %-40s %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $register $names]
}

# ROUTE
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
global_route -end_incremental -congestion_report_file $report/congestion.rpt
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $report/drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

set out [open $report/patch.rpt w]
puts $out [format "%-16s %-20s %8s %8s  %-40s %s" gate cell x_um y_um register inputs]
puts $out [join $table \n]
puts $out "\nnets routed again: [llength $touched]"
puts $out [join [lsort $touched] \n]
close $out
puts "patch: [llength $added] gates added, [llength $touched] nets routed again"

save_stage 1_patch

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/1_patch.spef
