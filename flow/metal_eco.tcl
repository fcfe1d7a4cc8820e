source [file join [file dirname [info script]] setup.tcl]

set report $build_dir/reports/1_edit
file mkdir $report

# PATCH
source $::env(ECO_SCRIPT)
apply_patch $report

# NETS TO ROUTE
# Every net whose pins changed loses its wires and is routed again on M5
# and below. The masks above M5 stay as the base has them, so a touched net
# must not have had wire or via there.
set top_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set high {}
set out [open $report/nets.rpt w]
puts $out [format "%-40s %-6s %-9s %s" net pins "base um" "base wire by layer (shapes)"]
foreach name $patch_touched {
  set net [$block findNet $name]
  set layers {}
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [[$net getWire] getLength]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
        dict incr layers [$layer getName]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high $name
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts $out [format "%-40s %-6d %-9.1f %s" $name [$net getITermCount] \
    [expr {double($length) / [$block getDbUnitsPerMicron]}] [lsort -stride 2 $layers]]
}
close $out
if {$high ne {}} {
  error "metal_eco: wire above M5 on [lsort -unique $high]; choose other taps"
}

save_stage 1_edit

set out [open $build_dir/1_edit.nets w]
puts $out [join $patch_touched \n]
close $out

# The DEF that the routing step reads carries no dont_touch marks, so they
# are listed here and set again on the routed layout.
set out [open $build_dir/1_edit.dont_touch w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $out "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out "net [$net getName]"
  }
}
close $out
