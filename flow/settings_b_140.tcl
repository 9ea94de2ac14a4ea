source [file join [file dirname [info script]] settings_b.tcl]
source [file join [file dirname [info script]] settings_release.tcl]

# FLOORPLAN
# Release 1.5 keeps release 1.4's outline, so the utilization follows from release 1.4's cells with the
# spare groups and the parameter-set hold, about 55.3 % in the outline with the strip of 24 rows.
set utilization_band {54.5 56.5}   ;# percent, spare cells counted
