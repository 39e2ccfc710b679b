# ============================================================================
# cts.tcl : clock trees, early SRAM clock and repair
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(PLACED_DB)
set MODE func
read_sdc $::env(SDC_FILE)
source $layer_rc_file

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Rising clk arrival at a pin, midway between early and late; empty for a
# pin of the other clock
proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [$inst findITerm A_CLK]
        }
    }
    return $pins
}

# Nets from the clock ports to every register, clock gate and SRAM, found
# by walking up from each clock pin through buffers, inverters and gates
proc clock_nets {} {
    set found {}
    set pending {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK}} {
                lappend pending [$iterm getNet]
            }
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach pin {A CLK} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    dict values $found
}

proc clock_fanout_check {limit} {
    set nets [clock_nets]
    set largest 0
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        set largest [expr {max($largest, $loads)}]
        if {$loads > $limit} {
            stop_flow "clock net [$net getName] drives $loads pins, over the limit of $limit"
        }
    }
    report_line [format "%d clock nets, none drives over %d pins (largest %d)" [llength $nets] $limit $largest]
}

# Whether a clock net lies behind a clock gate
proc behind_gate {net} {
    if {[dict exists $::gated_nets $net]} {
        return [dict get $::gated_nets $net]
    }
    set result 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set result 1
        } elseif {[$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
            set result [behind_gate [[$inst findITerm A] getNet]]
        }
    }
    dict set ::gated_nets $net $result
    return $result
}

# Registers behind the clock gates against the free ones: count and mean
# arrival of each
proc gated_balance {corner} {
    set ::gated_nets {}
    set arrivals {0 {} 1 {}}
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
        set net [$iterm getNet]
        if {[$net getName] eq "clk_sram"} continue
        set arrival [pin_arrival [get_pins [$inst getName]/CLK] $corner]
        if {$arrival ne ""} {
            dict lappend arrivals [behind_gate $net] $arrival
        }
    }
    set result {}
    foreach key {1 0} {
        set values [dict get $arrivals $key]
        lappend result [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set all [concat {*}[dict values $arrivals]]
    lappend result [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]
}

# Lead of the register tree's mean arrival over the latest SRAM clock pin
proc sram_lead {corner} {
    set latest -1e9
    foreach iterm [sram_clock_pins] {
        set pin [get_pins [[$iterm getInst] getName]/A_CLK]
        set arrival [pin_arrival $pin $corner]
        if {$arrival eq ""} {
            stop_flow "no clk arrival at [get_full_name $pin] at the $corner corner"
        }
        set latest [expr {max($latest, $arrival)}]
    }
    expr {[mean_clock_arrival clk $corner] - $latest}
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the tree until it is built, so that the builder
# balances registers and clock gates alone
set sram_net [odb::dbNet_create $block clk_sram]
$sram_net setSigType CLOCK
foreach iterm [sram_clock_pins] {
    $iterm disconnect
    $iterm connect $sram_net
}

estimate_parasitics -placement

# Leaves drive at most 8 pins, the fanout limit of the cell library
set cluster_size 8
clock_tree_synthesis -sink_clustering_size $cluster_size

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Early SRAM clock
# ----------------------------------------------------------------------------

# A branch of its own from the clock port reaches all twelve SRAMs
set port_net [[$block findBTerm clk] getNet]
set register_roots {}
foreach iterm [$port_net getITerms] {
    lappend register_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMin]

set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_sram_root]
[$sram_root findITerm A] connect $port_net
[$sram_root findITerm X] connect $sram_net
$sram_root setLocation $port_x [expr {$port_y - [um 20.0]}]
$sram_root setPlacementStatus PLACED
detailed_placement

clock_tree_synthesis -clk_nets clk_sram -sink_clustering_size $cluster_size
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold into the SRAMs is 0.91 ns at the slow corner and 0.48 ns at the fast
# one. Stages of delay go in ahead of the register trees until the registers
# trail the latest SRAM by these leads, since no path from the port reaches
# the far SRAMs faster.
set sram_leads {slow 1.05 fast 0.45}
set delay_cell sg13g2_buf_4
set stage 0
while {1} {
    set short 0
    dict for {corner wanted} $sram_leads {
        if {[sram_lead $corner] < $wanted} { set short 1 }
    }
    if {!$short} break
    if {$stage == 12} {
        stop_flow "the SRAM clock lead is still short after $stage stages"
    }
    set location [list [to_um $port_x] [expr {[to_um $port_y] - 30.0 - 8.0 * $stage}]]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $register_roots -location $location \
        -buffer_name clk_delay -net_name clk_delay]
    set register_roots [get_pins [get_full_name $buffer]/A]
    incr stage
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean register arrival
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing {*}$repair_timing_options
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set summary [open $build_dir/summary.rpt w]
proc report_line {text} {
    puts "cts: $text"
    puts $::summary $text
}

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    report_line [format "%-4s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

foreach corner {slow fast} {
    report_line [format "SRAM clock lead %.3f ns at the %s corner, %d delay stages" [sram_lead $corner] $corner $stage]
}

# Hold into every SRAM, against the margin of 0.1 ns
set sram_report [open $build_dir/sram_hold.rpt w]
puts $sram_report [format "%-52s %8s %8s" SRAM slow fast]
set worst 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inputs [get_pins [$inst getName]/A_* -filter "direction == input"]
    set line [format "%-52s" [$inst getName]]
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $inputs] 0]
        if {$path eq ""} {
            stop_flow "no hold check into [$inst getName] at the $corner corner"
        }
        set slack [sta::time_sta_ui [$path slack]]
        set worst [expr {min($worst, $slack)}]
        append line [format " %8.3f" $slack]
    }
    puts $sram_report $line
}
close $sram_report
report_line [format "SRAM inputs worst hold slack %.3f ns" $worst]

# Register arrivals, which the port budgets count from
foreach corner {slow fast} {
    lassign [gated_balance $corner] gated gated_mean free free_mean earliest latest
    report_line [format "%s corner, %d gated registers at %.3f ns, %d free at %.3f ns, all from %.3f to %.3f ns" \
        $corner $gated $gated_mean $free $free_mean $earliest $latest]
    report_line [format "%s corner, reg_clk mean arrival %.3f ns" $corner [mean_clock_arrival reg_clk $corner]]
}
clock_fanout_check $cluster_size

set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
report_line [format "%d cells, %.0f um2 of cells" $cells $area]
close $summary

report_clock_skew -setup > $build_dir/clock_skew.rpt
report_clock_skew -hold >> $build_dir/clock_skew.rpt
report_clock_latency > $build_dir/clock_latency.rpt
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/setup_end.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/hold_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/setup_paths.rpt

write_db  $build_dir/$design_name.odb
write_def $build_dir/$design_name.def
