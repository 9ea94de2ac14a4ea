# SLOW AND FAST CORNERS
# The design is linked against the slow views, and the fast views of the same cells and macros form the second scene.
foreach lib $::env(FAST_LIB) {
  read_liberty $lib
}
define_scene slow -liberty [concat [list $::env(CELL_LIB)] $::env(MACRO_LIB)]
define_scene fast -liberty $::env(FAST_LIB)
source $::env(RC_SCRIPT)
source [file join [file dirname [info script]] cut_resistance.tcl]

# PORT BUDGETS
# Port delays count from the mean clock arrival, so the constraints are read again once the tree stands.
# The SRAMs get extra hold uncertainty at their clock pins, since their hold times leave little room at the fast corner.
proc time_clock_tree {} {
  global sram_hold_margin
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [get_pins -quiet "[$inst getName]/*_CLK"]
    }
  }
}

proc report_slack {stage} {
  set setup [sta::worst_slack -max -scene slow]
  set total [sta::total_negative_slack -max -scene slow]
  set hold_slow [sta::worst_slack -min -scene slow]
  set hold_fast [sta::worst_slack -min -scene fast]
  puts [format "report: %s WNS %.3f ns TNS %.3f ns at slow, hold %.3f ns at slow and %.3f ns at fast" \
    $stage $setup $total $hold_slow $hold_fast]
}

# The timer takes the extracted wires through a SPEF file. Sign-off extracts with the kit's rules and
# takes 12% more capacitance at the slow corner and 12% less at the fast one, so each scene reads its
# own copy with the capacitance unit scaled that way, and the repairs see the loads that sign-off sees.
proc extract_wires {} {
  global rc_spread
  with_lef_cuts {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
  write_spef $::env(STAGE_OUT).spef
  set input [open $::env(STAGE_OUT).spef]
  set text [read $input]
  close $input
  foreach {scene scale} $rc_spread {
    set scaled $text
    regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled
    set output [open $::env(STAGE_OUT).$scene.spef w]
    puts -nonewline $output $scaled
    close $output
    read_spef -corner $scene $::env(STAGE_OUT).$scene.spef
  }
}

# Detailed routing on the signal layers, returning the count of violations that the router leaves.
proc route_and_count {} {
  global signal_layers route_iterations
  lassign [split $signal_layers -] bottom top
  detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  set count 0
  if {[file exists $::env(STAGE_OUT).drc.rpt]} {
    set report [open $::env(STAGE_OUT).drc.rpt]
    set count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  return $count
}
