source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
time_clock_tree
extract_wires
report_slack "before the ECO"

# DRIVERS OVER THEIR LIMITS
# A few long routed nets end over the capacitance or slew limit after the routed repair, whose
# estimates do not bind routed nets. Each buffer or inverter that drives one is swapped for the next
# stronger size of its kind, in place, and only the cells that this moves are routed again.
with_output_to_variable limit_report {
  report_check_types -max_capacitance -max_slew -violators
}
set drive_steps {1 2 4 8 16}
set resized {}
foreach line [split $limit_report "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name pin]} {
    continue
  }
  set iterm [$block findITerm $name/$pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach candidate [[$iterm getNet] getITerms] {
    if {![$candidate isOutputSignal]} {
      continue
    }
    set driver [$candidate getInst]
    if {[lsearch -exact $resized [$driver getName]] >= 0} {
      continue
    }
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$driver getMaster] getName] -> family size]} {
      continue
    }
    set step [lsearch -exact $drive_steps $size]
    if {$step < 0 || $step + 1 >= [llength $drive_steps]} {
      continue
    }
    set stronger [[ord::get_db] findMaster ${family}_[lindex $drive_steps [expr {$step + 1}]]]
    if {$stronger eq "NULL"} {
      continue
    }
    $driver swapMaster $stronger
    lappend resized [$driver getName]
  }
}
puts "report: [llength $resized] drivers resized: [lrange $resized 0 9]"

# LAST TIMING MISSES
# The repair works on the extracted wires of every net that this stage has not touched.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

# ROUTING THE CHANGE
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
set violations [route_and_count]
puts "report: $violations router violations after the ECO"

# Extraction drops the router's patches, so the stage is saved first.
save_stage
extract_wires
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slack "ECO"
