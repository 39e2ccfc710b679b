# ============================================================================
# floorplan.tcl : L-shaped outline, macros, pins, scan flops and grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design_name
read_constraints $::env(SDC_FILE) func
check_endpoints func
source $layer_rc_file

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is the L itself: the notch has no rows, no grid and no wires, and
# its walls are die edges that carry pins
set die_points [list \
    0.0        0.0 \
    $box_width 0.0 \
    $box_width $notch_y \
    $notch_x   $notch_y \
    $notch_x   $box_height \
    0.0        $box_height]

set core_east  [expr {$box_width  - $core_margin_x}]
set core_north [expr {$box_height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y - $core_margin_y}]
set core_points [list \
    $core_margin_x $core_margin_y \
    $core_east     $core_margin_y \
    $core_east     $core_notch_y \
    $core_notch_x  $core_notch_y \
    $core_notch_x  $core_north \
    $core_margin_x $core_north]

initialize_floorplan -die_area $die_points -core_area $core_points -site $site_name

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Signal layers share the cells' grid: 0.48 across, 0.42 along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
foreach {layer x_offset y_offset pitch} $top_tracks {
    make_tracks $layer -x_offset $x_offset -x_pitch $pitch -y_offset $y_offset -y_pitch $pitch
}

# ----------------------------------------------------------------------------
# Macros, pins, scan flops and grid
# ----------------------------------------------------------------------------

source $flow_root/flow/scripts/macros.tcl
source $flow_root/flow/scripts/pins.tcl

# Scan flops go in before the grid is built
if {$netlist_has_chains} {
    puts "scan: the netlist holds its scan flops and chains"
} else {
    source $flow_root/flow/scripts/scan_swap.tcl
}
source $flow_root/flow/scripts/power_grid.tcl

# A bad input from tests/cases, to see the checks below fail
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "floorplan: applying $::env(DAMAGE)"
    source $::env(DAMAGE)
}

check_macros
check_supplies -floorplanning

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_db  $build_dir/$design_name.odb
write_def $build_dir/$design_name.def
write_verilog $build_dir/$design_name.v
