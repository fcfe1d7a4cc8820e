source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}

foreach flavour $threshold_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${lib_corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach master $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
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
# An object that the constraints name but that does not exist only warns,
# so the messages are kept for the CI check.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops drop analysis.
# These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
}
