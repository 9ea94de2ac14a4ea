source [file join [file dirname [info script]] settings_a.tcl]

# FLOORPLAN
set north_cut 0.07
set utilization_band {54.0 56.5}

# CLOCK TREE
set clock_max_skew 0.10        ;# B's tree took all of 0.15 where A's took 0.11
