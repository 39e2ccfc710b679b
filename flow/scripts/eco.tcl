# ============================================================================
# eco.tcl : revision 2 joined to spare gates of a routed database
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $layer_rc_file
read_spef $::env(START_SPEF)

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc find_pin {name} {
    lassign [split $name /] inst_name pin_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        stop_flow "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        stop_flow "eco: $inst_name has no pin $pin_name"
    }
    return $iterm
}

proc pin_net {name} {
    set net [[find_pin $name] getNet]
    if {$net eq "NULL"} {
        stop_flow "eco: $name is not connected"
    }
    return $net
}

proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Layers that a net's wiring uses
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                dict set layers [$layer getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

# Each changed net is routed again from the start on Metal1 to Metal3, so
# its old wiring must lie on those layers alone
set kept_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

# A net that the fix gives one more load must stay within the cell
# library's fanout limit
set max_fanout 8

proc has_load_room {net} {
    return [expr {[llength [$net getITerms]] - 1 < $::max_fanout}]
}

proc low_wired {net} {
    foreach layer [wire_layers $net] {
        if {$layer in $::kept_layers} { return 0 }
    }
    return 1
}

# Output pins of the inverters on the net of a pin, fewest loads first
proc inverters_of {pin} {
    set loaded {}
    foreach iterm [[pin_net $pin] getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_inv_* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} continue
        set output [$inst findITerm Y]
        lappend loaded [list [llength [[$output getNet] getITerms]] [$inst getName]/Y]
    }
    if {$loaded eq {}} {
        stop_flow "eco: no inverter on the net of $pin"
    }
    return [lmap entry [lsort -integer -index 0 $loaded] {lindex $entry 1}]
}

# Copies of a net through the buffers and inverters that synthesis and
# repair put after its driving gate, each with its polarity to the net.
# Repair rebuffers with inverter pairs, so a gate's name does not keep its
# polarity to the source.
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} { return Y }
    if {[string match sg13g2_buf_* $master]} { return X }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc signal_copies {net} {
    # Back to the driving gate through buffers
    set driver [net_driver $net]
    while {$driver ne "NULL" && [repeater_kind [$driver getInst]] eq "X"} {
        set net    [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $net]
    }

    set copies {}
    set queue  [list [list $net 0]]
    set seen   [dict create]
    while {$queue ne {}} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend copies [list $net $inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [repeater_kind [$iterm getInst]]
            if {$output eq ""} continue
            set next [[[$iterm getInst] findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend queue [list $next [expr {$inverted ^ ($output eq "Y")}]]
            }
        }
    }
    return $copies
}

