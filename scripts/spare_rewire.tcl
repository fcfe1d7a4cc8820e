read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

# Each instance, pin and net of SPARE_REWIRE. The database refuses to
# change the pins of a dont_touch cell or net, so the marks are lifted for
# the change and set again, and the copy differs in its connections only.
foreach {name pin net_name} $::env(SPARE_REWIRE) {
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || $net eq "NULL"} {
    error "spare_rewire: no $name/$pin or no net $net_name"
  }
  set iterm [$inst findITerm $pin]
  set nets [list $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  set marked [lmap object [concat $inst $nets] {$object isDoNotTouch}]
  foreach object [concat $inst $nets] {
    $object setDoNotTouch 0
  }

  $iterm disconnect
  $iterm connect $net

  foreach object [concat $inst $nets] mark $marked {
    $object setDoNotTouch $mark
  }
  puts "spare_rewire: $name/$pin on $net_name"
}

write_db $::env(SPARE_BAD_ODB)
