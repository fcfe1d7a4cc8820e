read_db $::env(SPARE_ODB)

# Each spare on one line (name, master, placement status, dont_touch, origin
# in database units, orientation), then one indented line a pin with its
# direction and net, or "-" for none. An output also lists the other pins
# of its net (instance/pin, or PIN/port), so that an added load shows.
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_} [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}

set out [open $::env(SPARE_STATUS) w]
foreach entry [lsort -index 0 $spares] {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x y
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
    [$inst isDoNotTouch] $x $y [$inst getOrient]]]

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set line [list [[$iterm getMTerm] getName] [$iterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set others {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend others [[$other getInst] getName]/[[$other getMTerm] getName]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend others PIN/[$bterm getName]
      }
      lappend line {*}[lsort $others]
    }
    lappend pins "  [join $line]"
  }
  puts $out [join [lsort $pins] \n]
}
close $out
