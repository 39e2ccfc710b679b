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

proc low_wired {net} {
    foreach layer [wire_layers $net] {
        if {$layer in $::kept_layers} { return 0 }
    }
    return 1
}

# The first of equivalent input pins whose net is wired below Via3
proc low_wired_pin {pins} {
    foreach pin $pins {
        if {[low_wired [pin_net $pin]]} { return $pin }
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
        # The gates' pins, and every pin left on the tie nets, which are
        # routed again once the fix takes some of their loads
        set iterms {}
        foreach kind $kinds {
            lappend iterms {*}[[$block findInst ${group}_$kind] getITerms]
        }
        foreach tie {hi lo0} {
            lappend iterms {*}[[$block findNet ${group}_const_$tie] getITerms]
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
set eco_gates {_58321_/Y _30337_/Y _30415_/X}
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
# as inverters after the saturation stage, and the inverted sample step as
# an inverter of its register, so an AND-OR-invert gate of the three gives
# the clamp on a sample step. Either a NOR of it and of the inverted old D
# (a NAND with both inputs on that net) gives the new D, or a multiplexer
# takes the old D or a tie low. The clamp arrives late in the cycle, so
# the lighter-loaded inverter of each pair comes first. The multiplexer
# drives a long wire faster, so the NOR is taken only in another group
# whose wire from the clamps to the enable is shorter
set clamp_i_pin [low_wired_pin {_50649_/Y _50648_/Y}]
set clamp_q_pin [low_wired_pin {_50759_/Y _50774_/Y}]
set no_step_pin _29842_/Y
set enable_pin  {u_canceller.u_lms.adapt$_DFFE_PP0P_/D}
set no_clamp_i  [pin_net $clamp_i_pin]
set no_clamp_q  [pin_net $clamp_q_pin]
set no_step     [pin_net $no_step_pin]
set enable      [pin_net $enable_pin]
if {![low_wired $no_step] || ![low_wired $enable]} {
    stop_flow "eco: the inverted sample step or the adapt enable's D is wired above Metal3"
}

# The groups go by the clamp's path alone, since the step is early
set clamp_pins [list $clamp_i_pin $clamp_q_pin]
set nor_group  [nearest_group {aoi21 nand2 nor2} [concat $clamp_pins [list $enable_pin]] 0]
set mux_group  [nearest_group {aoi21 mux2} [concat $clamp_pins [list $enable_pin]] 0]
set nor_length [expr {$nor_group eq "" ? 1e18 : [path_length $nor_group nor2 $clamp_pins $enable_pin]}]
set mux_length [expr {$mux_group eq "" ? 1e18 : [path_length $mux_group mux2 $clamp_pins $enable_pin]}]
if {$nor_group eq "" && $mux_group eq ""} {
    stop_flow "eco: no free spare group holds the clamp's gates"
}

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
puts [format "eco: clamp path %.0f um through a NOR, %.0f um through a multiplexer" \
    [expr {$nor_length / double($dbu)}] [expr {$mux_length / double($dbu)}]]
set clamp_group $group

# ID revision bits. Address 0 is decoded once, and its nets are wired above
# Metal3, so a group's NAND decodes it again from the two terms of the
# decoder's NAND (address bits 0 to 1 with 4 to 7, and bits 2 to 3). Bit
# 0's term of the read data, low on address 0, is held high there by an
# inverter and an AND-OR-invert gate. Bit 1's read data is set when an AND
# gate of the inverted register terms is low, so one of its inputs takes
# its old term through the multiplexer only off address 0, and the tie
# low on address 0
set decode_a  [pin_net _30331_/A]
set decode_b  [pin_net _30331_/B]
set bit_0_pin _30349_/B
set bit_0     [pin_net $bit_0_pin]
set read_pin  [low_wired_pin {_30415_/A _30415_/B _30415_/C}]
set read_term [pin_net $read_pin]
foreach net [list $decode_a $decode_b $bit_0] {
    if {![low_wired $net]} {
        stop_flow "eco: net [$net getName] of the ID change is wired above Metal3"
    }
}
set group   [nearest_group {nand2 inv aoi21 mux2} [list _30331_/A _30331_/B $bit_0_pin $read_pin]]
set tie_low [pin_net ${group}_tie_lo0/L_LO]

set not_address_0 [new_net eco_not_address_0]
set bit_0_low     [new_net eco_id_bit_0_low]
set id_bit_0      [new_net eco_id_bit_0]
set id_bit_1      [new_net eco_id_bit_1]
join_pin ${group}_nand2/A  $decode_a
join_pin ${group}_nand2/B  $decode_b
join_pin ${group}_nand2/Y  $not_address_0
join_pin ${group}_inv/A    $bit_0
join_pin ${group}_inv/Y    $bit_0_low
join_pin ${group}_aoi21/A1 $bit_0_low
join_pin ${group}_aoi21/A2 $not_address_0
join_pin ${group}_aoi21/B1 $tie_low
join_pin ${group}_aoi21/Y  $id_bit_0
join_pin $bit_0_pin        $id_bit_0
join_pin ${group}_mux2/S   $not_address_0
join_pin ${group}_mux2/A0  $tie_low
join_pin ${group}_mux2/A1  $read_term
join_pin ${group}_mux2/X   $id_bit_1
join_pin $read_pin         $id_bit_1
set id_group $group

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
