source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
time_clock_tree

# ANTENNAS
# The router mends what it finds, so a violation left here is a fault of the layout.
set antennas [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
puts "report: $antennas antenna violations"

# FILL
# Plain fill cells only, since the decap cells break the Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

# SIZE
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $antenna_diode || [$master getName] in $fill_cells} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "report: %d cells of %.0f um2 without fill, diodes and macros" $cells $area]

# Extraction drops the router's patches, so the stage is saved first.
save_stage

# TIMING
extract_wires
report_checks -path_delay max -scene slow -group_path_count 10 -format end
report_checks -path_delay min -scene fast -group_path_count 10 -format end
report_checks -path_delay max -scene slow -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -scenes slow
report_slack "final"
