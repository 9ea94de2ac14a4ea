source [file join [file dirname [info script]] open.tcl]

# SRAM READ NETS
# Where the read leaves no time for a buffer, each macro output net is held with its one capture flop.
if {[info exists hold_macro_outputs] && $hold_macro_outputs} {
  set held 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set loads {}
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set load [lindex $loads 0]
      if {[llength $loads] > 1 || [[$load getMTerm] getName] ne "D"
          || ![string match [string range $scan_flop 0 end-1]* [[[$load getInst] getMaster] getName]]} {
        error "macro output [$inst getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, not one flop input"
      }
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "report: $held SRAM read nets held, each with its one capture flop"
}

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
