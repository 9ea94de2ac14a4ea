source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
time_clock_tree

# PATCH
set input [open $::env(ECO_PATCH)]
set patch {}
foreach line [split [read $input] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend patch $line
  }
}
close $input

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names $name, which the layout lacks"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "the patch names $name/$pin, which the layout lacks"
  }
  return $iterm
}

# The net that a patch driver stands for, given as an instance and pin or as an input port.
proc driver_net {name pin} {
  if {$name eq "port"} {
    set net [[[ord::get_db_block] findBTerm $pin] getNet]
  } else {
    set net [[find_iterm $name $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "the patch driver $name/$pin drives no net in the layout"
  }
  return $net
}

# Legalizes the cells that the ECO made, with every cell of the release locked in its place.
proc place_new_cells {} {
  global max_displacement start_places
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal loads of a net, antenna diodes aside.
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

# ROUTING STATE
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# NEW CELLS
set added {}
set added_masters [dict create]
set touched [dict create]
foreach line $patch {
  if {[lindex $line 0] eq "add"} {
    lassign $line kind name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [odb::dbNet_create $block "${name}_[[$iterm getMTerm] getName]"]
        $iterm connect $net
        dict set touched [$net getName] 1
      }
    }
    lappend added $name
    dict set added_masters $name $master_name
  }
}

# CONNECTIONS
# Each changed load leaves its old net, whose driver the patch removes unless other loads remain.
set old_nets {}
set neighbours [dict create]
foreach line $patch {
  switch [lindex $line 0] {
    connect {
      lassign $line kind name pin source source_pin
      set net [driver_net $source $source_pin]
      [find_iterm $name $pin] connect $net
      dict set touched [$net getName] 1
      dict lappend neighbours $name $source
    }
    load {
      lassign $line kind name pin source source_pin
      set iterm [find_iterm $name $pin]
      set old [$iterm getNet]
      set net [driver_net $source $source_pin]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] 1
      if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        dict set touched [$old getName] 1
      }
      dict lappend neighbours $source $name
    }
  }
}

