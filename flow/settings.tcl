# =============================================================================
# settings.tcl : layout settings of ncm, by stage
# =============================================================================

set top                 ncm
set build_dir           [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pnr"}]
set netlist             [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/ncm.v"}]
set sdc_func            [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/func.sdc"}]
set threads             [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Period, Vt, repair and clock-tree settings of the speed grade
set grade               [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1125}]
source flow/settings_$grade.tcl

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

set platform_dir        $::env(FLOW_HOME)/platforms/asap7
set lef_dir             $platform_dir/lef
set lib_dir             $platform_dir/lib/NLDM

set tech_lef            $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master        fakeram_256x128
set macro_lef           $lef_dir/$macro_master.lef

# Slow corner, every Vt that synthesis may use, macro view last
set liberty_files {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $lib_dir/$macro_master.lib

# DFFHQx4 has no scan twin. SLVT is left to synthesis and to setup repair
# after placement, under the cap of 28% of the cells.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL}

set site                asap7sc7p5t
set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25.0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set core_margin         1.080
set target_utilization  54.0
set utilization_placed_min 50.0
set utilization_placed_max 64.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical  M5
set pin_corner_gap      2.0
set pin_pitch_stream    0.336

# Macro row along the south edge
set macro_halo_x        1.080
set macro_halo_y        1.080
set macro_channel       7.560
set macro_pair_gap      2.160

# Power grid
set pdn_rail_width      0.018
set pdn_m5_width        0.120
set pdn_m5_pitch        5.400
set pdn_m6_width        0.288
set pdn_m6_pitch        10.800
set pdn_m7_width        0.544
set pdn_m7_pitch        21.600
set pdn_top_width       1.600
set pdn_top_pitch       10.800
set pdn_sram_m5_pitch   4.320

# Spare clusters, each with every kind below, in RVT for leakage. Rows of a
# cluster are 3 um wide, so that one fits a macro pin channel.
set spare_prefix        spare_
set spare_cells {
    inv    INVx2_ASAP7_75t_R    2
    buf    BUFx4_ASAP7_75t_R    1
    nand2  NAND2x1_ASAP7_75t_R  2
    nor2   NOR2x1_ASAP7_75t_R   2
    aoi21  AOI21x1_ASAP7_75t_R  1
    oai22  OAI22x1_ASAP7_75t_R  1
    xor2   XOR2x1_ASAP7_75t_R   1
    sdff   SDFHx1_ASAP7_75t_R   2
    icg    ICGx2_ASAP7_75t_R    1
    tiehi  TIEHIx1_ASAP7_75t_R  1
    tielo  TIELOx1_ASAP7_75t_R  1
}
set spare_row_width     3.0
set spare_pitch_x       32.0
set spare_pitch_y       16.0
set spare_channel_rows  {14.0 42.0 70.0}
set spare_reach_max     30.0

# Routing layers, M1 for cell pins only
set signal_layer_bottom M2
set signal_layer_top    M7
set clock_layer_bottom  M4
set supply_layer_top    M9
set route_adjustment    0.25

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains_core    7
set scan_chains_fabric  1
set scan_clock_core     clk
set scan_clock_fabric   hclk
set scan_enable_fanout_max 64

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The kit's hold cells, free for hold repair alone. The xp sizes stay out of
# every other repair.
set hold_cells          {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# -----------------------------------------------------------------------------
# Footprint
# -----------------------------------------------------------------------------

# Outline, pins, macro row and the settings taken from the footprint's own
# layout reports
set footprint           [expr {[info exists ::env(FOOTPRINT)] ? $::env(FOOTPRINT) : "notched"}]
source flow/footprint_$footprint.tcl
