# MACRO CLOCK BRANCH
# An SRAM read at 6.25 ns leaves about 0.14 ns after the macro's clock to output, so each macro clock
# pin gets a branch of its own, fed from a net higher up the tree, that clocks the macro 0.2 to 0.3 ns
# ahead of the flops that capture its outputs. Its address, data and mask setups are negative and its
# enables come from registers beside it, so its inputs can give that time.
proc clock_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $pin"
  }
  return $value
}

proc capture_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $macro} {
        lappend flops [[$load getInst] getName]
      }
    }
  }
  lsort -unique $flops
}

# The nets above a clock net, nearest first, each with whether it carries the net's own edge (an even
# number of inverters between) or the opposite one. Only nets driven by a buffer or inverter of the
# tree count. A clock gate or the root mux drives its net with a small cell, and a branch wired from its
# output to a macro loaded a gate with 0.2 pF, slowed its slew to 1.3 ns and its whole tree by 0.7 ns.
proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match $::tree_buffers $master] || [string match $::tree_inverters $master]}
}

proc tree_nets_above {net} {
  set nets {}
  set same 1
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![is_tree_cell $inst]} {
      break
    }
    if {[string match $::tree_inverters [[$inst getMaster] getName]]} {
      set same [expr {!$same}]
    }
    set net [[$inst findITerm A] getNet]
    set above [$net getFirstOutput]
    if {$above eq "NULL" || ![is_tree_cell [$above getInst]]} {
      break
    }
    lappend nets [list $net $same]
  }
  return $nets
}

# The cells that drive a macro's branch net from a net of the tree: a buffer, or an inverter from a
# net of the opposite edge, of one of three sizes, and a second buffer after it.
# Each step is the first cell's size and the second cell's size or none. Both stand at the macro's
# pin, since a branch cell placed away from it moved the lead by up to 0.1 ns between the tree's
# estimate and the routed wires.
set macro_clock_steps {{0 {}} {1 {}} {2 {}} {0 1} {0 2} {1 2} {2 2}}

proc build_branch {name branch parent same step location} {
  global block
  foreach suffix {_delay ""} {
    set old [$block findInst $name$suffix]
    if {$old ne "NULL"} {
      odb::dbInst_destroy $old
    }
  }
  set inner [$block findNet ${name}_inner]
  if {$inner ne "NULL"} {
    odb::dbNet_destroy $inner
  }
  lassign [lindex $::macro_clock_steps $step] size delay_size
  set master [lindex [expr {$same ? $::macro_clock_buffers : $::macro_clock_inverters}] $size]
  set first [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$first findITerm A] connect $parent
  set output [$first findITerm [expr {$same ? "X" : "Y"}]]
  set cells [list $first]
  if {$delay_size ne ""} {
    set inner [odb::dbNet_create $block ${name}_inner]
    $inner setSigType CLOCK
    $output connect $inner
    set second [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::macro_clock_buffers $delay_size]] ${name}_delay]
    [$second findITerm A] connect $inner
    [$second findITerm X] connect $branch
    lappend cells $second
  } else {
    $output connect $branch
  }
  foreach cell $cells {
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
}

# Each round times every branch. One outside the window that is not settled moves: too late, a net up the
# tree at the least delay, and too early, to the next step of delay on its net, or once those are spent
# a net down. Once no step is left to try, the branch settles on the best one that it was timed with.
# A net of the tree takes a branch only while it drives fewer inputs than the cells' fanout limit.
proc has_room {net} {
  set inputs 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  expr {$inputs < $::clock_cluster_size}
}

# The first candidate from the given index up that has room, or -1
proc next_with_room {candidates index} {
  for {set i $index} {$i < [llength $candidates]} {incr i} {
    if {[has_room [lindex [lindex $candidates $i] 0]]} {
      return $i
    }
  }
  return -1
}

