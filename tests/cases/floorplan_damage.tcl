# ============================================================================
# floorplan_damage.tcl : placed design with floorplan and scan faults
# ============================================================================

# Deliberate faults, each of which the floorplan check must name: the tap
# master turned R90, clk moved into the west strip, a macro's grid vias
# removed, and chain 3 cut at its first flop
set block [ord::get_db_block]

set tap_master [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { list [$inst getName] $inst }] "*tap_master*u_macro*"] 0 1]
$tap_master setPlacementStatus PLACED
$tap_master setOrient R90
$tap_master setPlacementStatus FIRM

set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_box [lindex [$clock_pin getBoxes] 0]
set layer [$clock_box getTechLayer]
odb::dbBox_destroy $clock_box
odb::dbBox_create $clock_pin $layer 100000 [expr {[$clock_box yMin]}] 100300 [expr {[$clock_box yMax]}]

foreach inst [$block getInsts] {
    if {![string match *capture*g_bank*1* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    set area [$inst getBBox]
    foreach swire [[$block findNet VDD] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox xMin] >= [$area xMin] && [$sbox xMax] <= [$area xMax]
                    && [$sbox yMin] >= [$area yMin] && [$sbox yMax] <= [$area yMax]} {
                odb::dbSBox_destroy $sbox
            }
        }
    }
}

# First flop of chain 3, behind the input buffer of its port
set net [[$block findBTerm {scan_in[3]}] getNet]
set flop NULL
while {$flop eq "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} { set flop [$iterm getInst] }
        if {$pin eq "A"} { set next [[[$iterm getInst] findITerm X] getNet] }
    }
    if {$flop eq "NULL" && $next eq "NULL"} { error "chain 3 has no first flop" }
    if {$flop eq "NULL"} { set net $next }
}
[$flop findITerm SCD] disconnect
