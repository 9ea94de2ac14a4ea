# SPARE TIES
# A group's inputs are taken from west to east and shared out among its ties, also from west to east,
# at most the fanout limit on each. The pins in spare_high_pins go to the high ties, and every other
# input, the flops' clock, scan enable and scan input among them, is tied low.
proc middle_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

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

# The tie nets of one group, in the order that they are made
proc tie_group {number low_ties high_ties inputs} {
  global spare_high_pins spare_fanout_limit
  set nets {}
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
      lappend nets $net
      foreach pin [lrange $pins 0 [expr {$share - 1}]] {
        [lindex $pin 1] connect $net
      }
      set pins [lrange $pins $share end]
    }
  }
  return $nets
}
