source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings_spare.tcl]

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

proc middle_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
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
# A group's inputs are taken from west to east and shared out among its low ties, also from west to
# east, at most the fanout limit on each. The pins in spare_high_pins go to the high tie, and every
# other input, the flops' clock, scan enable and scan input among them, is tied low.
proc tie_net {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [odb::dbNet_create [ord::get_db_block] "[$tie getName]_[[$iterm getMTerm] getName]"]
      $iterm connect $net
      return $net
    }
  }
  error "[$tie getName] has no output"
}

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

  set low_pins {}
  set high_pins {}
  foreach iterm $inputs {
    if {[[$iterm getMTerm] getName] in $spare_high_pins} {
      lappend high_pins [list [middle_x [$iterm getInst]] $iterm]
    } else {
      lappend low_pins [list [middle_x [$iterm getInst]] $iterm]
    }
  }
  foreach {ties pins} [list $low_ties $low_pins $high_ties $high_pins] {
    set share [expr {([llength $pins] + [llength $ties] - 1) / [llength $ties]}]
    if {$share > $spare_fanout_limit} {
      error "group $number ties [llength $pins] pins with [llength $ties] ties, over the fanout limit"
    }
    set pins [lsort -integer -index 0 $pins]
    set ordered {}
    foreach tie $ties {
      lappend ordered [list [middle_x $tie] $tie]
    }
    foreach entry [lsort -integer -index 0 $ordered] {
      set net [tie_net [lindex $entry 1]]
      lappend tie_nets $net
      foreach pin [lrange $pins 0 [expr {$share - 1}]] {
        [lindex $pin 1] connect $net
      }
      set pins [lrange $pins $share end]
    }
  }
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
