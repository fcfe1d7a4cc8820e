read_db $::env(SPARE_ODB)

set out [open $::env(SPARE_STATUS) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_} [$inst getName]]} {
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
      [$inst isDoNotTouch]]]
  }
}
close $out
