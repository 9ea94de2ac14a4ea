# Views for chip integration from the finished layout, one corner a session.
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)/${top}_$::env(REVISION)
set_propagated_clock [all_clocks]

# PARASITICS
source [file join [file dirname [info script]] cut_resistance.tcl]
with_lef_cuts {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
write_spef ${out}_$corner.spef
read_spef ${out}_$corner.spef

# TIMING MODEL
# The SDC read here has no driving cells, so no port arc carries the slow library's input buffer.
write_timing_model -library_name ${top}_${corner} ${out}_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers ${out}.lef
  write_verilog ${out}.v
  write_sdc ${out}.sdc
}
