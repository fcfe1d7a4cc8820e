# PORTS BY EDGE
# Each edge takes its ports in the order of its prefix list, buses bit by
# bit. Scan inputs and outputs alternate, so that both ends of a chain sit
# side by side.
proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name 0]
}

set placed {}
set edges [dict create west $pin_order_west north $pin_order_north east $pin_order_east south $pin_order_south]
set edge_ports {}
dict for {edge prefixes} $edges {
  set ports {}
  foreach prefix $prefixes {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $prefix* $name] && ![dict exists $placed $name]} {
        lassign [port_key $name] base bit
        lappend group [list $base $bit $name]
        dict set placed $name 1
      }
    }
    if {$prefix eq "scan_"} {
      set group [lsort -index 0 [lsort -integer -index 1 $group]]
      set enables [lsearch -all -inline -index 0 $group scan_en]
      set chains [lsort -integer -index 1 [lsearch -all -inline -not -index 0 $group scan_en]]
      set group [concat $enables $chains]
    } else {
      set group [lsort -index 0 [lsort -integer -index 1 $group]]
    }
    foreach entry $group {
      lappend ports [lindex $entry 2]
    }
  }
  dict set edge_ports $edge $ports
}

set missing {}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no edge for [llength $missing] ports: [lrange $missing 0 9]"
}

# PLACES
# Even spacing over each edge less the corners, the layers alternating.
# West and east run from north to south, north and south from west to east.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
dict for {edge ports} $edge_ports {
  set count [llength $ports]
  if {$edge in {west east}} {
    set layers $pin_layers_ew
    set span [expr {$die_height - 2.0 * $pin_corner_keepout}]
  } else {
    set layers $pin_layers_ns
    set span [expr {$die_width - 2.0 * $pin_corner_keepout}]
  }
  set step [expr {$span / $count}]
  set index 0
  foreach port $ports {
    set along [expr {$pin_corner_keepout + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      west  { set location [list 0.0 [expr {$die_height - $along}]] }
      east  { set location [list $die_width [expr {$die_height - $along}]] }
      north { set location [list $along $die_height] }
      south { set location [list $along 0.0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: $edge $count ports, [format %.3f $step] um apart"
}
