source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]

# BRANCHES ROUND THE MIDDLE PAIR
# The tree's wire estimates run straight across the middle pair, but its routes must go round the
# pair's ends. A gate with registers on both sides got clusters that mixed them, and their routed
# branches crossed the pair and back and came out up to 0.3 ns late. The registers of such a gate, or
# of the root mux, on the far side of the pair are moved onto a buffer of their own, placed beyond the
# pair's nearer end on that side, so that the one wire that crosses is estimated round the pair and
# the tree below the buffer keeps to the far side. Gates and macros stay where they are.
if {[info exists split_gates]} {
  set pair_box {}
  foreach name [concat $pair_upper $pair_lower] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {![llength $pair_box]} {
      set pair_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $pair_box lx ly ux uy
    set pair_box [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
      [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
  }
  lassign $pair_box pair_lx pair_ly pair_ux pair_uy
  set offset [expr {round($macro_halo * $dbu)}]
  set branch_master [[ord::get_db] findMaster $split_buffer]
  foreach gate_name $split_gates {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
      error "no clock gate $gate_name"
    }
    set output [$gate findITerm GCLK]
    if {$output eq "NULL"} {
      set output [$gate findITerm X]
    }
    lassign [$output getAvgXY] found gate_x gate_y
    set far_north [expr {$gate_y < ($pair_ly + $pair_uy) / 2}]
    set gated_net [$output getNet]
    set far {}
    set near 0
    foreach iterm [$gated_net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} {
        continue
      }
      set y [lindex [$iterm getAvgXY] 2]
      if {$far_north ? $y > $pair_uy : $y < $pair_ly} {
        lappend far $iterm
      } else {
        incr near
      }
    }
    if {![llength $far] || !$near} {
      puts "report: registers of $gate_name on one side of the middle pair, not split"
      continue
    }
    set side [expr {$far_north ? "north" : "south"}]
    set branch_name ${side}_branch_[string map {. _} $gate_name]
    set branch [odb::dbInst_create $block $branch_master $branch_name]
    set branch_net [odb::dbNet_create $block ${branch_name}_clock]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $gated_net
    [$branch findITerm X] connect $branch_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $branch_net
    }
    set x [expr {abs($gate_x - $pair_ux) < abs($gate_x - $pair_lx) ? $pair_ux + $offset : $pair_lx - $offset}]
    set y [expr {$far_north ? $pair_uy + $offset : $pair_ly - $offset}]
    $branch setLocation $x $y
    $branch setPlacementStatus PLACED
    puts "report: [llength $far] registers of $gate_name $side of the middle pair moved to a branch of their own"
  }
  detailed_placement -max_displacement $max_displacement
}

# CLOCK TREE
# clk and scan_clk meet at the root mux, so one tree from its output reaches the clock gates, the flops and the SRAMs.
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tree_limits $clock_max_skew $clock_max_slew]
report_cts

# RESET AND SCAN ENABLE TREES
# The repair before placement buffers the reset and scan_en as long chains of buffers, some 50 deep, which miss
# the bound on rst_n. Their buffers are taken out and each net gets a balanced tree like a clock's.
proc tree_root {pin} {
  set net [$pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match $::tree_buffers [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc tree_buffers {net} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match $::tree_buffers [[$inst getMaster] getName]]} {
      lappend found [$inst getName] {*}[tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

set roots {}
foreach inst [$block getInsts] {
  foreach name $tree_pins {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      dict incr roots [[tree_root $pin] getName]
    }
  }
}
set tree_nets {}
dict for {name sinks} $roots {
  if {$sinks > $clock_cluster_size} {
    set buffers [tree_buffers [$block findNet $name]]
    puts "report: tree for $name with $sinks sinks in place of [llength $buffers] buffers"
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
    }
    lappend tree_nets $name
  }
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $clock_cluster_size

# The repairs that follow would buffer these trees again against crosstalk into long chains, so their
# nets are held as they are until the routed repair.
proc hold_tree {net} {
  $net setDoNotTouch 1
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![$pin isInputSignal] || !([string match $::tree_buffers $master] || [string match $::tree_inverters $master])} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        hold_tree [$output getNet]
      }
    }
  }
}

foreach name $tree_nets {
  hold_tree [$block findNet $name]
}

# MACRO CLOCK BRANCH
if {[info exists macro_clock_lead]} {
  source [file join [file dirname [info script]] macro_clock.tcl]
  time_clock_tree
  estimate_parasitics -placement
  advance_macro_clocks {*}$macro_clock_lead $macro_clock_rounds
}

# SPARE FLOPS
# The spare flops are held only once the trees stand, since the tree builder stops on a held register.
if {[info exists spare_flops]} {
  set held 0
  foreach inst [$block getInsts] {
    if {[string match $spare_flops [$inst getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "report: $held spare flops held"
}

# TIMING
time_clock_tree
estimate_parasitics -placement
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast
report_slack "clock tree"

save_stage
