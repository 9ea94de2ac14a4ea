source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] settings_spare.tcl]
time_clock_tree

# The clock leaf is judged on the released wires, which are extracted beside the start.
set stage_out $::env(STAGE_OUT)
set ::env(STAGE_OUT) [file rootname $::env(STAGE_IN)]
extract_wires
set ::env(STAGE_OUT) $stage_out

# PATCH
set input [open $::env(METAL_PATCH)]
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

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# The net that a patch driver stands for, given as an instance and pin or as an input port.
proc driver_net {name pin} {
  if {$name eq "port"} {
    set net [[[ord::get_db_block] findBTerm $pin] getNet]
  } else {
    set net [[find_iterm [find_inst $name] $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "the patch driver $name/$pin drives no net in the layout"
  }
  return $net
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

# Late clock arrival at a register in ns, from the setup check at its data pin.
proc clock_arrival {register scene} {
  set ends [find_timing_paths -to [get_pins "$register/D"] -path_delay max -scene $scene -path_group clk]
  if {[llength $ends] == 0} {
    error "no setup check at $register/D"
  }
  return [expr {[[lindex $ends 0] target_clk_arrival] * 1e9 - [get_property [get_clocks clk] period]}]
}

# Arrivals at the registers of a clock leaf, earliest and latest.
proc leaf_spread {net scene} {
  global spare_clock_pin
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $spare_clock_pin} {
      lappend arrivals [clock_arrival [[$iterm getInst] getName] $scene]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [format "%.3f to %.3f ns, spread %.3f ns" [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc microns {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# The nets that carry the same value as a net: the net and every net below it through buffers, and,
# when asked, through pairs of inverters.
proc buffer_tree {net with_inverters} {
  global tree_buffers tree_inverters
  set nets [list [list $net 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] current parity
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match $tree_buffers $master]} {
        set next $parity
      } elseif {$with_inverters && [string match $tree_inverters $master]} {
        set next [expr {1 - $parity}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $next]
        }
      }
    }
  }
  set tree {}
  foreach item $nets {
    if {[lindex $item 1] == 0} {
      lappend tree [lindex $item 0]
    }
  }
  return $tree
}

# The box round a net's pins, which a rectilinear Steiner tree of the net fills, and the distance
# from a point to it: the wire that a new load of the net needs at best.
proc net_box {net} {
  set box ""
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
    }
  }
  return $box
}

proc box_distance {box point} {
  lassign $box x1 y1 x2 y2
  lassign $point x y
  return [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
}

# The distance from a point to the nearest pin of a net.
proc net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set length [distance [centre [$iterm getInst]] $point]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

# Of the nets of a tree, those that reach a register pin of the given name, when a pin is given.
proc tree_leaves {tree pin} {
  global tree_buffers
  set leaves {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {$pin eq "" || ([[$iterm getMTerm] getName] eq $pin && ![string match $tree_buffers [$master getName]])} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Wiring above the change's own layers, which must stay as released.
set metal_top_layer [lindex [split $::env(METAL_LAYERS) -] 1]
set top_level [[[ord::get_db_tech] findLayer $metal_top_layer] getRoutingLevel]

proc high_wiring {net} {
  global top_level
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > $top_level} {
      return 1
    }
  }
  return 0
}

# The drive strength of a cell: the number that the kit's cell names end in, or 1.
proc drive_strength {master} {
  if {[regexp {_([0-9]+)$} $master -> strength] && $strength > 0} {
    return $strength
  }
  return 1
}

# The drive strength of a net's driver.
proc net_drive {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [drive_strength [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 1
}

# The nearest net of a tree that has a free load, or failing that the nearest net. A clock or reset
# leaf (a pin given) is reached at its nearest pin. A data net is reached at the box round its pins,
# and the distance counts divided by the net driver's strength, so that a new load goes to the
# strongest copy of the value within reach rather than to a weak gate that also drives a path.
proc nearest_net {tree point pin} {
  global spare_fanout_limit
  set best ""
  set best_full ""
  foreach net [tree_leaves $tree $pin] {
    set length [expr {$pin eq "" ? [box_distance [net_box $net] $point] : [net_distance $net $point]}]
    set cost [expr {$pin eq "" ? double($length) / [net_drive $net] : $length}]
    if {[net_loads $net] < $spare_fanout_limit} {
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $net $length $cost]
      }
    } elseif {$best_full eq "" || $cost < [lindex $best_full 2]} {
      set best_full [list $net $length $cost]
    }
  }
  return [lrange [expr {$best ne "" ? $best : $best_full}] 0 1]
}

# START
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set output [open $::env(STAGE_OUT).places w]
dict for {name place} $start_places {
  puts $output [list $name {*}$place]
}
close $output

# FREE SPARES
# A spare is free while its output is open and its tie nets, which lose pins when it is taken, lie
# below the held layers. Tie cells stay as they are, and so do the spares that an earlier attempt
# could not route to.
set avoided [expr {[info exists ::env(METAL_AVOID)] ? $::env(METAL_AVOID) : {}}]
set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match "${spare_prefix}_*" [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master in [list [lindex $spare_low_tie 1] [lindex $spare_high_tie 1]]} {
    continue
  }
  incr spare_count
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [high_wiring [$iterm getNet]]} {
      set open 0
    }
  }
  if {$open && [$inst getName] ni $avoided} {
    dict lappend free $master [$inst getName]
  }
}
puts "report: [llength [concat {*}[dict values $free]]] of $spare_count spare cells free, [llength $avoided] avoided"

