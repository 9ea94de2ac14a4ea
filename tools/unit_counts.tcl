lassign $argv top sdc netlist
set sources [lrange $argv 3 end]
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIB) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# DESIGN RULES
# Every module is kept whole here, only to count its cells. The netlist of the flow is built flat.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all
read_rtl -top $top $sources
link_design $top
read_sdc -read_dir $::env(SIGNOFF_DIR) $sdc

synthesize
write_netlist $netlist
