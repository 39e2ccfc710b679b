# ============================================================================
# sram_registers.tcl : SRAM read registers guided to the pin edges
# ============================================================================

set block [ord::get_db_block]

# Flops that the read data of a macro drives, each with the position of its
# pin along the macro's edge
proc read_registers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set box [$iterm getBBox]
        set along [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            set flop [$load getInst]
            if {![string match sg13g2_sdf* [[$flop getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
                stop_flow "[$inst getName]/[[$iterm getMTerm] getName] drives [$flop getName], not a register"
            }
            lappend found [list $along $flop]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# Left free, the placer drew read registers towards their loads, and the
# read wires ran round the macros' corners, over the pins' 64 fF limit. The
# pin edge is cut into slices, and the registers of a slice's pins go to a
# band in front of it, just beyond the soft keep-out.
set read_register_count 0
foreach {group master pattern} $macro_groups {
    dict for {bank inst} [macro_group $group] {
        lassign [macro_box $inst] x0 y0 x1 y1
        if {[pin_side $inst] eq "north"} {
            set band_low [expr {$y1 + $macro_pin_halo + $macro_pin_soft}]
        } else {
            set band_low [expr {$y0 - $macro_pin_halo - $macro_pin_soft - $sram_register_depth}]
        }
        set band_high [expr {$band_low + $sram_register_depth}]

        set slices [expr {int(ceil(($x1 - $x0) / $sram_register_slice))}]
        set width  [expr {($x1 - $x0) / $slices}]
        set members {}
        foreach entry [read_registers $inst] {
            lassign $entry along flop
            set index [expr {min($slices - 1, max(0, int(($along - $x0) / $width)))}]
            dict lappend members $index $flop
        }
        if {![dict size $members]} {
            stop_flow "[$inst getName] has no read register"
        }

        dict for {index flops} $members {
            set name read_${group}_${bank}_$index
            set slice_x0 [expr {$x0 + $index * $width}]
            set region [odb::dbRegion_create $block $name]
            odb::dbBox_create $region [um $slice_x0] [um $band_low] [um [expr {$slice_x0 + $width}]] [um $band_high]
            $region setRegionType INCLUSIVE
            set read_group [odb::dbGroup_create $region $name]
            foreach flop $flops {
                $read_group addInst $flop
            }
            incr read_register_count [llength $flops]
        }
        puts [format "regions: read registers of %-12s in %2d slices of %4.1f um, y %6.0f to %6.0f" \
            ${group}_$bank $slices $width $band_low $band_high]
    }
}
puts "regions: $read_register_count read registers guided"
