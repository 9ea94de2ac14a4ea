source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
time_clock_tree

# DETAILED ROUTING
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set violations [route_and_count]
puts "report: $violations router violations"
extract_wires
report_slack "detailed route"

# ROUTED REPAIR
# Global routes run some nets far round the macros, so hold buffers sized on them can be wrong once the
# wires are drawn. One round of repair on the extracted wires follows, and the touched nets are routed again.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental

# The reset and scan enable trees are freed, so that the router may mend antennas on them.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
set violations [route_and_count]
puts "report: $violations router violations after repair"

# TIMING
# Extraction drops the router's patches, so the stage is saved first.
save_stage
extract_wires
report_checks -path_delay max -scene slow -group_path_count 5 -format end
report_checks -path_delay min -scene fast -group_path_count 5 -format end
report_slack "routed repair"
