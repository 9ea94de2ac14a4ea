source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
time_clock_tree

# GLOBAL ROUTING
# An overflow stops the flow here, since detailed routing never clears it.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt
estimate_parasitics -global_routing
report_slack "global route"

# REPAIR
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# TIMING
estimate_parasitics -global_routing
report_checks -path_delay max -scene slow -group_path_count 5 -format end
report_checks -path_delay min -scene fast -group_path_count 5 -format end
report_slack "global route repair"

save_stage
