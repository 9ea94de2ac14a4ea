source [file join [file dirname [info script]] open.tcl]

proc micron {value} {
  expr {$value / double($::dbu)}
}

proc master_area {master} {
  expr {[micron [$master getWidth]] * [micron [$master getHeight]]}
}

# CELL AREA
set scan_area [master_area [[ord::get_db] findMaster $scan_flop]]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  if {[$master getName] in $plain_flops} {
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    set area $scan_area
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The die is aspect times as wide as tall, and the core less the macros holds the cells at the target
# utilization. A speed grade keeps the outline of the release it drops in for, given as die_size.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set row_height [micron [$found getHeight]]
    set site_width [micron [$found getWidth]]
  }
}
lassign $core_margin margin_x margin_y
if {[info exists die_size]} {
  lassign $die_size die_width full_height
  set core_rows [expr {int(round(($full_height - 2 * $margin_y) / $row_height))}]
} else {
  set core_needed [expr {$cell_area / $utilization + $macro_area}]
  set linear [expr {2 * $margin_x + 2 * $aspect * $margin_y}]
  set constant [expr {4 * $margin_x * $margin_y - $core_needed}]
  set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]
  set core_rows [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
  set full_height [expr {$core_rows * $row_height + 2 * $margin_y}]
  set die_width [expr {round($aspect * $full_height * 200) / 200.0}]
}
set core_sites [expr {int(($die_width - 2 * $margin_x) / $site_width)}]
# The north neighbour is owed at least its share of the height, so the cut is rounded up to whole rows.
# The small offset keeps a share that falls exactly on a row from taking one more.
set cut_rows [expr {int(ceil($north_cut * $full_height / $row_height - 1e-6))}]
set die_height [expr {$full_height - $cut_rows * $row_height}]
set core_box [list $margin_x $margin_y [expr {$margin_x + $core_sites * $site_width}] [expr {$die_height - $margin_y}]]
lassign $core_box core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

puts [format "report: cell area %.1f um2, of which %.1f um2 from scan flops" $cell_area $scan_growth]
puts [format "report: macro area %.1f um2 in %d macros" $macro_area $macro_count]
puts [format "report: revision A die %.3f x %.3f um" $die_width $full_height]
puts [format "report: die %.3f x %.3f um, %d rows cut from the north" $die_width $die_height $cut_rows]
puts [format "report: north strip %.2f um, %.2f %% of the revision A height" \
  [expr {$cut_rows * $row_height}] [expr {100 * $cut_rows * $row_height / $full_height}]]
puts [format "report: core %.3f x %.3f um" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts [format "report: utilization %.2f %%" [expr {100 * $cell_area / ($core_area - $macro_area)}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box

# TRACKS
make_tracks
lassign $track_pitch track_x track_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_x -y_pitch $track_y -x_offset 0 -y_offset 0
}

# MACROS
proc find_macro {path master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no macro master $master_name"
  }
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] eq $master && [$inst getName] eq $path} {
      return $inst
    }
  }
  error "no instance $path of $master_name"
}

