source [file join [file dirname [info script]] settings.tcl]

set report $build_dir/reports/2_route
file mkdir $report

# LIBRARIES AND LAYOUT
# The edited layout is read from its DEF, because nets made special in a
# session read from the database are known to crash the router.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/1_edit.def
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

set in [open $build_dir/1_edit.nets]
set routed {}
foreach name [split [string trim [read $in]] \n] {
  dict set routed $name 1
}
close $in

# HELD NETS
# The router moves the wires of nets that it was not asked to route, clock
# trunks among them, and neither fixed wires nor dont_touch stop it. Every
# other net is therefore made special here, its wires and vias copied as
# special shapes, which the router only routes around. This session writes
# the routes of the touched nets alone.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "2_route: [dict size $routed] nets to route, $held held"

# GLOBAL AND DETAILED ROUTE
# M5 is the top of the patch, so the vias stop at V4.
set eco_layers M2-M5
set_routing_layers -signal $eco_layers
utl::teeFileBegin $report/global_route.rpt
global_route -congestion_report_file $report/congestion.rpt -verbose
utl::teeFileEnd
detailed_route -bottom_routing_layer [lindex [split $eco_layers -] 0] \
  -top_routing_layer [lindex [split $eco_layers -] 1] \
  -output_drc $report/drc.rpt
puts "2_route: antenna violations [check_antennas -report_file $report/antennas.rpt]"

# ROUTED NETS
set out [open $report/nets.rpt w]
puts $out [format "%-40s %-9s %s" net um "wire by layer (shapes)"]
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  set layers {}
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [[$net getWire] getLength]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
  puts $out [format "%-40s %-9.1f %s" $name [expr {double($length) / [$block getDbUnitsPerMicron]}] \
    [lsort -stride 2 $layers]]
}
close $out

# The routes are spliced into the edited DEF, so this step must not add a
# cell (a repeater or diode for an antenna).
if {[llength [$block getInsts]] != $cells} {
  error "2_route: the router changed the cell count from $cells to [llength [$block getInsts]]"
}
write_def $build_dir/2_route.def
