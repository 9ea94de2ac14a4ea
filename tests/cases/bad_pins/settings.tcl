set west_pins {ddc_valid ddc_type}
set east_pins {res_valid}
set south_pins {swp_gate}
set north_pins {clk scan_in}
