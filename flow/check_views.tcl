source [file join [file dirname [info script]] settings_a.tcl]

foreach name {CELL_LIB MACRO_LIB VIEW_NETLIST VIEW_SDC VIEW_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "view: missing $name"
    exit 1
  }
}

# LIBRARIES
# One corner a session, so that no arc takes another corner's delays.
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIB) {
  read_liberty $lib
}

# DESIGN
read_verilog $::env(VIEW_NETLIST)
link_design $top

# Every message of the two reads is printed between markers and counted by the caller.
proc read_view {kind command} {
  set status [catch {with_output_to_variable messages $command} error]
  puts "view: $kind begin"
  puts -nonewline $messages
  if {$status} {
    puts "view: $kind error [string map {"\n" " "} $error]"
  }
  puts "view: $kind end"
}
read_view sdc {read_sdc $::env(VIEW_SDC)}
read_view spef {read_spef $::env(VIEW_SPEF)}

# ANNOTATION
# A driver whose net has no load carries no wire, so the SPEF has no entry for it (unused SRAM outputs).
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set listed 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    puts "view: annotation $kind $count"
    set listed [expr {$kind eq "unannotated"}]
  } elseif {$listed && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    set loads 0
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    # An open output, such as a spare cell's, has a net of no pins at all.
    set net [get_nets -quiet -of_objects $object]
    if {$net ne ""} {
      set loads [expr {max(0, [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1)}]
    }
    puts "view: unannotated $name loads $loads"
  }
}

# SLACK
puts [format "view: slack setup %.4f hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]

# PORT TIMING
# Each west, east and south port is timed against the ideal clock edge at the clk pin, with no
# uncertainty, so that its figures are what the timing model's arcs must give. The derates and
# loads of the delivered SDC stay.
set clock [get_clocks clk]
set period [get_property $clock period]
puts [format "view: period %.4f" $period]
puts "view: propagated [get_property $clock is_propagated]"
set_propagated_clock $clock
puts [format "view: slew clk %.4f" [get_property [get_ports clk] slew_max]]
set_clock_uncertainty 0 $clock

set inputs {}
set outputs {}
foreach port [get_ports -quiet [concat $west_pins $east_pins $south_pins]] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
unset_input_delay -clock $clock $inputs
unset_output_delay -clock $clock $outputs
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

# Each figure is offset + sign x slack of the worst path, which with ideal edges at the pins is the arc that the model must give.
proc report_port {name check edge offset sign args} {
  set path [find_timing_paths {*}$args -group_path_count 1]
  if {$path eq ""} {
    puts "view: port $name $check $edge none"
    return
  }
  set slack [get_property [lindex $path 0] slack]
  puts [format "view: port %s %s %s %.5f" $name $check $edge [expr {$offset + $sign * $slack}]]
}

foreach port $inputs {
  set name [get_full_name $port]
  puts [format "view: slew %s %.4f" $name [get_property $port slew_max]]
  foreach edge {rise fall} {
    report_port $name setup $edge $period -1 -${edge}_from $port -path_delay max
    report_port $name hold $edge 0 -1 -${edge}_from $port -path_delay min
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    report_port $name late $edge $period -1 -${edge}_to $port -path_delay max
    report_port $name early $edge 0 1 -${edge}_to $port -path_delay min
  }
}
puts "view: done"
