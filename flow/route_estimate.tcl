source [file join [file dirname [info script]] open.tcl]

# GLOBAL ROUTING
# The clock nets are still ideal here and are routed as plain nets, in place of the tree to come. An
# overflow is accepted, since this stage only reports it, and nothing is saved.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
with_output_to_variable routing {
  global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_OUT).congestion.rpt \
    -guide_file $::env(STAGE_OUT).guide
}
puts -nonewline $routing

# OVERFLOW BY LAYER
# The router's last congestion table gives each layer's overflow against its adjusted capacity, and
# its last overflow line the gcell edges over it and those with no track left.
set table [lindex [regexp -all -inline {Final congestion report:[^\n]*\n(.*?\nTotal[^\n]*)} $routing] end]
set layers {}
set tracks ""
foreach line [split $table "\n"] {
  if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line \
      -> layer resource demand usage max_h max_v overflow]} {
    if {$layer eq "Total"} {
      set tracks $overflow
    } else {
      lappend layers [list $layer $overflow $usage]
    }
  }
}
if {[llength $layers] == 0 || $tracks eq ""} {
  error "no congestion table in the router's output"
}
set total 0
foreach entry $layers {
  incr total [lindex $entry 1]
}
if {$total != $tracks} {
  error "the layers' overflow adds up to $total tracks, and the router gives $tracks"
}
set edges 0
set short 0
if {[regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks} $routing -> edges figure]} {
  set last $figure
} elseif {[set lines [regexp -all -inline {Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks} $routing]] ne ""} {
  lassign [lrange $lines end-3 end] -> last edges short
} else {
  set last 0
}
if {$last != $tracks} {
  error "the router's last overflow line gives $last tracks, and its table $tracks"
}
if {![regexp {Total wirelength: (\d+) um} $routing -> wire]} {
  error "no wire length in the router's output"
}
puts [format "report: route estimate %d tracks over the adjusted capacity on %d gcell edges, %d of them with no\
  track left, wire %.2f m" $tracks $edges $short [expr {$wire / 1e6}]]
set worst {}
foreach entry [lsort -integer -decreasing -index 1 $layers] {
  lassign $entry layer overflow usage
  lappend worst "$layer $overflow ($usage % used)"
}
puts "report: overflow by layer, worst first: [join $worst {, }]"
if {[regexp {Tightest area ([^\n]*)} $routing -> tightest]} {
  puts "report: tightest area $tightest"
}

# SPARE TIE NETS
# The guides tell the layers that each tie net of the spares was given.
set input [open $::env(STAGE_OUT).guide]
set tie_nets 0
set upper {}
set net ""
while {[gets $input line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
    if {[string match spare_*_tie* $net]} {
      incr tie_nets
    }
  } elseif {[string match spare_*_tie* $net] && [lindex $line end] eq [lindex [split $signal_layers -] end]} {
    if {$net ni $upper} {
      lappend upper $net
    }
  }
}
close $input
file delete $::env(STAGE_OUT).guide
puts "report: $tie_nets tie nets of the spares, [llength $upper] of them on [lindex [split $signal_layers -] end]\
  [lrange $upper 0 4]"
