source [file join [file dirname [info script]] setup.tcl]

# AREA WITH SCAN FLOPS
# Plain flops are counted at the area of their scan twin, which they
# become once the floorplan stands.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  if {[regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $name -> plain suffix]} {
    set master [$db findMaster [dict get $scan_flop_twins $plain]$suffix]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# OUTLINE
# The die is die_aspect to one. With a margin m all round, the core width
# is die_aspect times its height plus 2m(die_aspect - 1).
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
if {[llength $frozen_core]} {
  lassign $frozen_core sites rows
} else {
  set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
  set width_excess [expr {2.0 * $core_margin * ($die_aspect - 1.0)}]
  set core_height [expr {(-$width_excess + sqrt($width_excess ** 2 + 4.0 * $die_aspect * $core_target)) / (2.0 * $die_aspect)}]
  set rows [expr {round($core_height / $row_height)}]
  set sites [expr {round(($die_aspect * $core_height + $width_excess) / $site_width)}]
}

set core_right [expr {$core_margin + $sites * $site_width}]
set core_top [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] macros.tcl]
save_stage 1_floorplan
