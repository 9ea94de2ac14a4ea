# FLOORPLAN
# Releases 1.5 and 2.1 drop in for release 1.4, so the die keeps that release's revision A outline, and
# the utilization follows from the cells.
set die_size {2509.920 1254.960}   ;# width and height in um
set utilization_counts_spares 1    ;# the spare groups are placed with the cells and count in the band

# DETAILED PLACEMENT
# The slowest SRAM reads leave about 0.1 ns at 6.25 ns, so no repair may buffer a macro output. Each
# read net is held with its one capture flop, at either speed.
set hold_macro_outputs 1

# SPARE CELLS
set spare_padding 1                ;# free sites on each side of a spare, the router's way to its pins
# A metal-only change leaves Metal5 as it is, so the tie nets that it takes apart stay below it.
set spare_tie_layers Metal1-Metal4

# CLOCK TREE
# With the grade's registers the readout clock gate has registers north of the middle pair in revision
# A too, whose branch came out 0.25 ns after the rest of the tree, so both revisions split that gate as
# release 1.x's revision B does.
set split_gates {u_cg_readout.u_cell}
set split_buffer sg13g2_buf_16
set spare_flops spare_*_flop_*     ;# held once the trees stand, since a held register stops the tree builder
# Each SRAM's clock leads the mean of its capture flops by 0.2 to 0.3 ns. The stage aims inside that
# window, since later branches move the earlier ones by up to 0.02 ns.
set macro_clock_lead {0.22 0.28}   ;# ns
set macro_clock_rounds 10
set macro_clock_buffers {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set macro_clock_inverters {sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_1}
# On the routed tree, branches outside a window inside the plan's are stepped again, leaving room for
# the last stages' small changes.
set macro_clock_routed_window {0.215 0.285} ;# ns
set macro_clock_routed_rounds 6