# NEW CELLS
set types [dict create]
set flops {}
foreach line $patch {
  switch [lindex $line 0] {
    flop - gate {
      dict set types [lindex $line 1] [lindex $line 2]
      if {[lindex $line 0] eq "flop"} {
        lappend flops [lindex $line 1]
      }
    }
  }
}

# CRITICALITY
# A connection weighs more the less setup slack its release driver has, so that the new cells of the
# tightest paths sit close to their drivers. A new gate passes on the weight of its heaviest input,
# and a new register's output weighs one.
set critical_slack 0.5         ;# ns of setup slack below which a driver's weight rises
set critical_weight 10.0       ;# extra weight of a driver with no slack left

proc driver_weight {name pin} {
  global critical_slack critical_weight
  if {$name eq "port"} {
    return 1.0
  }
  set slack [get_property [get_pins -quiet "[[find_inst $name] getName]/$pin"] slack_max]
  if {![string is double -strict $slack]} {
    return 1.0
  }
  return [expr {1.0 + $critical_weight * min(1.0, max(0.0, ($critical_slack - $slack) / $critical_slack))}]
}

set weights [dict create]
foreach name [dict keys $types] {
  dict set weights $name 1.0
}
foreach round [dict keys $types] {
  foreach line $patch {
    if {[lindex $line 0] eq "connect" && [lindex $line 1] ni $flops} {
      lassign $line kind name pin source source_pin
      set weight [expr {[dict exists $types $source] ? [dict get $weights $source] : [driver_weight $source $source_pin]}]
      dict set weights $name [expr {max([dict get $weights $name], $weight)}]
    }
  }
}

# Each neighbour of a new cell, with the weight of the connection.
set neighbours [dict create]
foreach name [dict keys $types] {
  dict set neighbours $name {}
}
foreach line $patch {
  lassign $line kind name pin source source_pin
  switch $kind {
    connect {
      if {[dict exists $types $source]} {
        set weight [dict get $weights $source]
        dict lappend neighbours $source [list $name $weight]
      } else {
        set weight [driver_weight $source $source_pin]
      }
      dict lappend neighbours $name [list $source $weight $source_pin]
    }
    load {
      dict lappend neighbours $source [list $name [dict get $weights $source]]
    }
  }
}

# The placed neighbours of a new cell, each a weight with the boxes where it can be joined: a new
# cell's spare, a release register that the cell loads, or for a release driver the box round the pins
# of each net that carries its value (through buffers and pairs of inverters), with its net driver's
# strength as the divisor of the distance, as the connection itself is chosen.
set source_places_seen [dict create]
proc source_places {source source_pin} {
  global source_places_seen
  if {[dict exists $source_places_seen "$source $source_pin"]} {
    return [dict get $source_places_seen "$source $source_pin"]
  }
  set places {}
  foreach net [buffer_tree [driver_net $source $source_pin] 1] {
    lappend places [list [net_box $net] [net_drive $net]]
  }
  dict set source_places_seen "$source $source_pin" $places
  return $places
}

proc cell_box {inst} {
  lassign [centre $inst] x y
  return [list $x $y $x $y]
}

