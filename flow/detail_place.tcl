source [file join [file dirname [info script]] open.tcl]

# REPAIR
# The first repair also gives scan_en and the reset their buffer trees.
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
repair_design

# Synthesis saw no wires, so flops of drive 1 are left driving long ones; resize and buffer them here.
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement -max_displacement $max_displacement

# Legalization stretches some wires of the repaired netlist, so a second repair follows it and only
# the cells that this one adds or resizes are legalized again.
estimate_parasitics -placement
repair_timing -setup
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 3
puts "report: placement WNS [format %.3f [sta::worst_slack -max]] ns TNS [format %.3f [sta::total_negative_slack -max]] ns"

save_stage
