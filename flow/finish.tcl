source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set final $build_dir/final
file mkdir $final $build_dir/reports/final

# SPARE FLOPS
# The spare flops are marked dont_touch only here. The database refuses any
# change to the pins of a dont_touch cell, and until this stage the
# stitching, the tree builder, the scan order and repair (the scan_en tree,
# port and hold buffers) connect them. Marked with the islands, they
# stopped the stitching.
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# LAYOUT AND NETLIST
# The netlist leaves out the fill and tap cells, which have no signal pins.
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final/$design.v
# A layout read back from DEF gains its supply pins in the abstract, so the
# metal-only ECO writes its abstract from the edited database instead.
if {![info exists ::env(FLOW_NO_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $final/$design.lef
}

# ROUTER CHECK
drt::check_drc -output_file $build_dir/reports/final/drc.rpt

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/$design.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $final/$design.spef
}
reread_constraints
report_stage final $build_dir/reports/final/drc.rpt
