source [file join [file dirname [info script]] open.tcl]

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -random_seed $place_seed -skip_io

# MACRO OUTPUT REGISTERS
# SRAM read data leaves only about 1.1 ns for the wire, and the macro outputs are too weak for long
# ones. Each flop that captures a macro output is moved to just outside the macro's pin edge, in line
# with its pin, and legalization later puts it on a free site nearby.
set pulled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set macro_low [$box yMin]
  set macro_high [$box yMax]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sinks {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend sinks $load
      }
    }
    if {[llength $sinks] != 1} {
      continue
    }
    set flop [[lindex $sinks 0] getInst]
    if {![string match "*dfrbp*" [[$flop getMaster] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset [expr {round(($macro_halo + 2.0) * $dbu)}]
    if {$pin_y > ($macro_low + $macro_high) / 2} {
      set flop_y [expr {$macro_high + $offset}]
    } else {
      set flop_y [expr {$macro_low - $offset - [[$flop getMaster] getHeight]}]
    }
    $flop setLocation $pin_x $flop_y
    incr pulled
  }
}
puts "report: $pulled macro output registers moved to their pins"

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
puts "report: global placement WNS [format %.3f [sta::worst_slack -max]] ns TNS [format %.3f [sta::total_negative_slack -max]] ns"

save_stage
