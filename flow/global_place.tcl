source [file join [file dirname [info script]] setup.tcl]

# DENSITY
# A level without a fixed density takes the fill of its rows by the
# movable cells, plus its headroom, rounded up to the hundredth: the rows
# less the fixed cells on them (taps), against the cells that placement
# moves.
if {$place_density eq {}} {
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set fixed_area 0.0
  set movable_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$inst isFixed]} {
      set fixed_area [expr {$fixed_area + $area}]
    } else {
      set movable_area [expr {$movable_area + $area}]
    }
  }
  set fill [expr {$movable_area / ($row_area - $fixed_area)}]
  set place_density [expr {ceil(100.0 * ($fill + $place_density_headroom) - 1e-6) / 100.0}]
  puts [format "density: rows %.1f um2, fixed cells %.1f um2, movable cells %.1f um2, fill %.3f, density %.2f" \
    [expr {$row_area / $dbu / $dbu}] [expr {$fixed_area / $dbu / $dbu}] [expr {$movable_area / $dbu / $dbu}] \
    $fill $place_density]
}

# FIRST PLACEMENT
# Only to give the scan flops places for stitching, and the configuration
# unit a place that the spare islands can follow.
global_placement -density $place_density -skip_routability

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# TIMING-DRIVEN PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -incremental
save_stage 3_gplace
