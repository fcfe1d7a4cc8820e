source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/3_merge.def
set block [ord::get_db_block]

# DONT TOUCH
# As the base had them, since the DEF carries none.
set in [open $build_dir/1_edit.dont_touch]
foreach line [split [string trim [read $in]] \n] {
  lassign $line kind name
  if {$kind eq "inst"} {
    [$block findInst $name] setDoNotTouch 1
  } elseif {$kind eq "net"} {
    [$block findNet $name] setDoNotTouch 1
  }
}
close $in

write_db $build_dir/3_merge.odb
