source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings_spare.tcl]
source [file join [file dirname [info script]] spare_ties.tcl]

# GROUP PLACES
set input [open $::env(SPARE_SITES)]
set groups {}
set places [dict create]
foreach line [split [read $input] "\n"] {
  switch [lindex $line 0] {
    group {
      lappend groups [lindex $line 1]
    }
    cell {
      lassign $line kind name master x y orient
      dict set places $name [list $master $x $y $orient]
    }
  }
}
close $input
if {[llength $groups] == 0} {
  error "$::env(SPARE_SITES) holds no group"
}

proc to_dbu {microns} {
  expr {round($microns * $::dbu)}
}

set spares_before 0
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    incr spares_before
  }
  dict set start_places [$inst getName] [$inst getLocation]
}

# SPARE CELLS
set orientations {N R0 S R180 FN MY FS MX}
set content [concat $spare_cells $spare_low_tie $spare_high_tie]
set low_type [lindex $spare_low_tie 0]
set high_type [lindex $spare_high_tie 0]
set flop_type flop
set added {}
set flops {}
set tie_nets {}
foreach number $groups {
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
      lappend added $inst
      if {$type eq $flop_type} {
        lappend flops $inst
      }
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

  lappend tie_nets {*}[tie_group $number $low_ties $high_ties $inputs]
}
global_connect

set added_area 0.0
foreach inst $added {
  set master [$inst getMaster]
  set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "report: %d spare cells in %d groups, %.1f um2" [llength $added] [llength $groups] $added_area]

# PLACEMENT
# The place script packed each spare with free sites on both sides, so the legalizer only checks them.
# The padding keeps those sites clear of the cells that it moves, and leaves the router a way to the
# spares' pins.
set_placement_padding -instances [lmap inst $added {$inst getName}] -left $spare_padding -right $spare_padding
detailed_placement -max_displacement $max_displacement
check_placement -verbose

set moved 0
set total 0.0
set largest 0.0
set farthest ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] x y
  lassign [$inst getLocation] new_x new_y
  set shift [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  if {$shift > 0} {
    incr moved
    set total [expr {$total + $shift}]
    if {$shift > $largest} {
      set largest $shift
      set farthest $name
    }
  }
}
puts [format "report: %d other cells moved by the legalizer, %.1f um in all, at most %.2f um %s" \
  $moved $total $largest $farthest]

set shifted {}
foreach inst $added {
  lassign [dict get $places [$inst getName]] master x y
  if {[$inst getLocation] ne [list [to_dbu $x] [to_dbu $y]]} {
    lappend shifted [$inst getName]
  }
}
puts "report: [llength $shifted] spare cells moved off their planned sites: [lrange $shifted 0 9]"

# The groups stay where they are through the later legalizations.
foreach inst $added {
  $inst setPlacementStatus LOCKED
}

# HOLD
# The spare gates, the ties and the tie nets are held at once, so that no repair takes them. The spare
# flops stay free until the clock tree stands, since the tree builder stops on a held register.
foreach inst $added {
  if {$inst ni $flops} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# TIE NET LAYERS
set_net_routing -layers $spare_tie_layers [get_nets [lmap net $tie_nets {$net getName}]]

set spares_after 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    incr spares_after
  }
}
puts "report: spare cells $spares_before before the stage and $spares_after after, [llength $flops] of them flops"

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
puts "report: placement WNS with the spares [format %.3f [sta::worst_slack -max]] ns\
  TNS [format %.3f [sta::total_negative_slack -max]] ns"

save_stage
