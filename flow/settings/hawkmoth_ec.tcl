# ============================================================================
# hawkmoth_ec.tcl : layout settings by stage of the flow
# ============================================================================

set design_name  hawkmoth_ec
set design_level hawkmoth_ec

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

# The views as sign-off reads them: the flow platform's copy of a kit file
# where it has one (its technology LEF names the TopMetal vias differently).
# SRAM Liberty always comes from the kit, since the platform's copy of the
# tap master's gives its read data a limit of 6.4e-14 pF, which no load meets
set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc view_file {platform_path kit_path} {
    if {[file exists $platform_path]} { return $platform_path }
    return $kit_path
}

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set slow_cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set layer_rc_file $platform_dir/setRC.tcl

set macro_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
}
set macro_lefs {}
set slow_macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs      [view_file $platform_dir/lef/$master.lef $kit_ref/sg13g2_sram/lef/$master.lef]
    lappend slow_macro_libs $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

set site_name     CoreSite
set site_width    0.48
set row_height    3.78

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Sized so that the routed cells and the macros fill the target share of
# the L core: runs 004 to 006 routed 0.969 mm2 of cells beside 0.948 mm2 of
# macros, and 2,626 um gives 51.0% (the floorplan check prints the width
# that fits the present netlist)
set box_width          2626.0
set box_aspect         1.6
set box_height         [expr {$box_width / $box_aspect}]
set notch_width_share  0.30
set notch_height_share 0.40
set notch_x            [expr {$box_width  * (1.0 - $notch_width_share)}]
set notch_y            [expr {$box_height * (1.0 - $notch_height_share)}]

# Rows stop short of the die edge by eleven sites and one row
set core_margin_x      [expr {$site_width * 11}]
set core_margin_y      [expr {$row_height * 1}]

# Full-height strip that the second outline gives up
set west_strip_share   0.114
set west_strip_width   [expr {$box_height * $west_strip_share}]
# Width cut from the west of this outline; the base keeps the whole box
set west_cut           0.0

set utilization_target 51.0
# Window on the routed block, and the wider one on the projection from
# placement, which rests on the growth estimate below
set utilization_window 0.5
set utilization_window_placed 1.5
# Cell area still to come after placement, which already holds the scan
# flops and the design repair: clock tree, hold buffers, timing repair.
# Runs 004 to 006 grew by about 4% from placement to routing
set growth_after_place 0.04

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Spacing rules, in um
set macro_row_gap      40.0
set macro_pin_channel  110.0
set macro_edge_margin  10.0
set macro_west_start   [expr {$west_strip_width + 20.0}]
set north_pin_zone     120.0
set macro_halo         10.0
set macro_pin_halo     10.0
set macro_pin_soft     30.0

# Groups by master and hierarchy: name, master, instance pattern; the bank
# is the last index in the instance path
set macro_groups {
    capture    RM_IHPSG13_1P_512x32_c2_bm_bist *capture*
    profile    RM_IHPSG13_1P_512x32_c2_bm_bist *profile*
    delay_line RM_IHPSG13_1P_512x32_c2_bm_bist *delay*
    tap_master RM_IHPSG13_1P_256x48_c2_bm_bist *tap*
}

# Places, west to east or south to north; pin side faces the core
set south_row    {profile 0 profile 1 profile 2 capture 0}
set east_column  {capture 1 capture 2 capture 3}
set north_row    {profile 3 profile 4 zone - profile 5}
set corner_macro {delay_line 0}
set north_macro  {tap_master 0}

# Channel below the north row, in front of its pins, above the tap master
set tap_master_channel 140.0
# Symbol delay line: east edge off the notch wall, bottom above the notch floor.
# The gap to the wall is a channel for wires only: at 40 um it was the most
# crowded place of the narrow outline's global route
set delay_line_notch_gap 80.0
set delay_line_rise      24.0
# Keep-out west of its halo at the south-west corner, where the wires from
# the area above it turn south
set delay_line_corner    50.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_width          0.30
set pin_length         1.00
set vertical_layers    {Metal2 Metal4}
set horizontal_layer   Metal3

# Received samples on the notch floor, east of its inner corner; transmit
# symbols on the east edge, inside the top channel of the capture column
set rx_span_from_notch {50.0 250.0}
set tx_channel_inset   {20.0 15.0}
# Cancelled samples centred on the west edge; the rest in the north zone
set out_span_height    200.0
set north_pin_pitch    0.96

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# TopMetal tracks on the pitch of their own vias: layer, x and y offsets, pitch
set top_tracks {
    TopMetal1 1.46 1.46 2.28
    TopMetal2 2.00 2.00 4.00
}

