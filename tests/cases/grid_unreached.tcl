# ============================================================================
# grid_unreached.tcl : tap master cut off from the grid
# ============================================================================

# Deliberate fault: the Metal5 straps and vias over the tap master go, so
# its supply pins reach nothing and the flow must stop
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match *tap_master* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    set area [$inst getBBox]
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMin] >= [$area xMin] && [$sbox xMax] <= [$area xMax]
                        && [$sbox yMin] >= [$area yMin] && [$sbox yMax] <= [$area yMax]} {
                    set layer [expr {[$sbox isVia] ? "" : [[$sbox getTechLayer] getName]}]
                    if {[$sbox isVia] || $layer eq "Metal5"} {
                        odb::dbSBox_destroy $sbox
                    }
                }
            }
        }
    }
}
