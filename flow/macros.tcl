# READ DATA DESTINATIONS
# Each store-data copy is known by where its read data leaves the block:
# the ports that the macro's outputs reach within a few stages of logic.
proc reached_ports {macro depth} {
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen_nets {}
  set seen_insts {}
  set ports {}
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen_nets $net] || [llength [$net getITerms]] > 64} {
        continue
      }
      dict set seen_nets $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen_insts $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen_insts $inst 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $ports
}

# Copy and lane group of each register-file macro: the port prefix reached
# most often, and whether its data bits land in the low or the high word.
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set counts {}
  set bit_sum 0
  set bit_count 0
  foreach port [reached_ports $inst 24] {
    if {![regexp {^([a-z]+[0-9]?)_} $port -> prefix]} {
      continue
    }
    dict incr counts $prefix
    if {[regexp {_data\[(\d+)\]$} $port -> bit]} {
      incr bit_sum $bit
      incr bit_count
    }
  }
  set copy {}
  set best 0
  dict for {prefix count} $counts {
    if {$count > $best} {
      set copy $prefix
      set best $count
    }
  }
  if {$bit_count == 0} {
    error "macros: no data port reached from [$inst getName]"
  }
  set lane [expr {$bit_sum / $bit_count >= 32 ? "high" : "low"}]
  dict lappend copies $copy [list $lane [$inst getName] $inst]
}

foreach copy {fwd0 fwd1 drain} {
  if {![dict exists $copies $copy] || [llength [dict get $copies $copy]] != 4} {
    error "macros: the store-data copy behind ${copy}_ has not four macros ($copies)"
  }
  set lanes [lsort -index 0 [dict get $copies $copy]]
  if {[lindex $lanes 1 0] ne "high" || [lindex $lanes 2 0] ne "low"} {
    error "macros: the copy behind ${copy}_ has not two macros for each lane group"
  }
}

# CLUSTER PLACES
# Left column mirrored, right column not, so that every pin faces the
# channel between them. Low lanes go left, and the lower bank at the bottom.
# Work is in database units. Columns stand on the site grid, so that each
# row piece beside them keeps its full width once the halo is cut, and on
# the M4 pitch in y, so that the macro pins lie on tracks.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set track_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set halo [expr {round([lindex $macro_halo 0] * $dbu)}]
set row_min [expr {round($min_row_width * $dbu)}]
set column_gap [expr {round($copy_column_gap * $dbu)}]

proc site_floor {x} {
  global core_left site_width
  return [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]
}

proc site_ceil {x} {
  global core_left site_width
  return [expr {$core_left + (($x - $core_left + $site_width - 1) / $site_width) * $site_width}]
}

proc to_microns {x y} {
  global dbu
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set regfile [[ord::get_db] findMaster fakeregfile_32x46]
set width [$regfile getWidth]
set height [$regfile getHeight]
set cluster_height [expr {2 * $height + $column_gap}]

set west_left [site_ceil [expr {$core_left + $row_min + $halo}]]
set west_right [site_ceil [expr {[site_ceil [expr {$west_left + $width + $halo}]] + $row_min + $halo}]]
set east_right [site_floor [expr {$core_right - $row_min - $halo - $width}]]
set east_left [site_floor [expr {[site_floor [expr {$east_right - $halo - $row_min}]] - $halo - $width}]]
set north_bottom [expr {(($core_top - $cluster_height) / $track_pitch) * $track_pitch}]
set south_bottom [expr {(($core_bottom + $track_pitch - 1) / $track_pitch) * $track_pitch}]

set cluster_places [dict create \
  fwd0  [list $west_left $west_right $north_bottom] \
  fwd1  [list $west_left $west_right $south_bottom] \
  drain [list $east_left $east_right $south_bottom]]

foreach copy {fwd0 fwd1 drain} {
  lassign [dict get $cluster_places $copy] left right bottom
  set members [lsort -index 1 [dict get $copies $copy]]
  foreach lane {low high} column_x [list $left $right] orient {MY R0} {
    set bank 0
    foreach member $members {
      lassign $member member_lane name inst
      if {$member_lane ne $lane} {
        continue
      }
      set bank_y [expr {$bottom + $bank * ($height + $column_gap)}]
      place_macro -macro_name $name -location [to_microns $column_x $bank_y] -orientation $orient
      incr bank
    }
  }
}

# PREDICTOR
# At the north edge under the dispatch pins, its pins facing the store-set
# logic to the west. Pushed flush to the east edge where it would leave too
# short a row there.
set predictor {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend predictor $inst
  }
}
if {[llength $predictor] != 1} {
  error "macros: expected one fakeram_256x64, found [llength $predictor]"
}
set predictor [lindex $predictor 0]

set pin_sum 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[string match disp* [$bterm getName]]} {
    set box [$bterm getBBox]
    incr pin_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_count
  }
}
set table [$predictor getMaster]
set table_x [site_floor [expr {$pin_sum / $pin_count - [$table getWidth] / 2}]]
if {$table_x + [$table getWidth] + $halo + $row_min > $core_right} {
  set table_x [expr {$core_right - [$table getWidth]}]
}
set table_y [expr {(($core_top - [$table getHeight]) / $track_pitch) * $track_pitch}]
place_macro -macro_name [$predictor getName] -location [to_microns $table_x $table_y] \
  -orientation $predictor_orient

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
