source [file join [file dirname [info script]] setup.tcl]

foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
reread_constraints

# TIMING VIEW
# One corner a session, so that the view takes that corner's delays alone.
if {[info exists ::env(VIEW_LIBERTY)]} {
  set corner [lindex [dict keys $timing_corners] 0]
  write_timing_model -corner $corner -library_name ${design}_$corner $::env(VIEW_LIBERTY)
}

# CONSTRAINTS
# As read behind the tree, with each port budget tied to its reference
# register.
if {[info exists ::env(VIEW_SDC)]} {
  write_sdc $::env(VIEW_SDC)
}
