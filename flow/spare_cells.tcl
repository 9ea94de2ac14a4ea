source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] settings_spare.tcl]
source [file join [file dirname [info script]] spare_ties.tcl]
time_clock_tree

# GROUP PLACES
set input [open $::env(SPARE_SITES)]
set windows [dict create]
set places [dict create]
foreach line [split [read $input] "\n"] {
  switch [lindex $line 0] {
    group {
      lassign $line kind number where x y lx ly ux uy
      dict set windows $number [list $lx $ly $ux $uy]
    }
    cell {
      lassign $line kind name master x y orient
      dict set places $name [list $master $x $y $orient]
    }
  }
}
close $input
if {[dict size $windows] == 0} {
  error "$::env(SPARE_SITES) holds no group"
}

proc to_dbu {microns} {
  expr {round($microns * $::dbu)}
}

# FILL IN THE WINDOWS
# Every window starts and ends on a row edge, so the fill of a row is matched against the windows
# that span that row.
set windows_at [dict create]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict for {number window} $windows {
    lassign $window lx ly ux uy
    if {[to_dbu $ly] <= $y && $y < [to_dbu $uy]} {
      dict lappend windows_at $y [list [to_dbu $lx] [to_dbu $ux]]
    }
  }
}
set fill_removed 0
set fill_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    continue
  }
  incr fill_before
  set box [$inst getBBox]
  if {![dict exists $windows_at [$box yMin]]} {
    continue
  }
  foreach span [dict get $windows_at [$box yMin]] {
    if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "report: $fill_removed fill cells removed in [dict size $windows] windows"

# ROUTING STATE
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# A net whose encoded wire changes was moved by the router.
proc wire_sign {net} {
  set wire [$net getWire]
  set sign {}
  if {$wire ne "NULL"} {
    for {set index 0} {$index < [$wire length]} {incr index} {
      append sign [$wire getOpcode $index] " " [$wire getData $index] " "
    }
  }
  return $sign
}

set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_sign $net]
}
global_route -start_incremental

