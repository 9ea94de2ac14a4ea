source $::env(SETTINGS)
source [file join [file dirname [info script]] settings_spare.tcl]
set patched [file rootname $::env(STAGE_IN)]
lassign [split $::env(METAL_LAYERS) -] bottom_layer top_layer
file delete $::env(STAGE_OUT).drc.rpt $::env(STAGE_OUT).avoid

# Shapes of a net's regular wiring become special wiring of the same net.
proc hold_net {net special} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set held_wire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $held_wire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $held_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  if {$special} {
    $net setSpecial
  }
}

# What the router's violations are blamed on: for each violation, of the pins of the changed nets
# that it names and the terminals of their branches, the nearest. A spare's pin names the spare, and a
# terminal its place in um.
proc blamed {report nets} {
  global spare_prefix dbu
  set input [open $report]
  set text [read $input]
  close $input
  set found {}
  set pattern {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
    set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
    set best ""
    foreach source $sources {
      if {![string match net:* $source] || [string range $source 4 end] ni $nets} {
        continue
      }
      set net [[ord::get_db_block] findNet [string range $source 4 end]]
      set boxes {}
      foreach iterm [$net getITerms] {
        lappend boxes [list [[$iterm getInst] getName] [[$iterm getInst] getBBox]]
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            lappend boxes [list [format "%.2f,%.2f" [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] $box]
          }
        }
      }
      foreach item $boxes {
        lassign $item name box
        set length [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
        if {$best eq "" || $length < [lindex $best 1]} {
          set best [list $name $length]
        }
      }
    }
    if {$best ne "" && ([string match "${spare_prefix}_*" [lindex $best 0]] || [string match *,* [lindex $best 0]])} {
      lappend found [lindex $best 0]
    }
  }
  return [lsort -unique $found]
}

# ISOLATED ROUTING
# The changed nets are routed in a session of their own, read from the patched DEF, in which every
# other net is held as special wiring and the top routing layer is the change's own. The router moves
# the neighbours of the nets that it routes, and here it has none that it may move. The session is
# built from the DEF, since the same steps on the database crashed.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_def $patched.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

set changed {}
set input [open $patched.nets]
foreach name [split [string trim [read $input]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $patched.def"
  }
  lappend changed [$net getName]
}
close $input

# BRANCHES
# A net that only gains pins keeps its wiring. For the session its new pins move to a branch net of
# their own, which ends on a terminal drawn on the nearest segment of the old wiring, and the old
# wiring is held like every other net's, with a gap cut round the terminal. The terminal spans three
# tracks across the segment, so that the router finds a way onto it. The router then draws the
# branch alone, and the splice adds it to the old wiring.
set branches [dict create]
set input [open $patched.branches]
foreach line [split [string trim [read $input]] "\n"] {
  if {$line ne ""} {
    lassign $line name inst pin
    dict lappend branches [[$block findNet $name] getName] [[$block findInst $inst] findITerm $pin]
  }
}
close $input

