source [file join [file dirname [info script]] open.tcl]

# Worst setup path into each class of registers, and each macro's read path, on the placed database.
# The classes follow the units and the paths that the speed grade's plan names.
estimate_parasitics -placement

proc worst_path {label from to} {
  set arguments [list -path_delay max -group_path_count 1 -sort_by_slack]
  if {$from ne ""} {
    lappend arguments -from $from
  }
  if {$to ne ""} {
    lappend arguments -to $to
  }
  set worst ""
  foreach path [find_timing_paths {*}$arguments] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts "report: class $label has no timed path"
    return
  }
  puts [format "report: class %-34s worst %7.3f ns to %s" $label [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
}

proc register_inputs {pattern {excluded ""}} {
  set pins {}
  foreach pin [get_pins -quiet "$pattern/D"] {
    if {$excluded eq "" || ![string match $excluded [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# REGISTER CLASSES
set classes {
  bank_update   u_stitch.u_bank*    *stored_word*
  bank_read     u_stitch.u_bank*.stored_word* {}
  stitch        u_stitch.*          u_stitch.u_bank*
  readout_out   u_readout.out_*     {}
  readout_lanes u_readout.g_lane*   {}
  readout       u_readout.*         {u_readout.[go][_u]*}
  config        u_config.*          {}
  sequencer     u_sequencer.*       {}
  decoder       u_decoder.*         {}
  fft           u_fft.*             {}
  filter        u_pfb.*             {}
  reorder       u_reorder.*         {}
  power         u_power.*           {}
  results       u_result_mux.*      {}
}
foreach {label pattern excluded} $classes {
  set pins [register_inputs $pattern $excluded]
  if {[llength $pins] == 0} {
    puts "report: class $label matches no register"
    continue
  }
  worst_path $label "" $pins
}

# MACRO READS AND INPUTS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  worst_path "read $name" [get_cells $name] ""
  worst_path "into $name" "" [get_pins "$name/*"]
}

# PORTS
worst_path inputs [all_inputs] ""
worst_path outputs "" [all_outputs]
