source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}

# A session can be held to one corner (FLOW_CORNER), as the timing views
# must be: with both loaded, a view takes the slow clock-to-output.
if {[info exists ::env(FLOW_CORNER)]} {
  set timing_corners [dict filter $timing_corners key $::env(FLOW_CORNER)]
}
define_corners {*}[dict keys $timing_corners]
dict for {corner tag} $timing_corners {
  foreach flavour $threshold_flavours {
    dict for {group release} $lib_releases {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release.lib*]
    }
  }

  # The memories have one typical view, which serves every corner.
  foreach master $sram_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

# DESIGN
if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

# CONSTRAINTS
# Behind the clock tree the port budgets count from the registers' mean
# clock arrival, which the constraints look up only with the tree flagged.
if {[info exists ::env(FLOW_CLOCKED)]} {
  set ::clock_tree_built 1
}

# An object that the constraints name but that does not exist only warns,
# so the messages are kept for the CI check.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Behind the tree, each port budget counts from a reference register at the
# mean clock arrival, which the constraints pick when they are read, on the
# parasitics that the session holds then. Read at the start of a session,
# before any wire is estimated or extracted, they pick another register
# than the sign-off, which reads them on its extraction: on the grade's
# first layout the flow read +10.0 ps of hold at FF on an sta_addr input
# where the sign-off read -3.9. Where the level asks for it, the constraints
# are read again once the parasitics are in place.
proc reread_constraints {} {
  if {$::constraints_on_parasitics && [info exists ::clock_tree_built]} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
  }
}
source $platform_dir/setRC.tcl

# Clock wires are priced as M5, where the trunks run, and not at the
# platform's average, which is 2.7 times its resistance.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops drop analysis.
# These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells

# Options that only the installed layout tool knows come from a hook file
# (FLOW_HOOKS), so that these scripts keep to OpenROAD's commands.
set hold_repair_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

set block [ord::get_db_block]

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
}

# REPAIR
# The functional constraints hold scan_en at 0, which keeps its net out of
# the limits repair. It is freed for that step alone, so that the enable
# gets a buffer tree like every other wide net.
proc repair_limits {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# Hold is padded with delay cells, which every other step leaves alone.
# The weakest of them can break a slew limit, and mending that once undid
# the padding of the memory write data, so hold is repaired on both sides
# of a second limits repair. Shift mode times scan_en from the same edge
# as func times it once free, so it is freed here too: held at 0, its tree
# left one scan flop 27 ps short of hold in shift. With the setup margin a
# buffer that would take the worst setup below it is not placed, and the
# repair tries the next pin along the path, which puts the delay on the
# short branch's own pins.
proc repair_hold {} {
  unset_dont_use $::hold_cells
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::hold_repair_setup_margin \
    {*}$::hold_repair_options
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $::hold_cells
}

proc repair_all {} {
  repair_limits
  repair_timing -setup -setup_margin $::setup_margin
  repair_hold
  repair_limits
  repair_hold
}
