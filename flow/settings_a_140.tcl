source [file join [file dirname [info script]] settings_a.tcl]
source [file join [file dirname [info script]] settings_release.tcl]

# FLOORPLAN
# Release 1.5 keeps release 1.4's outline, so the utilization follows from release 1.4's cells with the
# spare groups (49.9 %) and the parameter-set hold.
set utilization_band {49.0 51.0}   ;# percent, spare cells counted
