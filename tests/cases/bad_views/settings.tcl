set top bulldog_acp
set side_layer Metal3
set edge_layer Metal2
set west_pins {ddc_valid ddc_data}
set east_pins {res_valid}
set south_pins {swp_trigger swp_overrun}
set north_pins {clk scan_in}
set top_strap_layer TopMetal1