set rail_width        0.44
set top_strap_width   2.20
set top_strap_pitch   50.4
set top_strap_offset  13.6
# Metal5 straps over each macro, inside the band where every stripe of a
# supply pin runs: one VDD! strap in its 38.8 um band by the pin edge, a
# VDDARRAY! strap for each started 75 um of its band, VSS! straps between
set macro_strap_width 5.0
set macro_array_span  75.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density        0.55
# Port register guides: depth from their edge; the register port's guide
# reaches either side of the north pin zone, below its channel
set port_register_depth  60.0
set register_port_reach  60.0
set register_port_depth  200.0
# SRAM read registers: band depth in front of the pin edge, and the slice
# of the edge whose pins feed one band
set sram_register_depth  20.0
set sram_register_slice  64.0

# Scan flops come from the swap and clock gates from the RTL: no plain
# flops, latches, three-state drivers or probe cells from the repairs
set layout_dont_use {
    sg13g2_dfrbp_*
    sg13g2_dfrbpq_*
    sg13g2_sdfbbp_1
    sg13g2_dlhq_1
    sg13g2_dlhr_1
    sg13g2_dlhrq_1
    sg13g2_dllr_1
    sg13g2_dllrq_1
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A gate of a fix may stand this far from the cells it joins at the slow
# corner, and a flop twice as far. The lattice is closer, so that a group
# moved off a macro or a keep-out still serves every cell within the reach.
set spare_reach      220.0
set spare_flop_reach 440.0
set spare_lattice    200.0
set spare_sample     20.0
set spare_group_span 24.0

# Ties: name, master, pin; none drives more than seven inputs
set spare_ties {
    hi  sg13g2_tiehi L_HI
    lo0 sg13g2_tielo L_LO
    lo1 sg13g2_tielo L_LO
}

# Groups: kind, master, inputs and their ties. The flop hangs on clk, and
# every other group holds one
set spare_group {
    nand2 sg13g2_nand2_1   {A hi B hi}
    nor2  sg13g2_nor2_1    {A lo0 B lo0}
    inv   sg13g2_inv_1     {A lo0}
    aoi21 sg13g2_a21oi_1   {A1 hi A2 hi B1 hi}
    mux2  sg13g2_mux2_1    {A0 lo0 A1 lo0 S lo0}
    xor2  sg13g2_xor2_1    {A hi B hi}
    buf   sg13g2_buf_1     {A lo0}
}
set spare_group_with_flop {
    flop  sg13g2_sdfrbpq_1 {D lo1 SCD lo1 SCE lo1 RESET_B hi}
    nand2 sg13g2_nand2_1   {A hi B hi}
    nor2  sg13g2_nor2_1    {A lo0 B lo0}
    inv   sg13g2_inv_1     {A lo0}
    aoi21 sg13g2_a21oi_1   {A1 hi A2 hi B1 hi}
    mux2  sg13g2_mux2_1    {A0 lo0 A1 lo0 S lo0}
    xor2  sg13g2_xor2_1    {A lo1 B lo1}
    buf   sg13g2_buf_1     {A lo1}
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# After the clock tree and at global route, with the SRAM hold margin
set repair_timing_options {-setup -hold -hold_margin 0.1}

# ----------------------------------------------------------------------------
# Decoupling
# ----------------------------------------------------------------------------

# Supply capacitance of the kit's decap cells at the typical corner, in pF,
# from their transistors in the kit's models (scripts/decap_capacitance.py)
set decap_cells {
    sg13g2_decap_8 0.0355
    sg13g2_decap_4 0.0179
}
# Decap to add, derived in the plan from the charge of one cycle, and the
# free margin that it leaves round each cell of the worst paths
set decap_target_pf 3500.0
set decap_path_halo 5.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers     Metal2-Metal5
set clock_layers      Metal2-Metal5

# Capacity kept back on each layer. Metal2 is cut hardest because crowding it
# slows the detailed router most. Metal2 at 0.65 and Metal4 at 0.15 left
# single edges one track over at the corners of the symbol delay line and the
# tap master. Metal2 at 0.60 left one vertical edge one track over near
# (1300, 1180) um in both netlists
set route_adjustments {
    Metal2  0.55
    Metal3  0.50
    Metal4  0.10
    Metal5  0.15
}
set top_signal_layer  Metal5
set top_supply_layer  TopMetal1
set layer_adjustments {Metal2 0.40 Metal3 0.35 Metal4 0.30 Metal5 0.30}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count  8
set core_chain_count  7
# The base swaps and stitches; a second outline reads the base's chains
set netlist_has_chains 0
set scan_swap {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}
# First stages of ec_sync and ec_reset_sync
set sync_first_stage  *stage1*
