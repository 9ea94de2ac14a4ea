source $::env(SETTINGS)
source $::env(LAYOUT_HOOKS)

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIB) {
  read_liberty $lib
}

# DESIGN
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $top
}
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_messages
source $::env(RC_SCRIPT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc save_stage {} {
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
  write_verilog $::env(STAGE_OUT).v
}