proc advance_macro_clocks {low high rounds} {
  global block
  set pins {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set pin "[$macro getName]/[[$iterm getMTerm] getName]"
      set name macro_clock_[string map {. _ / _} $pin]
      set candidates [tree_nets_above $net]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      $iterm disconnect
      $iterm connect $branch
      lassign [$iterm getAvgXY] found x y
      set index [next_with_room $candidates 0]
      if {$index < 0} {
        error "no net above $pin has room for its branch"
      }
      dict set pins $pin [dict create name $name branch $branch candidates $candidates index $index step 0 \
        flops [capture_flops $macro] location [list $x $y] tried {} settled 0]
      build_branch $name $branch {*}[lindex $candidates $index] 0 [list $x $y]
    }
  }

  set middle [expr {($low + $high) / 2.0}]
  for {set round 1} {$round <= $rounds} {incr round} {
    detailed_placement -max_displacement $::max_displacement
    estimate_parasitics -placement
    set changed 0
    dict for {pin state} $pins {
      dict with state {}
      set arrivals [lmap flop $flops { clock_arrival "$flop/CLK" }]
      set lead [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - [clock_arrival $pin]}]
      dict set pins $pin lead $lead
      dict set pins $pin tried [dict set tried "$index $step" $lead]
      if {$settled || ($lead >= $low && $lead <= $high)} {
        continue
      }
      set next ""
      set up [next_with_room $candidates [expr {$index + 1}]]
      if {$lead < $low && $up >= 0 && ![dict exists $tried "$up 0"]} {
        set next [list $up 0]
      } elseif {$lead > $high && $step + 1 < [llength $::macro_clock_steps] && ![dict exists $tried "$index [expr {$step + 1}]"]} {
        set next [list $index [expr {$step + 1}]]
      } elseif {$lead > $high && $index > 0 && [has_room [lindex [lindex $candidates [expr {$index - 1}]] 0]]
                && ![dict exists $tried "[expr {$index - 1}] 0"]} {
        set next [list [expr {$index - 1}] 0]
      }
      if {$next eq "" || $round == $rounds} {
        # No step left: the best one tried
        set best ""
        dict for {choice value} $tried {
          if {$best eq "" || abs($value - $middle) < abs([dict get $tried $best] - $middle)} {
            set best $choice
          }
        }
        dict set pins $pin settled 1
        if {$best eq "$index $step"} {
          continue
        }
        set next $best
      }
      lassign $next index step
      dict set pins $pin index $index
      dict set pins $pin step $step
      build_branch $name $branch {*}[lindex $candidates $index] $step $location
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  detailed_placement -max_displacement $::max_displacement
  estimate_parasitics -placement
  dict for {pin state} $pins {
    dict with state {}
    set arrivals [lmap flop $flops { clock_arrival "$flop/CLK" }]
    set lead [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - [clock_arrival $pin]}]
    puts [format "report: macro clock %s %.3f ns ahead of its %d capture flops, from %s at step %d" $pin $lead \
      [llength $flops] [[lindex [lindex $candidates $index] 0] getName] $step]
    puts "report: macro clock $pin tried (net, step, lead): [lmap {choice value} $tried { format "%s %.3f" $choice $value }]"
  }
}

# ROUTED LEADS
# On routed wires a lead moves from the tree stage's estimate, by up to 0.03 ns in run 53 and by more
# where the routed tree is evened out, so each branch outside the window is stepped here along chains
# of cells ordered from the least delay to the most, and timed again on extracted wires. A branch that
# falls between two neighbouring chains settles on the one nearer the window's middle.
set macro_clock_chains {{1} {2} {0} {2 2} {1 2} {0 1} {0 2} {1 2 2} {0 2 2} {0 1 2} {0 1 1}}

proc macro_lead {pin flops} {
  set arrivals [lmap flop $flops { clock_arrival "$flop/CLK" }]
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - [clock_arrival $pin]}
}

