source [file join [file dirname [info script]] setup.tcl]

# FIRST PLACEMENT
# Only to give the scan flops places for stitching, and the configuration
# unit a place that the spare islands can follow.
global_placement -density $place_density -skip_routability

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# TIMING-DRIVEN PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -incremental
save_stage 3_gplace
