# SPEED GRADE
# SPEED_GRADE=160 is the 160 MHz grade (releases 2.0 and 2.1), with clk at 6.25 ns, the reset's bound
# within it and the bank loop's two-cycle paths.
set grade_160 [expr {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) eq "160"}]
set clk_period [expr {$grade_160 ? 6.25 : 7.142}]
set reset_bound [expr {$grade_160 ? 6.0 : 7.0}]

# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
# clk is declared so that its pin counts as a clock. The root mux blocks it in this mode, so it times nothing.
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# scan_mode is high for the whole test, so the root mux passes scan_clk and rst_n reaches the flops without the synchronizer.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {res_* swp_overrun scan_out*}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# NORTH INTERFACE
set north_in [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$shift -max 10.0 $north_in
set_input_delay {*}$shift -min 0.1 $north_in
set_output_delay {*}$shift -max 10.0 [get_ports scan_out*]
set_output_delay {*}$shift -min 0.0 [get_ports scan_out*]

# FUNCTIONAL INTERFACES
set functional_in [get_ports {ddc_valid ddc_type* ddc_data* swp_trigger swp_gate}]
set_input_delay {*}$shift -max 10.0 $functional_in
set_input_delay {*}$shift -min 0.1 $functional_in
set functional_out [get_ports {res_valid res_type* res_data* swp_overrun}]
set_output_delay {*}$shift -max 10.0 $functional_out
set_output_delay {*}$shift -min 0.0 $functional_out

# RESET
# rst_n is asynchronous. Its launch is counted from scan_clk so that every input has a delay, and the maximum delay below binds it.
set_input_delay {*}$shift 0.0 [get_ports rst_n]
# rst_n is held inactive while shifting, so a maximum delay bounds it in place of a budget.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# The bound on rst_n carries no hold check, since the tester changes it only with scan_clk stopped.
set_false_path -hold -from [get_ports rst_n]