# The cells of a branch from the tree net down to the macro pin
proc branch_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match macro_clock_* [[$driver getInst] getName]]} {
    set cells [linsert $cells 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $cells
}

proc chain_sizes {cells same} {
  set sizes {}
  foreach cell $cells {
    set masters [expr {[llength $sizes] == 0 && !$same ? $::macro_clock_inverters : $::macro_clock_buffers}]
    lappend sizes [lsearch -exact $masters [[$cell getMaster] getName]]
  }
  return $sizes
}

proc build_chain {name branch parent same sizes location} {
  global block
  foreach cell [branch_cells [lindex [$branch getITerms] 0]] {
    odb::dbInst_destroy $cell
  }
  foreach suffix {_inner _inner2} {
    set inner [$block findNet $name$suffix]
    if {$inner ne "NULL"} {
      odb::dbNet_destroy $inner
    }
  }
  set input $parent
  for {set position 0} {$position < [llength $sizes]} {incr position} {
    set inverting [expr {$position == 0 && !$same}]
    set master [lindex [expr {$inverting ? $::macro_clock_inverters : $::macro_clock_buffers}] [lindex $sizes $position]]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
      [lindex [list $name ${name}_delay ${name}_delay2] $position]]
    [$cell findITerm A] connect $input
    if {$position + 1 < [llength $sizes]} {
      set output [odb::dbNet_create $block [lindex [list ${name}_inner ${name}_inner2] $position]]
      $output setSigType CLOCK
    } else {
      set output $branch
    }
    [$cell findITerm [expr {$inverting ? "Y" : "X"}]] connect $output
    set input $output
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
}

proc settle_routed_macro_clocks {low high rounds} {
  global block signal_layers route_adjustments max_displacement
  set middle [expr {($low + $high) / 2.0}]
  set pins {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set pin "[$macro getName]/[[$iterm getMTerm] getName]"
      set cells [branch_cells $iterm]
      if {![llength $cells]} {
        error "no branch cells drive $pin"
      }
      set first [lindex $cells 0]
      set same [expr {[lsearch -exact $::macro_clock_buffers [[$first getMaster] getName]] >= 0}]
      set chain [chain_sizes $cells $same]
      dict set pins $pin [dict create name [$first getName] branch $net parent [[$first findITerm A] getNet] \
        same $same chain $chain start $chain location [$first getLocation] flops [capture_flops $macro] \
        tried {} settled 0]
    }
  }

  set_routing_layers -signal $signal_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set violations -1
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    extract_wires
    set moves {}
    dict for {pin state} $pins {
      dict with state {}
      set lead [macro_lead $pin $flops]
      dict set tried $chain $lead
      dict set pins $pin tried $tried
      dict set pins $pin lead $lead
      if {$settled || ($lead >= $low && $lead <= $high) || $round > $rounds} {
        continue
      }
      # Unknown chains, such as a cell that a repair resized, step from the single buffer
      set position [lsearch -exact $::macro_clock_chains $chain]
      if {$position < 0} {
        set position [lsearch -exact $::macro_clock_chains 0]
      }
      set direction [expr {$lead > $high ? 1 : -1}]
      set next [expr {$position + $direction}]
      while {$next >= 0 && $next < [llength $::macro_clock_chains] && [dict exists $tried [lindex $::macro_clock_chains $next]]
             && ([dict get $tried [lindex $::macro_clock_chains $next]] > $high) == ($direction > 0)} {
        incr next $direction
      }
      if {$next < 0 || $next >= [llength $::macro_clock_chains] || [dict exists $tried [lindex $::macro_clock_chains $next]]} {
        # Between two chains, or at the end of the list: the best one timed
        set best $chain
        dict for {choice value} $tried {
          if {abs($value - $middle) < abs([dict get $tried $best] - $middle)} {
            set best $choice
          }
        }
        dict set pins $pin settled 1
        if {$best eq $chain} {
          continue
        }
        set next [lsearch -exact $::macro_clock_chains $best]
      }
      lappend moves $pin [lindex $::macro_clock_chains $next]
    }
    if {![llength $moves]} {
      break
    }
    global_route -start_incremental
    foreach {pin target} $moves {
      dict with pins $pin {
        build_chain $name $branch $parent $same $target $location
      }
      dict set pins $pin chain $target
    }
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental
    set violations [route_and_count]
    puts "report: macro clock round $round moved [expr {[llength $moves] / 2}] branches, $violations router violations"
  }
  dict for {pin state} $pins {
    dict with state {}
    puts [format "report: routed macro clock %s %.3f ns ahead of its %d capture flops with cells {%s}, from {%s}" \
      $pin $lead [llength $flops] $chain $start]
    puts "report: routed macro clock $pin tried (cells, lead): [lmap {choice value} $tried { format "{%s} %.3f" $choice $value }]"
  }
  return $violations
}
