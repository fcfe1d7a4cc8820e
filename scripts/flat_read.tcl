# The hand-off set read flat, one corner a session, as a parent would read it.
source [file join [file dirname [info script]] .. flow settings.tcl]
set handoff $::env(HANDOFF_DIR)
set corner $::env(FLAT_CORNER)
set tag [dict get $timing_corners $corner]

# LIBRARIES
foreach flavour $threshold_flavours {
  dict for {group release} $lib_releases {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release.lib*]
  }
}
foreach memory $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# DESIGN
read_verilog $handoff/ancona_lsq.v
link_design ancona_lsq
read_spef $handoff/ancona_lsq.spef
read_sdc $handoff/ancona_lsq_func.sdc

# The memory outputs that nothing reads (spare bits, pipe copies' byte
# valids) have no wire, and are the only drivers left unannotated.
report_parasitic_annotation

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -digits 1 -format end
report_checks -path_delay min -digits 1 -format end
puts [format "flat read %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