# Locations go onto the site and row grid, away from the core edge that the row faces.
proc place_macro_at {inst x y orient {round round}} {
  global core_lx core_ly site_width row_height dbu
  set x [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
  set rows [expr {($y - $core_ly) / $row_height}]
  set y [expr {$core_ly + [tcl::mathfunc::$round [expr {round($rows * 1e6) / 1e6}]] * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-34s %-34s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

proc row_macros {row} {
  lmap {path master} $row { find_macro $path $master }
}

proc macro_size {inst} {
  list [micron [[$inst getMaster] getWidth]] [micron [[$inst getMaster] getHeight]]
}

proc row_length {insts} {
  set length [expr {($::macro_spacing) * ([llength $insts] - 1)}]
  foreach inst $insts {
    set length [expr {$length + [lindex [macro_size $inst] 0]}]
  }
  return $length
}

set south [row_macros $south_row]
set north [row_macros $north_row]
set upper [row_macros $pair_upper]
set lower [row_macros $pair_lower]
foreach row [list $south $north] {
  if {$core_lx + 2 * $edge_channel + [row_length $row] > $core_ux} {
    error "an edge row of [format %.1f [row_length $row]] um does not fit the core, so the row must be split"
  }
}

# South row, pins facing north.
set x [expr {$core_lx + $edge_channel}]
set south_top 0.0
foreach inst $south {
  lassign [macro_size $inst] width height
  place_macro_at $inst $x [expr {$core_ly + $edge_channel}] MX ceil
  set south_top [expr {max($south_top, $core_ly + $edge_channel + $height)}]
  set x [expr {$x + $width + $macro_spacing}]
}

# North row, pins facing south, in pipeline order from the west.
set x [expr {$core_lx + $edge_channel}]
set north_bottom $core_uy
foreach inst $north {
  lassign [macro_size $inst] width height
  set y [expr {$core_uy - $edge_channel - $height}]
  place_macro_at $inst $x $y R0 floor
  set north_bottom [expr {min($north_bottom, $y)}]
  set x [expr {$x + $width + $macro_spacing}]
}

# Middle pair, back to back halfway between the rows.
set middle [expr {($south_top + $north_bottom) / 2}]
foreach row [list $upper $lower] orient {MX R0} {
  set x [expr {$core_ux - $pair_east_gap - [row_length $row]}]
  foreach inst $row {
    lassign [macro_size $inst] width height
    if {$orient eq "MX"} {
      set y [expr {$middle + $pair_gap / 2}]
    } else {
      set y [expr {$middle - $pair_gap / 2 - $height}]
    }
    place_macro_at $inst $x $y $orient
    set x [expr {$x + $width + $macro_spacing}]
  }
}

set placed [llength [concat $south $north $upper $lower]]
if {$placed != $macro_count} {
  error "$placed macros placed of $macro_count in the netlist"
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [concat $south $north $upper $lower] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# PINS
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
      lappend bits $name
      continue
    }
    for {set i 0} {[$::block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
      lappend bits "$name\[$i\]"
    }
    if {$i == 0} {
      error "no port $name"
    }
  }
  return $bits
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

set band_low [expr {[lindex $side_band 0] * $full_height}]
set band_high [expr {[lindex $side_band 1] * $full_height}]
set ceiling [expr {$pin_ceiling * $full_height}]
foreach names [list $west_pins $east_pins] x [list [expr {$pin_depth / 2}] [expr {$die_width - $pin_depth / 2}]] {
  set bits [port_bits $names]
  set pitch [expr {($band_high - $band_low) / [llength $bits]}]
  set i 0
  foreach bit $bits {
    set y [snap [expr {$band_low + ($i + 0.5) * $pitch}] $track_y]
    if {$y >= $ceiling} {
      error "pin $bit at $y um lies above the ceiling"
    }
    place_pin -pin_name $bit -layer $side_layer -location [list $x $y] -pin_size [list $pin_depth 0.2]
    incr i
  }
}

set bits [port_bits $south_pins]
set i 0
foreach bit $bits {
  set x [snap [expr {$die_width - $south_east_offset - ([llength $bits] - 1 - $i) * $south_pitch}] $track_x]
  place_pin -pin_name $bit -layer $edge_layer -location [list $x [expr {$pin_depth / 2}]] -pin_size [list 0.2 $pin_depth]
  incr i
}

set bits [port_bits $north_pins]
set i 0
foreach bit $bits {
  set x [snap [expr {$die_width / 2 + ($i - ([llength $bits] - 1) / 2.0) * $north_pitch}] $track_x]
  place_pin -pin_name $bit -layer $edge_layer -location [list $x [expr {$die_height - $pin_depth / 2}]] -pin_size [list 0.2 $pin_depth]
  incr i
}

save_stage
