# ============================================================================
# gate_test_enable_moved.tcl : one inferred clock gate's test enable tied low
# ============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match clockgate* [$inst getName]]} continue
    set tie_net [odb::dbNet_create $block gate_test_enable_tied]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] gate_test_enable_tie]
    [$tie findITerm L_LO] connect $tie_net
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $tie_net
    puts "check: test enable of [$inst getName] moved to gate_test_enable_tied"
    break
}
