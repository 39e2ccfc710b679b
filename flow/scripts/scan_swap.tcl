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
