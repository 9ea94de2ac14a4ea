source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
time_clock_tree
extract_wires
report_slack "before the tree ECO"

# CLOCK TREE
# The tree is balanced on placement estimates. Routed around the middle SRAM pair, one branch of the
# readout clock gate came out up to 0.3 ns later than the rest of the tree in revision B, so the
# routed tree is evened out on extracted wires. The timing repair that follows runs in a session of
# its own, which times only what the database and the constraints hold, as sign-off does.
with_lef_cuts {
  even_routed_tree $clock_max_skew $clock_max_slew $::env(RCX_RULES) $tree_rounds
}
set violations [route_and_count]
puts "report: $violations router violations after the tree ECO"

# MACRO CLOCK LEADS
if {[info exists macro_clock_routed_window]} {
  source [file join [file dirname [info script]] macro_clock.tcl]
  set lead_violations [settle_routed_macro_clocks {*}$macro_clock_routed_window $macro_clock_routed_rounds]
  if {$lead_violations >= 0} {
    puts "report: $lead_violations router violations after the macro clock leads"
  }
}

save_stage
extract_wires
report_slack "tree ECO"
