source [file join [file dirname [info script]] open.tcl]

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -random_seed $place_seed -skip_io

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
puts "report: global placement WNS [format %.3f [sta::worst_slack -max]] ns TNS [format %.3f [sta::total_negative_slack -max]] ns"

save_stage
