# ============================================================================
# eco_route.tcl : changed nets routed on Metal1 to Metal3 alone
# ============================================================================

# A scratch session from the patched DEF. Incremental routing on the routed
# database would move neighbouring wires and clock trunks, and would keep
# the old guides above Metal3. Here every other net is held as special
# wiring, shape by shape, so the router sees it as fixed and routes only
# the changed nets.

source $::env(LAYOUT_SETTINGS)

proc stop_flow {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

set build_dir $::env(BUILD_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/patched.def

set block [ord::get_db_block]

set file [open $build_dir/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes  [odb::dbWireShapeItr]
        set shape   [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $special $via \
                    [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held with $held_shapes shapes, [llength $changed] to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set eco_top_layer Metal3
set_routing_layers -signal Metal2-$eco_top_layer -clock Metal2-$eco_top_layer
global_route -congestion_report_file $build_dir/eco_congestion.rpt -verbose
if {[file exists $build_dir/eco_congestion.rpt] && [file size $build_dir/eco_congestion.rpt] > 0} {
    stop_flow "eco_route: global route overflows, see $build_dir/eco_congestion.rpt"
}

detailed_route \
    -output_drc           $build_dir/eco_route_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    $eco_top_layer \
    -verbose              1
set violations [detailed_route_num_drvs]
puts "eco_route: $violations router violations"
if {$violations > 0} {
    stop_flow "eco_route: $violations router violations, see $build_dir/eco_route_drc.rpt"
}

# The changed nets' wiring is all that this session gives; the held shapes
# go before the DEF is written, since router patches can't be written as
# special paths
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $build_dir/scratch_routed.def
