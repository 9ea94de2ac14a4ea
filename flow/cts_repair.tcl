source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
time_clock_tree

# PORT BUFFERS
# Every port that switches gets a buffer of its own, and the clock pins keep theirs from the tree.
buffer_ports
detailed_placement -max_displacement $max_displacement

# DESIGN RULES
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP AND HOLD
# Setup is repaired at the slow corner and hold at both, and a run that still misses setup goes on to routing.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -scene slow -group_path_count 5 -format end
report_checks -path_delay min -scene fast -group_path_count 5 -format end
report_slack "clock tree repair"

save_stage
