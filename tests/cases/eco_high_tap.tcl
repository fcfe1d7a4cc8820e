# A patch that moves the training gate's transfer input, whose net has wire
# on M6 and M7 in the base, so the edit must stop before it reroutes it.
source [file join [file dirname [info script]] .. .. eco train_disable.tcl]

lappend patch_moves _081398_ B pending_next_n