proc neighbour_points {name} {
  global types assigned neighbours
  set points {}
  foreach item [dict get $neighbours $name] {
    lassign $item other weight source_pin
    if {[dict exists $types $other]} {
      if {[dict exists $assigned $other]} {
        lappend points [list $weight [list [list [cell_box [find_inst [dict get $assigned $other]]] 1]]]
      }
    } elseif {$other ne "port" && $source_pin ne ""} {
      lappend points [list $weight [source_places $other $source_pin]]
    } elseif {$other ne "port"} {
      lappend points [list $weight [list [list [cell_box [find_inst $other]] 1]]]
    }
  }
  return $points
}

# The weighted length from a place to a neighbour, at the nearest of its places.
proc point_length {x y point} {
  lassign $point weight places
  set best ""
  foreach place $places {
    lassign $place box drive
    set length [expr {double([box_distance $box [list $x $y]]) / $drive}]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return [expr {$weight * $best}]
}

# The spare of the list with the least weighted wire to the points.
proc best_spare {candidates points} {
  set best ""
  foreach spare $candidates {
    lassign [centre [find_inst $spare]] x y
    set cost 0.0
    foreach point $points {
      set cost [expr {$cost + [point_length $x $y $point]}]
    }
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $spare $cost]
    }
  }
  return [lindex $best 0]
}

# Each new cell first takes the best free spare of its type, those with the most placed neighbours
# going first. Rounds follow in which each cell moves to a better free spare, with all its neighbours
# placed, until none moves.
set assigned [dict create]
while {[dict size $assigned] < [dict size $types]} {
  set pick ""
  foreach name [dict keys $types] {
    if {![dict exists $assigned $name]} {
      set points [neighbour_points $name]
      if {$pick eq "" || [llength $points] > [llength [lindex $pick 1]]} {
        set pick [list $name $points]
      }
    }
  }
  lassign $pick name points
  if {[llength $points] == 0} {
    error "new cell $name connects to no placed cell"
  }
  set master [dict get $types $name]
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "no free spare $master is left for $name"
  }
  set spare [best_spare [dict get $free $master] $points]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
  dict set assigned $name $spare
}
for {set round 1} {$round <= 8} {incr round} {
  set moves 0
  foreach name [lsort [dict keys $types]] {
    set master [dict get $types $name]
    set current [dict get $assigned $name]
    set spare [best_spare [concat [list $current] [dict get $free $master]] [neighbour_points $name]]
    if {$spare ne $current} {
      dict set free $master [concat [lsearch -all -inline -not -exact [dict get $free $master] $spare] [list $current]]
      dict set assigned $name $spare
      incr moves
    }
  }
  if {$moves == 0} {
    break
  }
}

# Cells joined by heavy connections hold each other in place, so single moves can stop short: rounds
# follow in which a cell moves to any free spare of its type, or swaps spares with a new cell of its
# type, with its new neighbours following it to their best spares, kept when the whole patch's
# weighted wire falls.
proc patch_cost {} {
  global assigned
  set cost 0.0
  dict for {name spare} $assigned {
    lassign [centre [find_inst $spare]] x y
    foreach point [neighbour_points $name] {
      set cost [expr {$cost + [point_length $x $y $point]}]
    }
  }
  return $cost
}

proc new_neighbours {name} {
  global types neighbours
  set result {}
  foreach item [dict get $neighbours $name] {
    set other [lindex $item 0]
    if {[dict exists $types $other] && $other ne $name && $other ni $result} {
      lappend result $other
    }
  }
  return $result
}

proc take_spare {name spare} {
  global assigned free types
  set master [dict get $types $name]
  set current [dict get $assigned $name]
  if {$spare ne $current} {
    dict set free $master [concat [lsearch -all -inline -not -exact [dict get $free $master] $spare] [list $current]]
    dict set assigned $name $spare
  }
}

