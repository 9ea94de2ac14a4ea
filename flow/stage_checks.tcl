source [file join [file dirname [info script]] open.tcl]

set failures 0
proc verdict {name faults} {
  if {[llength $faults]} {
    puts "check: $name FAIL"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    incr ::failures
  } else {
    puts "check: $name pass"
  }
}

# CONSTRAINTS
verdict "every constraint matches" [lsearch -all -inline -regexp [split $sdc_messages "\n"] {(?i)warning|error}]

with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
}
verdict "every endpoint constrained" [lsearch -all -inline -not -regexp [split $gaps "\n"] {^\s*$}]

# MACROS
set faults {}
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict "macros legal ([llength $macros])" $faults

# SUPPLIES
set faults {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$pin getMTerm] getName] has no supply"
    }
  }
}
# Every Metal4 supply pin of a macro needs a via of its own net from the straps above.
set vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set via [$wire getBlockVia]
      if {[$wire isVia] && $via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal4"} {
        dict lappend vias $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
foreach inst $macros {
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] origin_x origin_y
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [[$pin getNet] getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set low [$box yMin]
        set high [$box yMax]
        if {[$inst getOrient] eq "MX"} {
          lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
        }
        set x0 [expr {$origin_x + [$box xMin]}]
        set x1 [expr {$origin_x + [$box xMax]}]
        set y0 [expr {$origin_y + $low}]
        set y1 [expr {$origin_y + $high}]
        set reached 0
        foreach via [expr {[dict exists $vias $net] ? [dict get $vias $net] : {}}] {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          lappend faults "[$inst getName]/[$mterm getName] at ([expr {$x0 / $dbu}], [expr {$y0 / $dbu}]) has no via from the grid"
        }
      }
    }
  }
}

# The cells are not legal yet, so the grid is checked on its own and each cell by its supply pins.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net: $message"
  }
}
verdict "supplies connected" $faults

if {$failures} {
  exit 1
}
