# ============================================================================
# unit_counts.tcl : gatesyn run that counts cells by module
# ============================================================================

set out $::env(COUNT_DIR)

read_liberty $::env(SLOW_CELL_LIB)
foreach lib $::env(SLOW_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_thread_count $::env(SYNTH_THREADS)
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_dl* sg13g2_sighold sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_fill* sg13g2_decap*}

# Same design rules as the netlist that goes to layout, with every module
# kept as a border after optimisation across it, so that cells can be told
# to their unit
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# The low-power netlist's count gates its registers as its synthesis does
if {[info exists ::env(GATE_MIN_BITS)]} {
    unset_dont_use sg13g2_slgcp_1
    source [file join [file dirname [info script]] gating.tcl]
}

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
set ::MODE func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize
report_cell_usage > $out/cells_by_module.rpt
write_netlist -flat -paths $out/by_unit.v
