# SPARE ISLANDS
# Each island is centred on a point of the grid, or where that point falls
# on a macro or its halo, on the nearest point of the rows. Its cells are
# packed on the rows nearest that centre and fixed there, so that the
# incremental placement, the legalizer and the tree builder leave them.

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $spare_grid columns rows
set island_width [expr {round($spare_island_width * $dbu)}]

# Row pieces and the fixed cells on them (taps)
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc occupy {y x0 x1} {
  global occupied
  dict lappend occupied $y [list $x0 $x1]
}

set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    occupy $y [$box xMin] [$box xMax]
  }
}

# Island centres
proc nearest_row_point {x y} {
  global pieces island_width row_height
  set best {}
  foreach piece $pieces {
    lassign $piece row_y x0 x1
    set half [expr {min($island_width, $x1 - $x0) / 2}]
    set px [expr {round(min(max($x, $x0 + $half), $x1 - $half))}]
    set py [expr {$row_y + $row_height / 2}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
    dict set centres spare_${row}_${column} [nearest_row_point $x $y]
  }
}

# Islands next to the configuration unit
# Every cfg_clk register is assigned to its nearest island, and each
# island that receives one also carries the cfg_clk spare flops.
set config_islands {}
foreach register [all_registers -clock cfg_clk -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest {}
  dict for {island centre} $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $island
      set nearest_distance $distance
    }
  }
  if {$nearest ni $config_islands} {
    lappend config_islands $nearest
  }
}

# PACKING
# Cells go on the rows nearest the centre, each in the free slot nearest
# the centre within half an island width, with two sites between cells
# for pin access.
proc free_slot {piece y x width} {
  global occupied island_width
  lassign $piece row_y x0 x1 orient site
  set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  set start [expr {$x0 + (($x - $width / 2 - $x0) / $site) * $site}]
  set reach [expr {$island_width / 2 / $site}]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach side {1 -1} {
      set left [expr {$start + $side * $step * $site}]
      set right [expr {$left + $width}]
      if {$left < $x0 || $right > $x1} {
        continue
      }
      set free 1
      foreach interval $taken {
        lassign $interval a b
        if {$left < $b + 2 * $site && $a < $right + 2 * $site} {
          set free 0
          break
        }
      }
      if {$free} {
        return $left
      }
    }
  }
  return {}
}

proc place_spare {inst x y} {
  global pieces row_height dbu
  set width [[$inst getMaster] getWidth]
  set candidates [lsort -integer -index 0 [lmap piece $pieces {
    list [expr {abs([lindex $piece 0] + $row_height / 2 - $y)}] $piece
  }]]
  foreach candidate $candidates {
    set piece [lindex $candidate 1]
    set row_y [lindex $piece 0]
    if {[lindex $piece 1] > $x || [lindex $piece 2] < $x} {
      continue
    }
    set left [free_slot $piece $row_y $x $width]
    if {$left eq {}} {
      continue
    }
    $inst setOrient [lindex $piece 3]
    $inst setLocation $left $row_y
    $inst setPlacementStatus LOCKED
    occupy $row_y $left [expr {$left + $width}]
    return
  }
  error "spares: no room for [$inst getName] near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
}

# CELLS AND CONNECTIONS
# Every input of a gate is tied low and every output is left open. The
# flops take the tie on D, scan_en on SE and their clock's root net on CLK;
# SI and QN are joined by the stitching that follows. Gates and ties are
# dont_touch from here on, so that repair leaves them. The flops are marked
# only in the final stage, because the stitching, the tree builder and
# repair connect their pins until then.
set scan_enable [$block findNet scan_en]
set spare_count 0
dict for {island centre} $centres {
  lassign $centre x y
  set contents $spare_cells
  if {$island in $config_islands} {
    set contents [concat $spare_config_cells $contents]
  }
  set tie_net [odb::dbNet_create $block ${island}_tie]
  set made {}
  foreach {kind master_name count} $contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${island}_$kind$index]
      place_spare $inst $x $y
      lappend made $inst
      if {$kind eq "tie"} {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      } elseif {[dict exists $spare_flop_clocks $kind]} {
        set clock [[$block findBTerm [dict get $spare_flop_clocks $kind]] getNet]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_enable
      } else {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  incr spare_count [llength $made]
  puts [format "spares: %s at (%.2f, %.2f), %d cells%s" $island [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [llength $made] [expr {$island in $config_islands ? ", cfg_clk flops" : ""}]]
}
global_connect
puts "spares: [dict size $centres] islands, $spare_count cells, cfg_clk flops in [join $config_islands {, }]"
