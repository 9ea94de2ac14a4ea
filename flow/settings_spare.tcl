# GROUP CONTENT
# Type, cell and count. Instances are named spare_G_TYPE_N, G the group and N the index in the group.
set spare_cells {
  nand2 sg13g2_nand2_1   3
  nor2  sg13g2_nor2_1    3
  inv   sg13g2_inv_1     3
  a21oi sg13g2_a21oi_1   1
  o21ai sg13g2_o21ai_1   1
  mux2  sg13g2_mux2_1    1
  xor2  sg13g2_xor2_1    1
  buf4  sg13g2_buf_4     1
  flop  sg13g2_sdfrbpq_1 2
}
set spare_low_tie  {tielo sg13g2_tielo 5}
set spare_high_tie {tiehi sg13g2_tiehi 1}
set spare_high_pins {RESET_B}      ;# every other input is tied low, clock pins too
set spare_fanout_limit 8
set spare_prefix spare

# GROUP PLACES
set spare_radius 200.0             ;# um, Manhattan, from every standard cell to the centre of a whole group
set spare_cover_margin 4.0         ;# um kept below the radius when the places are chosen
set spare_east_groups 20
set spare_east_units {u_readout u_stitch u_config u_result_mux}
set spare_east_excluded {u_stitch.u_bank}   ;# bank update units sit at their banks
set spare_east_share 0.5           ;# of those units' cells, which lie east of where the east end starts
set spare_east_reach 100.0         ;# um that an east group may lie from its cluster to keep clear of wires
set spare_window {60.48 30.24}     ;# um, eight rows, where the fill makes way for one group
set spare_step 4.8                 ;# um between the window places tried along a row
set spare_channel 100.0            ;# um, a gap between two macros narrower than this is a channel
set spare_wire_layer Metal1        ;# the cells' pin layer, whose wires the groups keep clear of
set spare_wire_clearance 0.3       ;# um

# CLOCK AND RESET LEAVES
set spare_clock_gates u_cg_*.u_cell
set spare_clock_pin CLK
set spare_reset_pin RESET_B