# SHARED BUFFERS
# A patch buffer on a driver whose net is already at the fanout limit in this revision takes over one
# of that net's own functional loads, the one with the most slack, so that the driver keeps to the
# limit. Scan pins are left out, so that the chains stay as they were stitched.
foreach line $patch {
  if {[lindex $line 0] ne "share"} {
    continue
  }
  set buffer [find_inst [lindex $line 1]]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  if {[net_loads $input_net] <= $::env(ECO_FANOUT_LIMIT)} {
    continue
  }
  set best ""
  set best_slack ""
  foreach iterm [$input_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match eco_* [$inst getName]] \
        || [[$inst getMaster] getName] eq $antenna_diode || [[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      set slack 1e9
    }
    if {$best eq "" || $slack > $best_slack} {
      set best $iterm
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    error "no load of [$input_net getName] to move behind [lindex $line 1]"
  }
  $best disconnect
  $best connect $output_net
  dict set touched [$input_net getName] 1
  puts "report: [[$best getInst] getName] moved behind [lindex $line 1], which keeps [$input_net getName] to $::env(ECO_FANOUT_LIMIT) loads"
}

# DEAD CELLS
# The patch lists the cells that die in either revision, and those of this one go, with every buffer,
# inverter or antenna diode that only they kept busy. A listed cell that still drives a load here is
# an error. Nets are held by name, as a handle dies with its net.
set dead {}
foreach line $patch {
  if {[lindex $line 0] eq "remove" && [$block findInst [lindex $line 1]] ne "NULL"} {
    lappend dead [lindex $line 1]
  }
}
set removed {}
set free_spots {}
set nets $old_nets
foreach name $dead {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [net_loads $net] > 0 || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    set driver_name [$driver getName]
    set driver_master [[$driver getMaster] getName]
    if {$driver_name ni $dead && ![string match $tree_buffers $driver_master] \
        && ![string match $tree_inverters $driver_master]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend removed $driver_name
    set box [$driver getBBox]
    lappend free_spots [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    odb::dbInst_destroy $driver
  }
  foreach iterm [$net getITerms] {
    set diode [$iterm getInst]
    lappend removed [$diode getName]
    odb::dbInst_destroy $diode
  }
  dict unset touched $net_name
  odb::dbNet_destroy $net
}
set kept {}
foreach name $dead {
  if {$name ni $removed} {
    lappend kept $name
  }
}
if {[llength $kept] > 0} {
  error "[llength $kept] cells of the patch still drive loads in the layout: [lrange $kept 0 9]"
}
puts "report: [llength $added] cells added, [llength $removed] cells removed: [lsort $removed]"

# PLACEMENT
# Each new cell starts at the mean of the cells and placed new cells that it connects to, and the
# legalizer then takes it to the nearest free sites. Every other cell is locked meanwhile.
set loads_of [dict create]
foreach name [dict keys $neighbours] {
  foreach other [dict get $neighbours $name] {
    if {$other in $added} {
      dict lappend loads_of $other $name
    }
  }
}
foreach name [dict keys $loads_of] {
  dict lappend neighbours $name {*}[dict get $loads_of $name]
}
set centres [dict create]
foreach round {1 2 3 4 5 6 7 8} {
  foreach name $added {
    set x 0
    set y 0
    set count 0
    foreach other [dict get $neighbours $name] {
      if {$other in $added} {
        if {![dict exists $centres $other]} {
          continue
        }
        lassign [dict get $centres $other] other_x other_y
      } elseif {$other ne "port"} {
        set box [[find_inst $other] getBBox]
        set other_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set other_y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      incr x $other_x
      incr y $other_y
      incr count
    }
    if {$count > 0} {
      dict set centres $name [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

# The removed logic sat where the placer put it for these same registers, so each new cell first takes
# the free spot of a removed cell nearest its mean, while spots last.
foreach name $added {
  lassign [dict get $centres $name] x y
  set best -1
  set best_distance 0
  set index 0
  foreach spot $free_spots {
    set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best >= 0} {
    lassign [lindex $free_spots $best] x y
    set free_spots [lreplace $free_spots $best $best]
  }
  set inst [find_inst $name]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
place_new_cells
global_connect
check_placement -verbose

# ROUTING
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "report: [dict size $touched] nets rerouted: [lrange [lsort [dict keys $touched]] 0 9]"
set violations [route_and_count]
puts "report: $violations router violations after the functional ECO"

# NEW LOGIC TIMING
# Synthesis sized the new logic without the layout's wires, so it is repaired again on the extracted
# wires. Every other cell and net is held, so that only new cells change and only new nets get buffers.
extract_wires
report_slack "functional ECO before repair"
report_checks -path_delay max -scene slow -through [get_nets eco_*] -path_group clk -digits 3
global_route -start_incremental
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_*]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets eco_*]
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach name $held_cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 1
}

set resized {}
foreach name $added {
  set master [[[find_inst $name] getMaster] getName]
  if {$master ne [dict get $added_masters $name]} {
    lappend resized "$name $master"
  }
}
puts "report: [llength $resized] new cells resized: $resized"
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [$inst getName] ni $added} {
    lappend buffers [$inst getName]
  }
}
puts "report: [llength $buffers] buffers added on new nets: $buffers"

place_new_cells
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
set violations [route_and_count]
puts "report: $violations router violations after repair"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
puts "report: [llength $moved] cells of the release moved: [lrange $moved 0 9]"

# Extraction drops the router's patches, so the stage is saved first.
save_stage

# TIMING
extract_wires
report_checks -path_delay max -scene slow -through [get_nets eco_*] -path_group clk -digits 3
report_checks -path_delay min -scene fast -through [get_nets eco_*] -path_group clk -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slack "functional ECO"
