source [file join [file dirname [info script]] settings_a.tcl]

# FLOORPLAN
set north_cut 0.07
set utilization_band {54.0 56.5}
