# ============================================================================
# synth_lp.tcl : gatesyn script for the low-power netlist, with clock gating
# ============================================================================

set top        $::env(TOP)
set out        $::env(SYNTH_DIR)
set rtl_files  $::env(RTL_FILES)
set sdc_file   $::env(SDC_FILE)
set cell_lib   $::env(SLOW_CELL_LIB)
set macro_libs $::env(SLOW_MACRO_LIBS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty $cell_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef -library $lef
}

set_thread_count $::env(SYNTH_THREADS)

# As the released levels, but the gate with a test enable is free
set_dont_use {
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
    sg13g2_dfrbpq_2
    sg13g2_dl*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_ebufn*
    sg13g2_einvn*
    sg13g2_fill*
    sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

source [file join [file dirname [info script]] gating.tcl]

read_rtl -top $top {*}$rtl_files

set ::MODE func
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out/stages
write_hints $out/hints
write_register_record $out/registers.txt
report_results                         > $out/results.rpt
report_cell_usage                      > $out/cells.rpt
report_checks -path_count 20           > $out/timing.rpt
write_netlist -noattr $out/$top.v
