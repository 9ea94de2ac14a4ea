# SPEED GRADE
# SPEED_GRADE=160 is the 160 MHz grade (releases 2.0 and 2.1), with clk at 6.25 ns, the reset's bound
# within it and the bank loop's two-cycle paths.
set grade_160 [expr {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) eq "160"}]
set clk_period [expr {$grade_160 ? 6.25 : 7.142}]
set reset_bound [expr {$grade_160 ? 6.0 : 7.0}]
set north_budget [expr {$grade_160 ? 3.125 : 3.6}]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
# scan_clk is declared so that its pin counts as a clock. The root mux blocks it in this mode, so it times nothing.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# scan_mode is low in functional use, so the root mux passes clk and the reset synchronizer stays in the path.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional use, so every scan flop captures its functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival clk]

# WEST INTERFACE
set west [get_ports {ddc_valid ddc_type* ddc_data*}]
set_input_delay {*}$core -max 2.9 $west
set_input_delay {*}$core -min 0.1 $west

# EAST INTERFACE
set east [get_ports {res_valid res_type* res_data*}]
set_output_delay {*}$core -max 3.2 $east
set_output_delay {*}$core -min 0.0 $east

# SOUTH INTERFACE
set south_in [get_ports {swp_trigger swp_gate}]
set_input_delay {*}$core -max 3.6 $south_in
set_input_delay {*}$core -min 0.1 $south_in
set_output_delay {*}$core -max 3.6 [get_ports swp_overrun]
set_output_delay {*}$core -min 0.0 [get_ports swp_overrun]

# NORTH INTERFACE
# The scan pins carry no traffic in this mode. They get half the clk period so that the scan flops' shift inputs stay constrained.
set north_in [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$core -max $north_budget $north_in
set_input_delay {*}$core -min 0.1 $north_in
set_output_delay {*}$core -max $north_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# RESET
# rst_n is asynchronous. Its launch is counted from clk so that every input has a delay, and the maximum delay below binds it.
set_input_delay {*}$core 0.0 [get_ports rst_n]
# Only the release of rst_n matters to the synchronizer, so a maximum delay bounds it in place of a budget.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# The bound on rst_n carries no hold check, since its assertion is asynchronous and its release is synchronized.
set_false_path -hold -from [get_ports rst_n]

# BANK LOOP
if {$grade_160} {
  source sdc/bank_loop.sdc
}