# SPARE CELLS
set orientations {N R0 S R180 FN MY FS MX}
set content [concat $spare_cells $spare_low_tie $spare_high_tie]
set low_type [lindex $spare_low_tie 0]
set high_type [lindex $spare_high_tie 0]
set added {}
set added_area 0.0
set tie_nets {}
foreach number [lsort -integer [dict keys $windows]] {
  set low_ties {}
  set high_ties {}
  set inputs {}
  foreach {type master_name count} $content {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    for {set index 1} {$index <= $count} {incr index} {
      set name ${spare_prefix}_${number}_${type}_${index}
      if {![dict exists $places $name]} {
        error "$::env(SPARE_SITES) gives no place for $name"
      }
      lassign [dict get $places $name] planned_master x y orient
      if {$planned_master ne $master_name} {
        error "$name is planned as $planned_master, not $master_name"
      }
      if {[$block findInst $name] ne "NULL"} {
        error "the layout already holds $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [dict get $orientations $orient]
      $inst setLocation [to_dbu $x] [to_dbu $y]
      $inst setPlacementStatus PLACED
      lappend added $name
      set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      if {$type eq $low_type} {
        lappend low_ties $inst
      } elseif {$type eq $high_type} {
        lappend high_ties $inst
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
  }

  lappend tie_nets {*}[lmap net [tie_group $number $low_ties $high_ties $inputs] { $net getName }]
}

puts [format "report: %d cells added in %d groups, %.1f um2" [llength $added] [dict size $windows] $added_area]

# TIE NET LAYERS
# Where the settings keep the tie nets off the upper layers, the added groups keep to them too.
if {[info exists spare_tie_layers]} {
  set_net_routing -layers $spare_tie_layers [get_nets $tie_nets]
}

# PLACEMENT
# The groups go where the place script found free sites, and the legalizer only checks them, with
# every cell of the release locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

set shifted {}
foreach name $added {
  lassign [dict get $places $name] master x y
  if {[[$block findInst $name] getLocation] ne [list [to_dbu $x] [to_dbu $y]]} {
    lappend shifted $name
  }
}
puts "report: [llength $shifted] spare cells moved by the legalizer: [lrange $shifted 0 9]"

# ROUTING
global_route -end_incremental
set violations [route_and_count]
puts "report: $violations router violations after the spare cells"

set neighbours {}
dict for {name sign} $start_wires {
  if {[wire_sign [$block findNet $name]] ne $sign} {
    lappend neighbours $name
  }
}
puts "report: [expr {[llength $tie_nets] + [llength $neighbours]}] nets rerouted, [llength $tie_nets] tie nets and\
  [llength $neighbours] neighbours that the router moved: [lrange $neighbours 0 9]"

# FILL
# A layout that had no fill, because a later stage fills it, is left without.
if {$fill_before > 0} {
  filler_placement $fill_cells
}
global_connect
check_placement -verbose

set moved {}
set removed {}
set fill_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    if {[[$inst getMaster] getName] in $fill_cells} {
      incr fill_added
    }
  } elseif {[dict get $start_places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
dict for {name location} $start_places {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "report: $fill_added fill cells put back"
puts "report: [llength $moved] cells of the release moved: [lrange $moved 0 9]"
puts "report: [llength $removed] cells of the release removed: [lrange $removed 0 9]"

# HOLD
# The spares and their tie nets are held so that no later repair takes them. This comes last, since
# odb refuses to connect a held cell.
foreach name $added {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 1
}

# Extraction drops the router's patches, so the stage is saved first.
save_stage

# CLOCK AND RESET LEAVES
# A leaf is a net of the clock tree that drives register clock pins, or a net of the reset tree that
# drives reset pins. For each group the nearest leaf of every clock branch and of the reset tree that
# is still under the fanout limit is listed, measured from the group's flops to the nearest pin.
proc net_loads {net} {
  global antenna_diode
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# The clock gate that a clock net hangs from, through the tree's buffers and inverters
proc clock_branch {net} {
  global spare_clock_gates tree_buffers tree_inverters
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match $spare_clock_gates [$inst getName]]} {
      return [$inst getName]
    }
    set master [[$inst getMaster] getName]
    if {![string match $tree_buffers $master] && ![string match $tree_inverters $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

proc pin_places {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend found [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $found
}

set ties [list [lindex $spare_low_tie 1] [lindex $spare_high_tie 1]]
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match ${spare_prefix}_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in $ties} {
    continue
  }
  set tree ""
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$pin eq $spare_clock_pin && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
      set tree [clock_branch $net]
      break
    }
    if {$pin eq $spare_reset_pin} {
      set tree reset
      break
    }
  }
  if {$tree ne ""} {
    dict lappend leaves $tree [list [$net getName] [net_loads $net] [pin_places $net]]
  }
}
foreach tree [lsort [dict keys $leaves]] {
  set free 0
  foreach leaf [dict get $leaves $tree] {
    if {[lindex $leaf 1] < $spare_fanout_limit} {
      incr free
    }
  }
  puts "report: $tree has [llength [dict get $leaves $tree]] leaves, $free of them under the fanout limit"
}

set output [open $::env(SPARE_LEAVES) w]
puts $output [format "%-6s %9s %9s  %-22s %-40s %5s %9s" group x_um y_um tree net loads distance]
foreach number [lsort -integer [dict keys $windows]] {
  set x 0
  set y 0
  set flops [lsearch -all -inline $added ${spare_prefix}_${number}_flop_*]
  foreach name $flops {
    set box [[$block findInst $name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $flops]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $flops]}]
  }
  foreach tree [lsort [dict keys $leaves]] {
    set best ""
    foreach leaf [dict get $leaves $tree] {
      lassign $leaf name loads pins
      if {$loads >= $spare_fanout_limit} {
        continue
      }
      foreach {pin_x pin_y} $pins {
        set gap [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $gap < [lindex $best 2]} {
          set best [list $name $loads $gap]
        }
      }
    }
    if {$best eq ""} {
      set best {none - -}
    } else {
      lset best 2 [format %.1f [expr {[lindex $best 2] / double($dbu)}]]
    }
    puts $output [format "%-6d %9.1f %9.1f  %-22s %-40s %5s %9s" $number [expr {$x / $dbu}] [expr {$y / $dbu}] \
      $tree {*}$best]
  }
}
close $output

# TIMING
extract_wires
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slack "spare cells"
