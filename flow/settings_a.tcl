# FLOORPLAN
set top bulldog_acp
set site CoreSite
set utilization 0.49
set utilization_band {48.5 49.5}   ;# percent, as the floorplan check holds it
set aspect 2.0                 ;# die width over die height
set core_margin {10.08 11.34}   ;# x and y, on the site and row grid
set north_cut 0.0              ;# share of the revision A height given to the north neighbour
set scan_flop sg13g2_sdfrbpq_1
set plain_flops {sg13g2_dfrbpq_1}

set macro_halo 20.0
set macro_spacing 20.0         ;# between macros of one row
set edge_channel 20.0          ;# between an edge row and the core edge, for the north and south pins
set pair_gap 10.0              ;# between the backs of the middle pair
set pair_east_gap 200.0        ;# from the middle pair to the east core edge
set south_row {
  u_pfb.u_hist_i.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist
  u_pfb.u_hist_q.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist
  u_pfb.u_coef.u_macro   RM_IHPSG13_1P_256x64_c2_bm_bist
}
set north_row {
  u_fft.u_delay0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist
  u_fft.u_delay1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist
  u_reorder.u_mem.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist
}
set pair_upper {
  u_stitch.u_bank0.u_mem.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist
  u_stitch.u_bank1.u_mem.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist
}
set pair_lower {
  u_stitch.u_bank2.u_mem.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist
  u_stitch.u_bank3.u_mem.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist
}

# PINS
set side_layer Metal3          ;# west and east pins
set edge_layer Metal2          ;# north and south pins
set pin_depth 1.0
set side_band {0.3333 0.6667}  ;# share of the revision A height for west and east pins
set north_pitch 4.8
set south_pitch 9.6
set south_east_offset 40.0     ;# from the east die edge to the easternmost south pin
set west_pins {ddc_valid ddc_type ddc_data}
set east_pins {res_valid res_type res_data}
set south_pins {swp_trigger swp_gate swp_overrun}
set north_pins {clk scan_clk rst_n scan_mode scan_en scan_in scan_out}
set pin_ceiling 0.9            ;# share of the revision A height that west, east and south pins stay below

# ROUTING LAYERS
set signal_layers Metal1-Metal5
set track_pitch {0.48 0.42}    ;# x and y pitch on Metal1 to Metal5

# POWER GRID
set rail_width 0.44
set top_strap_layer TopMetal1
set top_strap_width 10.0
set top_strap_pitch 150.0
set top_strap_spacing 10.0     ;# over the 5 um that wide TopMetal lines need
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_spacing 4.0

# SCAN
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_gates u_scan_out_gate.g_chain
set synchronizer u_reset_sync.stage

# GLOBAL PLACEMENT
set place_density 0.62
set place_seed 1

# DETAILED PLACEMENT
set max_displacement {500 100}

# PICTURE
set picture_width 640

# CLOCK TREE
set clock_cluster_size 8       ;# the cells' fanout limit holds on clock nets too
set clock_cluster_diameter 60.0
set clock_max_skew 0.15
set clock_max_slew 0.15        ;# at the slow corner, for 150 ps at typical
set tree_pins {RESET_B SCE}    ;# register pins whose nets get trees of their own
set tree_buffers sg13g2_buf_*
set tree_inverters sg13g2_inv_*

# TIMING REPAIR
# Sign-off extracts with maximum RC, and it read up to 0.35 ns less setup slack and 12 % more slew and load than the flow.
set setup_margin 0.4
set slew_margin 20             ;# percent of each slew limit
set cap_margin 20              ;# percent of each capacitance limit
set hold_margin 0.03
set sram_hold_margin 0.1       ;# extra hold uncertainty at the SRAM clock pins

# PARASITICS
set rc_spread {slow 1.12 fast 0.88}   ;# capacitance scale of each scene's extraction

# GLOBAL ROUTING
# Capacity held back by layer, most on the lower layers where the pins crowd. Metal1 carries the rails.
set route_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10          ;# percent below the antenna ratio
set antenna_diode sg13g2_antennanp

# DETAILED ROUTING
set route_iterations 64

# ECO
set eco_setup_margin 0.1       ;# setup slack that the last repair on extracted wires aims for
set tree_rounds 6              ;# rounds of evening out the routed clock tree

# FILL
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