for {set round 1} {$round <= 8} {incr round} {
  set best [list "" [patch_cost]]
  set start_assigned $assigned
  set start_free $free
  foreach name [lsort [dict keys $types]] {
    set master [dict get $types $name]
    set swaps {}
    foreach other [lsort [dict keys $types]] {
      if {$other ne $name && [dict get $types $other] eq $master} {
        lappend swaps $other
      }
    }
    foreach spare [concat [dict get $start_free $master] $swaps] {
      if {[dict exists $types $spare]} {
        set other $spare
        set spare [dict get $assigned $other]
        dict set assigned $other [dict get $assigned $name]
        dict set assigned $name $spare
      } else {
        take_spare $name $spare
      }
      foreach follower [new_neighbours $name] {
        set master [dict get $types $follower]
        take_spare $follower [best_spare [concat [list [dict get $assigned $follower]] [dict get $free $master]] \
          [neighbour_points $follower]]
      }
      set cost [patch_cost]
      if {$cost < [lindex $best 1] - 1e-6} {
        set best [list $assigned $cost $free]
      }
      set assigned $start_assigned
      set free $start_free
    }
  }
  if {[lindex $best 0] eq ""} {
    break
  }
  lassign $best assigned cost free
  puts "report: placement round $round moves cells with their neighbours, weighted wire [microns $cost] um"
}
dict for {name spare} $assigned {
  lassign [[find_inst $spare] getLocation] spare_x spare_y
  set links {}
  lassign [centre [find_inst $spare]] x y
  foreach point [neighbour_points $name] {
    set weight [lindex $point 0]
    lappend links [format "%.0f um (weight %.1f)" [microns [expr {[point_length $x $y $point] / $weight}]] $weight]
  }
  puts "report: spare $spare ([dict get $types $name]) at [microns $spare_x] [microns $spare_y] um takes $name,\
    [join $links ", "] from its neighbours"
}

# HOLDS
# Spares, their ties and some trees are held against repair. The hold is lifted for the edit and put
# back after it.
set held_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_insts [$inst getName]
    $inst setDoNotTouch 0
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# CONNECTIONS
# A spare input leaves its tie net for the patch's net. A release driver may be stood for by any net
# below it through buffers, and the nearest with a free load is taken.
set touched [dict create]
set tie_nets [dict create]
set grown [dict create]
set shrunk [dict create]
set output_nets [dict create]

proc output_net {name} {
  global assigned output_nets touched block
  set inst [find_inst [dict get $assigned $name]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [[$iterm getMTerm] getName]
    }
  }
  set iterm [find_iterm $inst $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
    dict set touched [$net getName] 1
    dict set output_nets $name [$net getName]
  }
  return [$iterm getNet]
}

proc join_pin {iterm net} {
  global touched tie_nets grown shrunk spare_prefix
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
    dict set shrunk [$old getName] 1
    foreach other [$old getITerms] {
      if {[$other isOutputSignal] && [string match "${spare_prefix}_*_tie*" [[$other getInst] getName]]} {
        dict set tie_nets [$old getName] 1
      }
    }
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  dict lappend grown [$net getName] $iterm
  return $old
}

set registers {}
set leaves {}
set joins {}
foreach line $patch {
  switch [lindex $line 0] {
    register {
      lappend registers [lindex $line 1]
    }
    connect - clock - reset {
      lassign $line kind name pin source source_pin
      set inst [find_inst [dict get $assigned $name]]
      set iterm [find_iterm $inst $pin]
      if {[dict exists $types $source]} {
        set net [output_net $source]
        set length [net_distance $net [centre $inst]]
      } else {
        set leaf_pin [dict get [list connect "" clock $spare_clock_pin reset $spare_reset_pin] $kind]
        set tree [buffer_tree [driver_net $source $source_pin] 1]
        lassign [nearest_net $tree [centre $inst] $leaf_pin] net length
        if {$net eq ""} {
          error "no net below $source/$source_pin reaches a $leaf_pin pin for $name"
        }
        if {$kind ne "connect" && [net_loads $net] >= $spare_fanout_limit} {
          error "no $kind leaf below $source/$source_pin has a free load for $name"
        }
        if {$kind eq "clock"} {
          puts "report: clock leaf [$net getName] before the change: [leaf_spread $net slow] at slow,\
            [leaf_spread $net fast] at fast"
        }
        if {$kind ne "connect"} {
          lappend leaves [list $kind $net [net_loads $net] [microns $length]]
          lappend joins [list [$inst getName] $pin [$net getName]]
        }
      }
      set old [join_pin $iterm $net]
      puts "report: [$inst getName]/$pin ($name) joins [$net getName] at [microns $length] um,\
        leaving [expr {$old eq "NULL" ? "no net" : [$old getName]}]"
    }
    load {
      lassign $line kind name pin source source_pin
      set iterm [find_iterm [find_inst $name] $pin]
      if {[dict exists $types $source]} {
        set net [output_net $source]
      } else {
        set net [lindex [nearest_net [buffer_tree [driver_net $source $source_pin] 1] [centre [find_inst $name]] ""] 0]
      }
      set old [join_pin $iterm $net]
      puts "report: $name/$pin is cut from [$old getName] and joined to [$net getName]"
    }
  }
}
foreach name $flops {
  lappend registers [dict get $assigned $name]
}