set branch_nets [dict create]
set rerouted [dict create]
set avoided {}
if {[info exists ::env(METAL_AVOID)]} {
  foreach place $::env(METAL_AVOID) {
    if {[string match *,* $place]} {
      lappend avoided $place
    }
  }
}
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
dict for {name pins} $branches {
  set net [$block findNet $name]
  set x 0
  set y 0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }

  # The terminal keeps clear of the segment's ends, where its vias lie, and the pieces of the segment
  # that the gap leaves in the session stay long enough for the minimum area rule.
  set best ""
  set high 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set level [$layer getRoutingLevel]
    if {$level > $top_level} {
      set high 1
    }
    if {$level <= $bottom_level || $level > $top_level} {
      continue
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    lassign $box x1 y1 x2 y2
    set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
    set width [expr {$horizontal ? $y2 - $y1 : $x2 - $x1}]
    set reach [expr {3 * [$layer getPitch] / 2}]
    set gap [expr {$reach + [$layer getSpacing] + $width}]
    set piece [expr {max(3 * $width, 2 * [$layer getArea] / $width)}]
    set margin [expr {$gap + $piece}]
    if {$horizontal} {
      if {$x2 - $x1 < 2 * $margin} {
        continue
      }
      set point [list [expr {min(max($x, $x1 + $margin), $x2 - $margin)}] [expr {($y1 + $y2) / 2}]]
    } else {
      if {$y2 - $y1 < 2 * $margin} {
        continue
      }
      set point [list [expr {($x1 + $x2) / 2}] [expr {min(max($y, $y1 + $margin), $y2 - $margin)}]]
    }
    set length [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    set tried 0
    foreach place $avoided {
      lassign [split $place ,] avoid_x avoid_y
      if {abs($avoid_x * $dbu - [lindex $point 0]) + abs($avoid_y * $dbu - [lindex $point 1]) < 2 * $gap} {
        set tried 1
      }
    }
    if {!$tried && ($best eq "" || $length < [lindex $best 0])} {
      set best [list $length [$layer getName] $box $horizontal $width $reach $gap $point]
    }
  }
  if {$best eq "" && $high} {
    error "net $name gains pins but its wiring has no segment to branch from"
  } elseif {$best eq ""} {
    # No segment is long enough for a terminal: the net is routed again whole, as it may be.
    odb::dbWire_destroy [$net getWire]
    foreach iterm $pins {
      $iterm connect $net
    }
    lappend changed $name
    dict set rerouted $name 1
    puts "report: $name gains pins but has no segment to branch from, and is routed again whole"
    continue
  }
  lassign $best length layer_name box horizontal width reach gap point
  set layer [$tech findLayer $layer_name]
  lassign $box x1 y1 x2 y2
  lassign $point px py
  set half [expr {$width / 2}]
  hold_net $net 1

  # Gap in the held wiring
  foreach held [$net getSWires] {
    foreach held_box [$held getWires] {
      if {[$held_box isVia] || [$held_box getTechLayer] ne $layer || [$held_box xMin] != $x1 || [$held_box yMin] != $y1
          || [$held_box xMax] != $x2 || [$held_box yMax] != $y2} {
        continue
      }
      odb::dbSBox_destroy $held_box
      if {$horizontal} {
        odb::dbSBox_create $held $layer $x1 $y1 [expr {$px - $gap}] $y2 NONE
        odb::dbSBox_create $held $layer [expr {$px + $gap}] $y1 $x2 $y2 NONE
      } else {
        odb::dbSBox_create $held $layer $x1 $y1 $x2 [expr {$py - $gap}] NONE
        odb::dbSBox_create $held $layer $x1 [expr {$py + $gap}] $x2 $y2 NONE
      }
    }
  }

  # Branch net and its terminal
  set branch_name "metal_branch_[dict size $branch_nets]"
  set branch [odb::dbNet_create $block $branch_name]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch
  }
  set terminal [odb::dbBTerm_create $branch $branch_name]
  $terminal setIoType INPUT
  set terminal_pin [odb::dbBPin_create $terminal]
  if {$horizontal} {
    odb::dbBox_create $terminal_pin $layer [expr {$px - $reach}] [expr {$py - $half}] [expr {$px + $reach}] [expr {$py + $half}]
  } else {
    odb::dbBox_create $terminal_pin $layer [expr {$px - $half}] [expr {$py - $reach}] [expr {$px + $half}] [expr {$py + $reach}]
  }
  $terminal_pin setPlacementStatus PLACED
  dict set branch_nets $name $branch_name
  puts "report: $name keeps its wiring and gains a branch from $layer_name at [expr {double($px) / $dbu}]\
    [expr {double($py) / $dbu}] um to [lmap iterm $pins {[$iterm getInst] getName}]"
}

set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getName] ni $changed && [$net getName] ni [dict values $branch_nets]} {
    hold_net $net 1
    incr held
  }
}
puts "report: $held nets held as special wiring, [llength $changed] nets to route"

