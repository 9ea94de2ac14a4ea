source [file join [file dirname [info script]] settings_a.tcl]

# FLOORPLAN
set north_cut 0.07
set utilization_band {54.0 56.5}

# CLOCK TREE
# The readout clock gate's registers sit on both sides of the middle pair, so those north of it get a
# branch of their own.
set split_gates {u_cg_readout.u_cell}
set split_buffer sg13g2_buf_16
