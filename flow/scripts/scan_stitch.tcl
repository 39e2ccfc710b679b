# ============================================================================
# scan_stitch.tcl : eight chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Port that clocks a pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next NULL
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set pin [[$input getMTerm] getName]
            if {$pin in {CLK A}} { set next $input }
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return unknown
}

set scan_masters [dict values $scan_swap]
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni {clk reg_clk}} {
        stop_flow "scan flop [$inst getName] is clocked from $source"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops of a slab in a U: south along its west half, north along its east
# half, in bands of a few rows, so that both ends lie at its north end
proc u_order {flops} {
    set band [um 20.0]
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
        set bands {}
        foreach flop $part {
            dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {$flip} { set row [lreverse $row] }
            lappend order {*}$row
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# Vertical slabs of equal count, west to east, one chain each
proc slab_chains {flops count} {
    set by_x [lsort -integer -index 1 $flops]
    set total [llength $by_x]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        lappend chains [u_order [lrange $by_x $first $last]]
    }
    return $chains
}

set chains [slab_chains [dict get $domains clk] $core_chain_count]
lappend chains [u_order [dict get $domains reg_clk]]

# No chain ends on a synchronizer's first stage, whose output would then
# reach a port as well as its second stage
set fixed {}
foreach chain $chains {
    if {[string match $sync_first_stage [[lindex $chain end 0] getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    lappend fixed $chain
}
set chains $fixed

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set chain_index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$chain_index\]"]
    foreach flop $chain {
        set inst [lindex $flop 0]
        set shift_in [$inst findITerm SCD]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties the scan output low: the last Q drives it instead, and
    # the tie cell and any buffers left with no load go
    set out [$block findBTerm "scan_out\[$chain_index\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    while {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads 0
        set driver NULL
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "NULL"} break
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
    puts [format "scan: chain %d holds %d flops, ends at %s" $chain_index [llength $chain] [[lindex $chain end 0] getName]]
    incr chain_index
}
