lassign $argv top netlist stages sdc
set sources [lrange $argv 4 end]
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The cells come first because the first Liberty file sets the units.
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIB) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Scan replaces every register with sg13g2_sdfrbpq_1 after the floorplan, so only its plain twin may be mapped.
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# DESIGN RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_rtl -top $top $sources
link_design $top
read_sdc -read_dir $::env(SIGNOFF_DIR) $sdc

# BUILD
synthesize -stages $stages
write_netlist $netlist

# REPORTS
report_results
report_design_area
report_cell_usage
