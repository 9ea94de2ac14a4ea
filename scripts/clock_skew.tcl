proc fail {message} {
  puts "FAIL clock skew: $message"
  exit 1
}

foreach name {TECH_LEF CELL_LEF MACRO_LEF CELL_LIB MACRO_LIB RC_SCRIPT LAYOUT_DEF MODE_SDC CLOCK RCX_RULES SPEF_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set layout $::env(LAYOUT_DEF)
if {![file exists $layout]} {
  fail "no routed layout $layout"
}

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIB) {
  read_liberty $lib
}

# DESIGN
read_def $layout
read_sdc $::env(MODE_SDC)
source $::env(RC_SCRIPT)
set block [ord::get_db_block]

# PARASITICS
# A layout without wires is judged only where it is asked for, and its figures are then estimates.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    fail "no parasitics $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set source "parasitics from [file tail $::env(SPEF)]"
} elseif {$routed} {
  # Timing reads the extracted parasitics only from a SPEF, so they take a round trip through one.
  source [file join [file dirname [info script]] .. flow cut_resistance.tcl]
  with_lef_cuts {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
  write_spef $::env(SPEF_OUT)
  read_spef $::env(SPEF_OUT)
  set source "parasitics extracted from $routed routed nets"
} elseif {[info exists ::env(PLACED_ONLY)] && $::env(PLACED_ONLY)} {
  estimate_parasitics -placement
  set source "estimate from placement, no routing"
} else {
  fail "$layout holds no routed net"
}
set_propagated_clock [all_clocks]

# ARRIVALS
set clock [get_clocks $::env(CLOCK)]
if {[llength $clock] != 1} {
  fail "no clock $::env(CLOCK) in $::env(MODE_SDC)"
}
set flops {}
set macros {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend macros [list $early $late [get_full_name $pin]]
  } else {
    lappend flops [list $early $late [get_full_name $pin]]
  }
}
if {![llength $flops]} {
  fail "no register is clocked by $::env(CLOCK)"
}

proc summary {kind arrivals} {
  set lates [lsort -real [lmap arrival $arrivals { lindex $arrival 1 }]]
  set earlies [lsort -real [lmap arrival $arrivals { lindex $arrival 0 }]]
  set mean [expr {[tcl::mathop::+ {*}$lates] / double([llength $lates])}]
  puts [format "insertion %s: %d pins, late arrival %.3f to %.3f ns, mean %.3f ns, early arrival from %.3f ns" \
    $kind [llength $lates] [lindex $lates 0] [lindex $lates end] $mean [lindex $earlies 0]]
  return [list [lindex $lates 0] [lindex $lates end]]
}
lassign [summary flops $flops] flop_first flop_last
if {[llength $macros]} {
  summary macros $macros
}
set all [concat $flops $macros]
set latest [lindex [lsort -real -decreasing -index 1 $all] 0]
set earliest [lindex [lsort -real -index 1 $all] 0]

# SKEW
with_output_to_variable setup_report {
  report_clock_skew -setup -clock $clock -digits 3
}
with_output_to_variable hold_report {
  report_clock_skew -hold -clock $clock -digits 3
}
set pattern {source latency (\S+).*target latency (\S+).*?(-?[0-9.]+)\s+%s skew}
if {![regexp [format $pattern setup] $setup_report -> setup_source setup_target setup_skew] ||
    ![regexp [format $pattern hold] $hold_report -> hold_source hold_target hold_skew]} {
  puts $setup_report
  puts $hold_report
  fail "the skew report was not read"
}

puts [format "skew: arrival spread %.3f ns at the flops, %.3f ns with macros, from %s to %s" \
  [expr {$flop_last - $flop_first}] [expr {[lindex $latest 1] - [lindex $earliest 1]}] \
  [lindex $earliest 2] [lindex $latest 2]]
# A clock gate's enable check counts as a pair too, and the gate sits near the root, so the worst pair often ends there.
puts [format "skew: worst setup skew %.3f ns from %s to %s, uncertainty and CRPR included" $setup_skew $setup_source $setup_target]
puts [format "skew: worst hold skew %.3f ns from %s to %s" $hold_skew $hold_source $hold_target]

# MACRO LEADS
# With MACRO_LEAD_WINDOW, how far each macro's clock pin leads the mean late arrival at the flops that
# capture its outputs
set leads {}
if {[info exists ::env(MACRO_LEAD_WINDOW)]} {
  foreach macro $macros {
    lassign $macro early late name
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    set flops {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          set pin [get_pins -quiet "[[$load getInst] getName]/CLK"]
          if {[$load getInst] ne $inst && [llength $pin]} {
            lappend flops [get_property $pin arrival_max_rise]
          }
        }
      }
    }
    if {![llength $flops]} {
      fail "no capture flop of $name"
    }
    set lead [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops]) - $late}]
    lappend leads [list $lead $name]
    puts [format "macro: %s arrival %.3f ns, %.3f ns ahead of its %d capture flops" $name $late $lead [llength $flops]]
  }
}

# BUDGETS
# A grade whose macros lead their capture flops by design gives a window for the leads in place of a
# spread budget that counts the macros.
set measured [dict create \
  SPREAD_BUDGET [list "arrival spread at the flops" [expr {$flop_last - $flop_first}]] \
  INSERTION_BUDGET [list "latest arrival" [lindex $latest 1]]]
if {![info exists ::env(MACRO_LEAD_WINDOW)]} {
  dict set measured MACRO_SPREAD_BUDGET [list "arrival spread with the macros" [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
}
set over 0
if {[info exists ::env(MACRO_LEAD_WINDOW)]} {
  lassign $::env(MACRO_LEAD_WINDOW) low high
  if {![string is double -strict $low] || ![string is double -strict $high]} {
    fail "MACRO_LEAD_WINDOW is no pair of numbers"
  }
  if {![llength $leads]} {
    fail "no macro to hold to MACRO_LEAD_WINDOW"
  }
  foreach pair $leads {
    lassign $pair lead name
    if {$lead < $low || $lead > $high} {
      puts [format "FAIL clock skew: %s leads its capture flops by %.3f ns, outside %.2f to %.2f ns" $name $lead $low $high]
      incr over
    }
  }
}
dict for {name figure} $measured {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    fail "no budget $name"
  }
  lassign $figure what value
  if {$value > $::env($name)} {
    puts [format "FAIL clock skew: %s %.3f ns over the budget of %.3f ns" $what $value $::env($name)]
    incr over
  }
}
if {$over} {
  exit 1
}
puts "pass clock skew: $::env(CLOCK) in [file tail $::env(MODE_SDC)], $source"
