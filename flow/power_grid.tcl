source [file join [file dirname [info script]] open.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, and TopMetal2 stays empty for the chip.
define_pdn_grid -name core -starts_with POWER -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
  -spacing $top_strap_spacing -offset [expr {$top_strap_pitch / 2}]
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# MACRO GRID
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them and climb to the TopMetal1 straps.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid macros -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing $macro_strap_spacing -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid macros -layers [list $macro_strap_layer $top_strap_layer]

pdngen

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage
