source $::env(ECO_SCRIPT)

# The net that the edit gives each signal of the patch. A tap keeps its
# base net and a gate's output gets a new net named eco_SIGNAL. A
# register's output stays on its scan net, which the spare taken for it
# carries in the base, so it is written as LABEL/QN.
set nets {}
foreach {signal spec} $patch_taps {
  dict set nets $signal [lindex $spec 0]
}
foreach {label kind clock pins output near} $patch_gates {
  dict set nets $output [expr {$kind eq "SDFH" ? "$label/QN" : "eco_$output"}]
}

# PINS
# label, kind, pin, signal and net, one line a pin of every spare taken
set out [open $::env(PATCH_PINS) w]
foreach {label kind clock pins output near} $patch_gates {
  foreach {pin signal} $pins {
    if {![dict exists $nets $signal]} {
      error "patch_pins: $label reads $signal, which nothing drives"
    }
    puts $out [join [list $label $kind $pin $signal [dict get $nets $signal]]]
  }
  puts $out [join [list $label $kind [expr {$kind eq "SDFH" ? "QN" : "Y"}] $output [dict get $nets $output]]]
}
close $out
