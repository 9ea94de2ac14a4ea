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
# Every gate and the root mux have registers on both sides of the middle pair, and a branch of the root
# mux's tree that crossed the pair twice came out 0.3 ns late in revision A, so each of them is split.
set split_gates {u_clock_mux.u_cell u_cg_readout.u_cell u_cg_fft.u_cell u_cg_pfb.u_cell}
set split_buffer sg13g2_buf_16
set spare_flops spare_*_flop_*     ;# held once the trees stand, since a held register stops the tree builder