# ROUTING
set_routing_layers -signal $::env(METAL_LAYERS)
foreach {layer adjustment} $route_adjustments {
  if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations 0
if {[file exists $::env(STAGE_OUT).drc.rpt]} {
  set report [open $::env(STAGE_OUT).drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "report: $violations router violations on the changed nets"

# A spare pin or a terminal that the router cannot reach with every other wire held is written out, so
# that the edit can be made again without that spare, and the branch drawn elsewhere.
if {$violations > 0} {
  set blamed [blamed $::env(STAGE_OUT).drc.rpt [concat $changed [dict values $branch_nets]]]
  set output [open $::env(STAGE_OUT).avoid w]
  puts $output [join $blamed " "]
  close $output
  error "$violations router violations are left on the changed nets, at [join $blamed {, }]"
}

# ANTENNAS
# No diode can be added, so the router's choice of layers alone must meet the antenna rule.
set antennas 0
foreach name $changed {
  incr antennas [check_antennas -net $name]
}
puts "report: $antennas antenna violations on the changed nets"

# WIRING
# Each changed net's wiring is kept as the list of the wire decoder's steps, which the splice
# encodes again on the patched database.
set wiring {}
set decoder [odb::dbWireDecoder]
set opcodes [dict create]
foreach step {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set odb::dbWireDecoder_$step] $step
}
foreach name $changed {
  set net [$block findNet [expr {[dict exists $branch_nets $name] ? [dict get $branch_nets $name] : $name}]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "changed net $name has no wire after routing"
    }
    continue
  }
  $decoder begin $wire
  set steps {}
  while {[set step [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $step {
      PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      }
      SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      POINT {
        lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      POINT_EXT {
        lappend steps [list point {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      TECH_VIA {
        lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      VIA {
        lappend steps [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      }
      RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      }
      RULE {
        if {[lindex $steps end 0] ne "path"} {
          error "net $name has a wire rule away from the start of a path"
        }
        lset steps end [concat [lindex $steps end] [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      ITERM - BTERM {
      }
      default {
        error "net $name has a wire step $step that the splice does not copy"
      }
    }
  }
  lappend wiring [list $name $steps]
}
set output [open $::env(STAGE_OUT).wires w]
foreach item $wiring {
  puts $output $item
}
close $output

# SPLICE
# The patched database is read in place of the session's, and each changed net gets its new wiring.
# Every other net, and every cell, is as the patched database holds it.
ord::clear
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
time_clock_tree
set tech [ord::get_db_tech]

set encoder [odb::dbWireEncoder]
foreach item $wiring {
  lassign $item name steps
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched database"
  }
  if {[dict exists $rerouted $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[dict exists $branches $name] && ![dict exists $rerouted $name]} {
    $encoder append [$net getWire]
  } elseif {[$net getWire] ne "NULL"} {
    error "changed net $name already has a wire in the patched database"
  } else {
    $encoder begin [odb::dbWire_create $net]
  }
  set junctions [dict create]
  foreach step $steps {
    set values [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        lassign $values layer_name type rule_name
        set layer [$tech findLayer $layer_name]
        if {$rule_name eq ""} {
          $encoder newPath $layer $type
        } else {
          set rule [$block findNonDefaultRule $rule_name]
          if {$rule eq "NULL"} {
            error "net $name has wire rule $rule_name, which the patched database lacks"
          }
          $encoder newPath $layer $type [$rule getLayerRule $layer]
        }
      }
      junction {
        $encoder newPath [dict get $junctions [lindex $values 0]] [lindex $values 1]
      }
      short {
        $encoder newPathShort [dict get $junctions [lindex $values 0]] [$tech findLayer [lindex $values 1]] [lindex $values 2]
      }
      point {
        dict set junctions [lindex $values end] [$encoder addPoint {*}[lrange $values 0 end-1]]
      }
      tech_via {
        dict set junctions [lindex $values 1] [$encoder addTechVia [$tech findVia [lindex $values 0]]]
      }
      via {
        set via [$block findVia [lindex $values 0]]
        if {$via eq "NULL"} {
          error "via [lindex $values 0] of net $name is not in the patched database"
        }
        dict set junctions [lindex $values 1] [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}$values
      }
    }
  }
  $encoder end
}
puts "report: [llength $wiring] nets spliced into the patched database"

# CELLS
set input [open $patched.places]
set added [llength [$block getInsts]]
set moved {}
foreach line [split [string trim [read $input]] "\n"] {
  lassign $line name location orient master
  set inst [$block findInst $name]
  incr added -1
  if {$inst eq "NULL" || [$inst getLocation] ne $location || [$inst getOrient] ne $orient
      || [[$inst getMaster] getName] ne $master} {
    lappend moved $name
  }
}
close $input
puts "report: $added cells added, [llength $moved] cells removed, moved or resized: [lrange $moved 0 9]"

set antennas [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
puts "report: $antennas antenna violations in the layout"

# Extraction drops the router's patches, so the stage is saved first.
save_stage

# TIMING
extract_wires
source [file join [file dirname [info script]] settings_spare.tcl]

# Late clock arrival at a register in ns, from the setup check at its data pin.
proc clock_arrival {register scene} {
  set ends [find_timing_paths -to [get_pins "$register/D"] -path_delay max -scene $scene -path_group clk]
  if {[llength $ends] == 0} {
    error "no setup check at $register/D"
  }
  return [expr {[[lindex $ends 0] target_clk_arrival] * 1e9 - [get_property [get_clocks clk] period]}]
}

set input [open $patched.registers]
set registers [split [string trim [read $input]] "\n"]
close $input
set mask_registers {}
foreach inst [$block getInsts] {
  if {[string match u_readout.mask_* [$inst getName]] && [$inst findITerm $spare_clock_pin] ne "NULL"} {
    lappend mask_registers [$inst getName]
  }
}
foreach name $registers {
  set register [[$block findInst $name] getName]
  report_checks -path_delay max -scene slow -to [get_pins "$register/D"] -path_group clk -digits 3
  report_checks -path_delay min -scene fast -to [get_pins "$register/D"] -path_group clk -digits 3
  if {![string match "${spare_prefix}_*" $name]} {
    continue
  }

  # FLAG CLOCK
  set leaf [[[$block findInst $name] findITerm $spare_clock_pin] getNet]
  foreach scene {slow fast} {
    set arrival [clock_arrival $register $scene]
    set leaf_arrivals {}
    set loads 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
      if {[[$iterm getMTerm] getName] eq $spare_clock_pin} {
        lappend leaf_arrivals [clock_arrival [[$iterm getInst] getName] $scene]
      }
    }
    set leaf_arrivals [lsort -real $leaf_arrivals]
    set skews {}
    foreach other $mask_registers {
      lappend skews [expr {$arrival - [clock_arrival $other $scene]}]
    }
    set skews [lsort -real $skews]
    set status_skew {}
    foreach other $registers {
      if {$other ne $name} {
        lappend status_skew [format %.3f [expr {$arrival - [clock_arrival [[$block findInst $other] getName] $scene]}]]
      }
    }
    puts [format "report: %s clock arrival %.3f ns at %s, on leaf %s of %d loads, whose arrivals run %.3f to %.3f ns (spread %.3f ns)" \
      $name $arrival $scene [$leaf getName] $loads [lindex $leaf_arrivals 0] [lindex $leaf_arrivals end] \
      [expr {[lindex $leaf_arrivals end] - [lindex $leaf_arrivals 0]}]]
    puts [format "report: %s skew at %s: %s ns to the status bit's register, %.3f to %.3f ns to %d mask registers" \
      $name $scene [join $status_skew ", "] [lindex $skews 0] [lindex $skews end] [llength $skews]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slack "metal-only change"