# A copy of a pin's net, or of its inverse, that is wired on Metal1 to
# Metal3 alone. A copy that a repeater drives is taken first, nearest the
# pin, since the driving gate may be weak; then the fewest loads.
proc low_wired_copy {pin inverted {required 1}} {
    lassign [pin_place [find_pin $pin]] pin_x pin_y
    set ranked {}
    foreach entry [signal_copies [pin_net $pin]] {
        lassign $entry net polarity
        if {$polarity != $inverted || ![low_wired $net] || ![has_load_room $net]} continue
        set driver [net_driver $net]
        if {$driver ne "NULL" && [repeater_kind [$driver getInst]] ne ""} {
            lassign [pin_place $driver] x y
            set rank [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        } else {
            set rank [expr {1e15 + [llength [$net getITerms]]}]
        }
        lappend ranked [list $rank $net]
    }
    if {$ranked eq {} && !$required} {
        return NULL
    }
    if {$ranked eq {}} {
        stop_flow "eco: every copy of the net of $pin is wired above Metal3"
    }
    return [lindex [lsort -real -index 0 $ranked] 0 1]
}

# The first of equivalent input pins whose net is wired below Via3 and can
# take a load more
proc low_wired_pin {pins} {
    foreach pin $pins {
        if {[low_wired [pin_net $pin]] && [has_load_room [pin_net $pin]]} { return $pin }
    }
    stop_flow "eco: every net of $pins is wired above Metal3"
}

# A group is free for a gate kind when that gate's inputs are all on the
# group's ties and its output is open
proc spare_is_free {group kind} {
    set block [ord::get_db_block]
    set inst [$block findInst ${group}_$kind]
    if {$inst eq "NULL" || [dict exists $::spares_used [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match ${group}_const_* [$net getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Metal2 wiring over the spare groups. The router reaches a cell pin on
# Metal1 through a Via1 on a Metal2 track, and the held wiring of release
# 1.1 runs over the spare pins, which were open when it was routed.
set metal2_tracks {}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "Metal2"} {
        lassign [$grid getGridPatternX 0] origin count pitch
        set metal2_tracks [list $origin $pitch]
    }
}
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set metal2_clearance [expr {[$metal2 getWidth] / 2 + [$metal2 getSpacing]}]

set group_boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {[dict exists $group_boxes $group]} {
        lassign [dict get $group_boxes $group] x0 y0 x1 y1
        dict set group_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set group_wiring {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set on_metal2 [expr {"Metal2" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
        } else {
            set on_metal2 [expr {[[$shape getTechLayer] getName] eq "Metal2"}]
        }
        if {!$on_metal2} continue
        dict for {group box} $group_boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
            dict lappend group_wiring $group [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
        }
    }
}

# A pin is reachable when a Metal2 track over it is clear of other nets
# along the pin
proc pin_reachable {group iterm} {
    lassign $::metal2_tracks origin pitch
    set box [$iterm getBBox]
    set wiring [expr {[dict exists $::group_wiring $group] ? [dict get $::group_wiring $group] : {}}]
    set first [expr {int(ceil(double([$box xMin] - $origin) / $pitch))}]
    for {set track $first} {$origin + $track * $pitch <= [$box xMax]} {incr track} {
        set x [expr {$origin + $track * $pitch}]
        set clear 1
        foreach shape $wiring {
            lassign $shape x0 y0 x1 y1 name
            if {[string match ${group}_const_* $name]} continue
            if {$x1 <= $x - $::metal2_clearance || $x0 >= $x + $::metal2_clearance} continue
            if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
            set clear 0
            break
        }
        if {$clear} { return 1 }
    }
    return 0
}

# The free group nearest to the pins that its gates join, by the sum of
# the distances from each gate kind to those pins, among the groups whose
# pins for this change the router can reach
proc nearest_group {kinds pins {required 1}} {
    set block [ord::get_db_block]
    set best ""
    set best_distance 1e18
    foreach tie [$block getInsts] {
        if {![regexp {^(spare_[0-9]+)_tie_hi$} [$tie getName] -> group]} continue
        set free 1
        foreach kind $kinds {
            if {![spare_is_free $group $kind]} { set free 0 }
        }
        if {!$free} continue
        # The gates' pins, and every pin left on the tie nets that they
        # leave, which are routed again once the fix takes some of their loads
        set iterms {}
        set ties   [dict create]
        foreach kind $kinds {
            foreach iterm [[$block findInst ${group}_$kind] getITerms] {
                lappend iterms $iterm
                if {[$iterm isInputSignal]} { dict set ties [[$iterm getNet] getName] 1 }
            }
        }
        foreach tie [dict keys $ties] {
            lappend iterms {*}[[$block findNet $tie] getITerms]
        }
        foreach iterm $iterms {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                if {![pin_reachable $group $iterm]} {
                    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clear Metal2 track"
                    set free 0
                }
            }
        }
        if {!$free} continue
        set distance 0
        foreach kind $kinds {
            lassign [pin_place [lindex [[$block findInst ${group}_$kind] getITerms] 0]] gate_x gate_y
            foreach pin $pins {
                lassign [pin_place [find_pin $pin]] x y
                set distance [expr {$distance + abs($gate_x - $x) + abs($gate_y - $y)}]
            }
        }
        if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq "" && $required} {
        stop_flow "eco: no free spare group holds $kinds"
    }
    return $best
}

# Wire of a path through one gate of a group: from the farthest of its
# inputs to the gate, and from the gate to its load
proc path_length {group kind inputs load} {
    set block [ord::get_db_block]
    lassign [pin_place [lindex [[$block findInst ${group}_$kind] getITerms] 0]] gate_x gate_y
    set length 0
    foreach pin $inputs {
        lassign [pin_place [find_pin $pin]] x y
        set length [expr {max($length, abs($gate_x - $x) + abs($gate_y - $y))}]
    }
    lassign [pin_place [find_pin $load]] x y
    return [expr {$length + abs($gate_x - $x) + abs($gate_y - $y)}]
}

# ----------------------------------------------------------------------------
# Timing before the fix
# ----------------------------------------------------------------------------

# The gates whose inputs the fix rewires, and their paths on release 1.1's
# extracted wires; eco_finish.tcl reports the same gates after the fix
set eco_gates {_58708_/Y _30268_/Y _30351_/Y}
source [file join [file dirname [info script]] eco_timing.tcl]
report_gate_timing $eco_gates $build_dir/timing_before.rpt

# ----------------------------------------------------------------------------
# Connection steps
# ----------------------------------------------------------------------------

set spares_used   [dict create]
set changed_nets  [dict create]
set eco_steps     {}

proc mark_changed {net} {
    if {$net ne "NULL"} {
        dict set ::changed_nets [$net getName] 1
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        stop_flow "eco: net $name exists already"
    }
    mark_changed $net
    return $net
}

proc join_pin {name net} {
    set iterm [find_pin $name]
    set inst  [$iterm getInst]
    set old   [$iterm getNet]
    mark_changed $old
    mark_changed $net
    $inst setDoNotTouch 0
    foreach touched [list $old $net] {
        if {$touched ne "NULL"} { $touched setDoNotTouch 0 }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
    lappend ::eco_steps [format "%-28s %-28s -> %s" $name $old_name [$net getName]]
    if {[string match spare_* [$inst getName]]} {
        dict set ::spares_used [$inst getName] [[$inst getMaster] getName]
    }
}

# Clamp into the adapt enable. In the resynthesized revision, the enable
# takes 0 on a sample step whose residual either component clamps, and
# keeps its D otherwise. The netlist holds the inverted clamps of I and Q
# as inverters of two OR gates of the saturation stage, which layout repair
# may merge or resize, and the inverted sample step on the inverters after
# its register, so an AND-OR-invert gate of the three gives
# the clamp on a sample step. Either a NOR of it and of the inverted old D
# (a NAND with both inputs on that net) gives the new D, or a multiplexer
# takes the old D or a tie low. The clamp arrives late in the cycle, so
# the lighter-loaded inverter of each clamp comes first. The multiplexer
# drives a long wire faster, so the NOR is taken only in another group
# whose wire from the clamps to the enable is shorter
set clamp_i_pin [low_wired_pin [concat _50240_/Y [inverters_of _50241_/Y]]]
set clamp_q_pin [low_wired_pin [inverters_of _50328_/X]]
set enable_pin  {u_canceller.u_lms.adapt$_DFFE_PP0P_/D}
set no_clamp_i  [pin_net $clamp_i_pin]
set no_clamp_q  [pin_net $clamp_q_pin]
set enable      [pin_net $enable_pin]
set no_step     [low_wired_copy {u_canceller.u_rx_in.sample_step$_DFF_PP0_/Q} 1]

# The groups go by the clamp's path alone, since the step is early. A
# third form needs no gate on the tie lows, whose pins the wiring of
# release 1.1 can cover. The enable's D comes from an OR-AND-invert gate
# whose AND side holds the old value off a sample step, so on a step the
# new value is low when either input of its OR side is high. The clamp is
# ORed into one of those inputs: a NAND of the inverted clamps beside the
# clamps gives either clamp and drives the wire to the enable's gate, where
# an AND-OR-invert gate with two inputs on it and the third on the old
# input gives the NOR of the two, and the group's inverter, or its XOR with
# the other input moved to the tie high, gives the OR.
set clamp_pins [list $clamp_i_pin $clamp_q_pin]
set enable_gate [[net_driver $enable] getInst]
set high_group  ""
if {[string match sg13g2_o21ai_* [[$enable_gate getMaster] getName]]} {
    set term_pin   [low_wired_pin [list [$enable_gate getName]/A2 [$enable_gate getName]/A1]]
    set any_group [nearest_group {nand2} $clamp_pins 0]
    set high_length 1e18
    foreach kind {inv xor2} {
        set candidate [nearest_group [list aoi21 $kind] [list $term_pin] 0]
        if {$candidate eq "" || $any_group eq ""} continue
        set length [path_length $candidate aoi21 $clamp_pins $term_pin]
        if {$length < $high_length} {
            set high_group  $candidate
            set high_length $length
            set inverter    $kind
        }
    }
}
# The other forms rewire the enable's D, whose old wiring must then lie on
# Metal1 to Metal3
set nor_group  ""
set mux_group  ""
if {[low_wired $enable]} {
    set nor_group [nearest_group {aoi21 nand2 nor2} [concat $clamp_pins [list $enable_pin]] 0]
    set mux_group [nearest_group {aoi21 mux2} [concat $clamp_pins [list $enable_pin]] 0]
}
set nor_length  [expr {$nor_group eq "" ? 1e18 : [path_length $nor_group nor2 $clamp_pins $enable_pin]}]
set mux_length  [expr {$mux_group eq "" ? 1e18 : [path_length $mux_group mux2 $clamp_pins $enable_pin]}]
if {$high_group eq ""} {
    set high_length 1e18
}
if {$nor_group eq "" && $mux_group eq "" && $high_group eq ""} {
    stop_flow "eco: no free spare group holds the clamp's gates"
}

if {$high_length < $nor_length && $high_length < $mux_length} {
    set group $high_group
    set clamp_any    [new_net eco_clamp_any]
    set term_low     [new_net eco_adapt_term_low]
    set term_clamped [new_net eco_adapt_term]
    join_pin ${any_group}_nand2/A $no_clamp_i
    join_pin ${any_group}_nand2/B $no_clamp_q
    join_pin ${any_group}_nand2/Y $clamp_any
    join_pin ${group}_aoi21/A1 $clamp_any
    join_pin ${group}_aoi21/A2 $clamp_any
    join_pin ${group}_aoi21/B1 [pin_net $term_pin]
    join_pin ${group}_aoi21/Y  $term_low
    if {$inverter eq "inv"} {
        join_pin ${group}_inv/A    $term_low
        join_pin ${group}_inv/Y    $term_clamped
    } else {
        join_pin ${group}_xor2/A   $term_low
        join_pin ${group}_xor2/B   [pin_net ${group}_tie_hi/L_HI]
        join_pin ${group}_xor2/X   $term_clamped
    }
    join_pin $term_pin         $term_clamped
} else {
    set clamp_step [new_net eco_clamp_step]
    set adapt_next [new_net eco_adapt_next]
    if {$nor_group ne $mux_group && $nor_length < $mux_length} {
        set group $nor_group
        set enable_low [new_net eco_adapt_low]
        join_pin ${group}_nand2/A $enable
        join_pin ${group}_nand2/B $enable
        join_pin ${group}_nand2/Y $enable_low
        join_pin ${group}_nor2/A  $clamp_step
        join_pin ${group}_nor2/B  $enable_low
        join_pin ${group}_nor2/Y  $adapt_next
    } else {
        set group $mux_group
        set tie_low [pin_net ${group}_tie_lo0/L_LO]
        join_pin ${group}_mux2/S  $clamp_step
        join_pin ${group}_mux2/A0 $enable
        join_pin ${group}_mux2/A1 $tie_low
        join_pin ${group}_mux2/X  $adapt_next
    }
    join_pin ${group}_aoi21/A1 $no_clamp_i
    join_pin ${group}_aoi21/A2 $no_clamp_q
    join_pin ${group}_aoi21/B1 $no_step
    join_pin ${group}_aoi21/Y  $clamp_step
    join_pin $enable_pin       $adapt_next
}
puts [format "eco: clamp path %.0f um through a NOR, %.0f um through a multiplexer, %.0f um on the tie high" \
    [expr {$nor_length / double($dbu)}] [expr {$mux_length / double($dbu)}] [expr {$high_length / double($dbu)}]]
set clamp_group [lsort -unique [concat $group [expr {$group eq $high_group ? $any_group : ""}]]]

# ID revision bits. The decode of address 0 (the inverter _30267_) drives
# one input of bit 0's NOR of read terms, so bit 0 reads 1 there. Bit 1's
# read data is set when its NOR of read terms is low. A multiplexer on the
# decode, or on its inverse where the decode is wired higher, or on an
# inverse built again from the decode's terms where both are, passes one
# of bit 1's terms off address 0 and a tie high on address 0. Bit 0's NOR
# input takes a tie low where the decode may be rewired; otherwise a second
# multiplexer passes the NOR's output off address 0 and a tie high on
# address 0.
set address_0     [pin_net _30267_/Y]
set not_address_0 [pin_net _30267_/A]
set bit_0_pin {}
foreach pin {A B C D} {
    if {[pin_net _30268_/$pin] eq $address_0} { set bit_0_pin _30268_/$pin }
}
if {$bit_0_pin eq {}} {
    stop_flow "eco: the decode of address 0 no longer reaches _30268_"
}
set read_pin  [low_wired_pin {_30351_/A _30351_/B _30351_/C}]
set read_term [pin_net $read_pin]
if {[low_wired $address_0]} {
    set select     $address_0
    set select_pin _30267_/Y
} elseif {[low_wired $not_address_0]} {
    set select     $not_address_0
    set select_pin _30267_/A
} else {
    # Both wired higher: the decode's inverse is built again from its
    # terms, address bits 0 to 3 (the OR gate _30257_), bit 4 and bits 5 to
    # 7 (the inputs of _30095_), by a NOR of the first two and an
    # AND-OR-invert gate with the third and a tie low
    set terms [list _30257_/X _30095_/A_N _30095_/B]
    foreach pin $terms {
        if {![low_wired [pin_net $pin]] || ![has_load_room [pin_net $pin]]} {
            stop_flow "eco: the decode of address 0, its inverse and its term at $pin are wired above Metal3 or full"
        }
    }
    set group    [nearest_group {nor2 aoi21} $terms]
    set low_bits [new_net eco_address_low_bits]
    set select   [new_net eco_not_address_0]
    join_pin ${group}_nor2/A   [pin_net _30257_/X]
    join_pin ${group}_nor2/B   [pin_net _30095_/A_N]
    join_pin ${group}_nor2/Y   $low_bits
    join_pin ${group}_aoi21/A1 $low_bits
    join_pin ${group}_aoi21/A2 [pin_net _30095_/B]
    join_pin ${group}_aoi21/B1 [pin_net ${group}_tie_lo0/L_LO]
    join_pin ${group}_aoi21/Y  $select
    set select_pin ${group}_aoi21/Y
    set decode_group $group
}

# A multiplexer that gives a net off address 0 and a tie high on address 0
proc address_0_high {net load_pin name} {
    set group [nearest_group {mux2} [list $load_pin $::select_pin]]
    set high  [pin_net ${group}_tie_hi/L_HI]
    set out   [new_net $name]
    join_pin ${group}_mux2/S $::select
    if {$::select eq $::address_0} {
        join_pin ${group}_mux2/A0 $net
        join_pin ${group}_mux2/A1 $high
    } else {
        join_pin ${group}_mux2/A0 $high
        join_pin ${group}_mux2/A1 $net
    }
    join_pin ${group}_mux2/X $out
    join_pin $load_pin       $out
    return $group
}

proc beyond_reach {iterm pin} {
    lassign [pin_place $iterm] x0 y0
    lassign [pin_place [find_pin $pin]] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0) > $::spare_reach * $::dbu}]
}

set mux_group [address_0_high $read_term $read_pin eco_id_bit_1]
set id_group  [list $mux_group]
if {[info exists decode_group]} {
    lappend id_group $decode_group
}
if {$select eq $address_0} {
    # The multiplexer's group gives bit 0 its tie where the tie stands
    # within the spare reach, and otherwise the nearest group with a free
    # inverter, whose input hangs on that tie
    set tie_group $mux_group
    if {[beyond_reach [[$block findInst ${mux_group}_tie_lo0] findITerm L_LO] $bit_0_pin]} {
        set tie_group [nearest_group {inv} [list $bit_0_pin]]
    }
    join_pin $bit_0_pin [pin_net ${tie_group}_tie_lo0/L_LO]
    lappend id_group $tie_group
} else {
    set bit_0 [pin_net _30268_/Y]
    if {![low_wired $bit_0]} {
        stop_flow "eco: net [$bit_0 getName] of the ID change is wired above Metal3"
    }
    set bit_0_load {}
    foreach iterm [$bit_0 getITerms] {
        if {[$iterm isInputSignal]} {
            set bit_0_load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    lappend id_group [address_0_high $bit_0 $bit_0_load eco_id_bit_0]
}
set id_group [lsort -unique $id_group]

foreach name [dict keys $changed_nets] {
    [$block findNet $name] setDoNotTouch 0
}

# A tie whose net now reaches a pin of the logic or of a used gate is
# listed as used, since a later fix must neither rewire nor remove it
foreach tie [$block getInsts] {
    if {![string match spare_*_tie_* [$tie getName]]} continue
    foreach output [$tie getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            set name [[$load getInst] getName]
            if {$name eq [$tie getName]} continue
            if {![string match spare_* $name] || [dict exists $spares_used $name]} {
                dict set spares_used [$tie getName] [[$tie getMaster] getName]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set faults 0
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    if {![low_wired $net]} {
        puts "eco: net $name is wired on [join [wire_layers $net] {, }], above what the fix may change"
        incr faults
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {$faults > 0} {
    stop_flow "eco: $faults changed nets are wired above Metal3"
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_def $build_dir/patched.def
write_verilog -remove_cells [concat {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} [dict keys $decap_cells]] \
    $build_dir/patched.v

set file [open $build_dir/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] \n]
close $file

set file [open $build_dir/spares_used.txt w]
foreach name [lsort [dict keys $spares_used]] {
    puts $file $name
}
close $file

set file [open $build_dir/steps.rpt w]
puts $file "clamp into the adapt enable: $clamp_group"
puts $file "ID revision bits: $id_group"
puts $file [format "%-28s %-28s    %s" pin before after]
puts $file [join $eco_steps \n]
close $file

set used_ties [llength [lsearch -all [dict keys $spares_used] *_tie_*]]
puts [format "eco: %d spare gates and %d ties used in %s and %s, %d nets changed" \
    [expr {[dict size $spares_used] - $used_ties}] $used_ties $clamp_group $id_group [dict size $changed_nets]]
