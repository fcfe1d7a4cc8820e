source [file join [file dirname [info script]] .. flow setup.tcl]

# A stage's global route, run again on its database for its gcell grid and guides
estimate_parasitics -placement
global_route -allow_congestion -verbose -guide_file $::env(CONGESTION_GUIDES)

set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] low high
set layers {}
for {set number [string range $low 1 end]} {$number <= [string range $high 1 end]} {incr number} {
  lappend layers [$tech findLayer M$number]
}
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CONGESTION_GRID) w]
set columns {x0 y0 x1 y1}
foreach layer $layers {
  lappend columns capacity_[$layer getName] usage_[$layer getName]
}
puts $out [join $columns ,]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set row [list [format %.3f [expr {double([lindex $xs $i]) / $dbu}]] \
      [format %.3f [expr {double([lindex $ys $j]) / $dbu}]] \
      [format %.3f [expr {double([lindex $xs [expr {$i + 1}]]) / $dbu}]] \
      [format %.3f [expr {double([lindex $ys [expr {$j + 1}]]) / $dbu}]]]
    foreach layer $layers {
      lappend row [format %g [$grid getCapacity $layer $i $j]] [format %g [$grid getUsage $layer $i $j]]
    }
    puts $out [join $row ,]
  }
}
close $out
puts "congestion grid: [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells over [llength $layers] layers"
