source [file join [file dirname [info script]] open.tcl]

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

if {[info exists ::env(SCAN_ORDER)]} {
  # CHAINS OF REVISION A
  # Revision B takes the chains of revision A flop by flop, so that both are built from one scan netlist.
  set chains {}
  set order_file [open $::env(SCAN_ORDER)]
  while {[gets $order_file line] >= 0} {
    lappend chains [lmap name $line {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no flop $name of the scan order"
      }
      set inst
    }]
  }
  close $order_file
} else {
  # FLOP ORDER
  # Flops are taken along a snake of horizontal bands, so that neighbours in a chain lie close together.
  set band [expr {round(40.0 * $dbu)}]
  set flops {}
  set sync {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} {
      continue
    }
    if {[string match "$synchronizer*" [$inst getName]]} {
      lappend sync $inst
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend flops [list $row $x [$inst getName] $inst]
  }
  set order [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]] { lindex $flop 3 }]

  # SYNCHRONIZER
  # Its stages stay together in their own order and never straddle two chains, so no chain ends on the first stage.
  set stages {}
  set remaining $sync
  while {[llength $remaining]} {
    foreach inst $remaining {
      set source [[$inst findITerm D] getNet]
      set fed 0
      foreach other $remaining {
        if {$other ne $inst && [[$other findITerm Q] getNet] eq $source} {
          set fed 1
        }
      }
      if {!$fed} {
        break
      }
    }
    lappend stages $inst
    set remaining [lsearch -all -inline -not -exact $remaining $inst]
  }
  set at [lsearch -exact $order [lindex $stages 0]]
  foreach inst $stages {
    set order [lsearch -all -inline -not -exact $order $inst]
  }
  set order [linsert $order $at {*}$stages]

  set total [llength $order]
  set starts {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend starts [expr {$chain * $total / $scan_chains}]
  }
  set group [llength $stages]
  foreach start [lrange $starts 1 end] {
    if {$at < $start && $start < $at + $group} {
      set order [lreplace $order $at [expr {$at + $group - 1}]]
      set at [expr {$start - $group}]
      set order [linsert $order $at {*}$stages]
    }
  }
  lappend starts $total
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains [lrange $order [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]]
  }
}
if {[llength $chains] != $scan_chains} {
  error "[llength $chains] chains in place of $scan_chains"
}

# STITCH
set order_file [open $::env(STAGE_OUT).chains w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  puts $order_file [lmap inst $members { $inst getName }]
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $port connect $previous
  }
  foreach inst $members {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $inst]
  }

  # The chain's scan output gate takes the last Q in place of its tie cell.
  set gate [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  foreach pin [$gate getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "*tielo*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $pin disconnect
    $pin connect $previous
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  set tail [lindex $members end]
  puts "report: chain $chain holds [llength $members] flops, from [[lindex $members 0] getName] to [$tail getName]"
}
close $order_file

save_stage
