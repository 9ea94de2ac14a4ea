current_design bulldog_acp
create_clock -name clk -period 7.1420 [get_ports {clk}]
set_clock_uncertainty -setup 0.2100 clk
set_propagated_clock [get_clocks {clk}]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2.9 [get_ports {ddc_valid ddc_data[0] ddc_data[1]}]
set_input_delay 0.1000 -clock [get_clocks {clk}] -min [get_ports {ddc_valid ddc_data[0] ddc_data[1]}]
set_input_delay 3.6000 -clock [get_clocks {clk}] -max [get_ports {swp_trigger}]
set_input_delay 0.1000 -clock [get_clocks {clk}] -min [get_ports {swp_trigger}]
set_output_delay 3.2000 -clock [get_clocks {clk}] -max [get_ports {res_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {res_valid}]
set_output_delay [expr 3.6] -clock [get_clocks {clk}] -max [get_ports {swp_overrun}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {swp_overrun}]
set_load -pin_load 0.0200 [get_ports {res_valid}]
set_load -pin_load 0.0200 [get_ports {swp_overrun}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
