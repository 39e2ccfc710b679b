# ============================================================================
# macro_rotated.tcl : one capture bank turned on its side
# ============================================================================

# Deliberate fault: R90 lays the macro's supply stripes along Metal5 and
# points its pins west, so the flow must stop
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *capture*g_bank*2* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
    }
}
