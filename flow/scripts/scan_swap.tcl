# ============================================================================
# scan_swap.tcl : plain flops replaced by their scan flops
# ============================================================================

set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable_net
}

# The scan flop has every pin of the plain one, plus SCD and SCE, so the
# instance is made anew on the same nets and takes the old name
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master_name]} continue
    set scan_master [[ord::get_db] findMaster [dict get $scan_swap $master_name]]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    set own_output NULL
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        [$scan_inst findITerm $pin] connect $net
        if {$pin eq "Q"} { set own_output $net }
    }
    # Until the chains are stitched each flop shifts its own output
    if {$own_output eq "NULL"} {
        set own_output [odb::dbNet_create $block "${name}__scan_q"]
        [$scan_inst findITerm Q] connect $own_output
    }
    [$scan_inst findITerm SCD] connect $own_output
    [$scan_inst findITerm SCE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_swap [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
    stop_flow "$plain flops are left without scan"
}
puts "scan: $swapped flops swapped for scan flops"

# Synthesis ties the test enable of the gates that it infers, so shift
# would miss the flops behind them
set gates 0
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gates
    set test_enable [$inst findITerm SCE]
    set tie_net [$test_enable getNet]
    if {$tie_net eq $scan_enable_net} continue
    $test_enable disconnect
    $test_enable connect $scan_enable_net
    incr joined
    if {$tie_net eq "NULL"} continue
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        foreach tie $ties {
            if {![string match sg13g2_tie* [[$tie getMaster] getName]]} { stop_flow "gate [$inst getName]: test enable driven by [$tie getName]" }
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
    }
}
puts "scan: $gates clock gates, $joined test enables joined to scan_en"