# SHARED BUFFERS
# A release net that the patch would take over the fanout limit gets the nearest free spare buffer,
# which takes the patch's new loads and the net's own load with the most slack. Scan pins stay where
# they were stitched.
foreach {type master count} $spare_cells {
  if {$type eq "buf4"} {
    set buffer_master $master
  }
}
set buffers {}
foreach net_name [dict keys $grown] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [net_loads $net] <= $spare_fanout_limit || [dict exists $output_nets $net_name]} {
    continue
  }
  set moved [dict get $grown $net_name]
  set x 0
  set y 0
  foreach iterm $moved {
    lassign [centre [$iterm getInst]] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set mean [list [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]]
  set best ""
  foreach spare [expr {[dict exists $free $buffer_master] ? [dict get $free $buffer_master] : {}}] {
    set length [distance [centre [find_inst $spare]] $mean]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $spare $length]
    }
  }
  if {$best eq ""} {
    error "no free spare buffer is left for $net_name, which the patch takes over the fanout limit"
  }
  set buffer [find_inst [lindex $best 0]]
  lappend buffers [$buffer getName]
  dict set free $buffer_master [lsearch -all -inline -not -exact [dict get $free $buffer_master] [$buffer getName]]
  set best_load ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $iterm in $moved || [string match "${spare_prefix}_*" [$inst getName]]
        || [[$inst getMaster] getName] eq $antenna_diode || [[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    set slack [get_property [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {![string is double -strict $slack]} {
      set slack 1e9
    }
    if {$best_load eq "" || $slack > [lindex $best_load 1]} {
      set best_load [list $iterm $slack]
    }
  }
  if {$best_load eq ""} {
    error "no load of $net_name can move behind a spare buffer"
  }
  lappend moved [lindex $best_load 0]
  set output [odb::dbNet_create $block "[$buffer getName]_X"]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  dict set shrunk $net_name 1
  join_pin [find_iterm $buffer A] $net
  [find_iterm $buffer X] connect $output
  dict set touched [$output getName] 1
  puts "report: spare buffer [$buffer getName] takes [llength $moved] loads of $net_name, which keeps it to\
    [net_loads $net] loads: [lmap iterm $moved {[$iterm getInst] getName}]"
}

# TIE NETS
# A tie net left without a load goes, and its tie cell's output is left open like an unused spare's.
foreach name [dict keys $tie_nets] {
  set net [$block findNet $name]
  if {[net_loads $net] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    puts "report: tie net $name has no load left and is removed"
  }
}

foreach name $held_insts {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# FANOUT
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_loads $net] > $spare_fanout_limit} {
    error "net $name drives [net_loads $net] loads, over the limit of $spare_fanout_limit"
  }
}

# CHANGED NETS
# A release net that only gains pins keeps its wiring, and the router adds branches to it, so that the
# release paths through it keep their wire. Every other changed net is routed again whole, on the
# layers of the change alone, which a net with wiring above them may not need.
set output [open $::env(STAGE_OUT).nets w]
set branches {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" && [dict exists $grown $name] && ![dict exists $shrunk $name]} {
    lappend branches $name
  } elseif {[high_wiring $net]} {
    error "changed net $name has wiring above $metal_top_layer and loses a pin"
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $output $name
}
close $output
set output [open $::env(STAGE_OUT).branches w]
foreach name $branches {
  foreach iterm [dict get $grown $name] {
    puts $output [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
close $output
puts "report: [dict size $touched] nets changed: [lsort [dict keys $touched]]"
puts "report: [llength $branches] of them keep their wiring and gain branches: $branches"

set output [open $::env(STAGE_OUT).spares w]
foreach spare [lsort [concat [dict values $assigned] $buffers]] {
  puts $output $spare
}
close $output

set output [open $::env(STAGE_OUT).joins w]
foreach join $joins {
  puts $output $join
}
close $output

set output [open $::env(STAGE_OUT).registers w]
foreach name [lsort $registers] {
  puts $output $name
}
close $output
foreach leaf $leaves {
  lassign $leaf kind net loads length
  puts "report: $kind leaf [$net getName] had $loads loads and takes the flop at $length um"
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] || [lindex [dict get $start_places $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
puts "report: [expr {[llength [$block getInsts]] - [dict size $start_places]}] cells added, $moved moved or new"
save_stage
