source [file join [file dirname [info script]] settings_a.tcl]
source [file join [file dirname [info script]] settings_160.tcl]

# FLOORPLAN
set utilization_band {50.5 52.5}   ;# percent, on the fixed outline
