proc fail {message} {
  puts "FAIL gate sinks: $message"
  exit 1
}

foreach name {TECH_LEF CELL_LEF MACRO_LEF CELL_LIB MACRO_LIB RC_SCRIPT LAYOUT_DEF SPEF MODE_SDC GATE PAIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(LAYOUT_DEF) $::env(SPEF)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# LIBRARIES AND DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIB) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(MODE_SDC)
source $::env(RC_SCRIPT)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  expr {$value / double($::dbu)}
}

# MIDDLE PAIR
set pair_box {}
foreach name $::env(PAIR) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no macro $name"
  }
  set box [$inst getBBox]
  set corners [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
  if {![llength $pair_box]} {
    set pair_box $corners
  } else {
    lassign $pair_box lx ly ux uy
    lassign $corners bx by tx ty
    set pair_box [list [expr {min($lx, $bx)}] [expr {min($ly, $by)}] [expr {max($ux, $tx)}] [expr {max($uy, $ty)}]]
  }
}
lassign $pair_box pair_lx pair_ly pair_ux pair_uy
puts [format "pair: %.1f %.1f %.1f %.1f um" {*}$pair_box]

proc side {x y} {
  global pair_lx pair_ly pair_ux pair_uy
  if {$x < $pair_lx} {
    return west
  }
  if {$x > $pair_ux} {
    return east
  }
  if {$y > $pair_uy} {
    return north
  }
  if {$y < $pair_ly} {
    return south
  }
  return inside
}

# SINKS
# The gate's output is followed through the tree's buffers and inverters to the register clock pins.
set gate [$block findInst $::env(GATE)]
if {$gate eq "NULL"} {
  fail "no clock gate $::env(GATE)"
}
lassign [$gate getLocation] gate_x gate_y
puts [format "gate: %s at %.1f %.1f um, %s of the pair" $::env(GATE) [micron $gate_x] [micron $gate_y] \
  [side [micron $gate_x] [micron $gate_y]]]

set sinks {}
set buffers 0
set pending {}
foreach iterm [$gate getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    lappend pending [$iterm getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      incr buffers
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
      continue
    }
    lappend sinks $iterm
  }
}
if {![llength $sinks]} {
  fail "the gate drives no register"
}

# ARRIVALS BY UNIT AND SIDE
array set groups {}
set all {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set name [$inst getName]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} {
    fail "no arrival at $name"
  }
  set parts [split $name .]
  set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
  regsub {\[\d+\]$} $unit {} unit
  lassign [$inst getLocation] x y
  set where [side [micron $x] [micron $y]]
  lappend groups($unit,$where) $late
  lappend all $late
}
puts [format "sinks: %d registers behind %d tree cells" [llength $sinks] $buffers]
puts [format "%-32s %-6s %6s %8s %8s %8s" unit side count first last mean]
foreach key [lsort [array names groups]] {
  lassign [split $key ,] unit where
  set values [lsort -real $groups($key)]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "%-32s %-6s %6d %8.3f %8.3f %8.3f" $unit $where [llength $values] \
    [lindex $values 0] [lindex $values end] $mean]
}
set values [lsort -real $all]
puts [format "gate sinks: late arrival %.3f to %.3f ns, spread %.3f ns" [lindex $values 0] [lindex $values end] \
  [expr {[lindex $values end] - [lindex $values 0]}]]
