source [file join [file dirname [info script]] settings_b.tcl]
source [file join [file dirname [info script]] settings_160.tcl]

# FLOORPLAN
set utilization_band {56.5 58.5}   ;# percent, on the fixed outline
