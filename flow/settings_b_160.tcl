source [file join [file dirname [info script]] settings_b.tcl]
source [file join [file dirname [info script]] settings_release.tcl]
source [file join [file dirname [info script]] settings_160.tcl]

# FLOORPLAN
# The 160 MHz grade keeps release 1.4's outline for the chip, so the utilization follows from the cells
# and takes a band of its own, spare cells counted. It reaches from release 1.4's cells (55.3 %) to about
# a point over the 57.5 % expected with the speed grade's registers.
set utilization_band {54.5 58.5}   ;# percent, spare cells counted
