# =============================================================================
# footprint_notched.tcl : notched footprint of both speed grades
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# 2:1, north-west notch of 35% x 40% for the FFT output buffer
set die_width           279.180
set die_height          139.590
set notch_width         97.740
set notch_height        55.890

# -----------------------------------------------------------------------------
# Pins and macros
# -----------------------------------------------------------------------------

# The released abstract fixes every pin that has no explicit place
set pin_abstract        views/ncm.lef

# Macro row along the south edge, starting east of the notch
set macro_row_west_gap  2.160
set macro_row_x         [expr {$notch_width + $macro_row_west_gap}]

# The place stage fails a macro that reaches into these boxes
set macro_keep_out      [list [list 0 [expr {$die_height - $notch_height}] $notch_width $die_height]]

# Clock, reset and scan pins in the gaps between macro pairs 1 to 4
set gap_pins            {{scan_in* scan_en test_mode} {clk rst_n} scan_out*}

# -----------------------------------------------------------------------------
# Settings from the layouts' own reports
# -----------------------------------------------------------------------------

if {$grade == 1125} {
    # Fed from the net that feeds the nearest register leaf, an SRAM clock
    # buffer clocked the SRAM about 30 ps after the registers that drive its
    # write data, whose hold then took 782 hold buffers while their setup had
    # over 300 ps to spare. One level further up the tree, the SRAM clock
    # comes close to the leaves' own arrival.
    set sram_clock_levels_up 1
    set sram_clocks_beside_leaf {}

    # Hold repair at the route stage sees global-route parasitics. On the
    # extracted wires the data at the end of a long net arrive up to about
    # 22 ps earlier against their clock than on global routes
    # (4_route_hold_loss.rpt), so the margin covers that.
    set route_setup_margin_ps 25
    set route_hold_margin_ps  20
    set route_wns_floor_ps    -15.0

    # Hold buffers are left as hold repair sizes them
    set route_hold_slew_repair 0
    set route_hold_floor_ps   -5.0

    # Setup slack kept by Vt recovery at the slow corner on extracted wires.
    # Sign-off's own extraction and timing came within 3 ps of the flow's on
    # the routed block.
    set recovery_margin_ps   32.0
    set eco_wns_floor_ps     25.0
    set eco_hold_floor_ps    8.0
} else {
    # One level up the tree, the first layout clocked u_fstate.g_macro[2]
    # 36 ps ahead of every register, and the core skew came to 86.3 ps
    # against 80 (3_cts_skew.log). That SRAM is fed beside its leaf. With all
    # eight fed there, skew was 69.0 ps, but the SRAMs clocked late and their
    # write data took 2,841 hold buffers against grade 1125's 1,879.
    set sram_clock_levels_up 1
    set sram_clocks_beside_leaf {u_fstate.g_macro[2].u_sram.u_macro}

    # Hold margin on global routes. With grade 1125's 20 ps, the netlist of
    # the AHB-Lite mend lost up to 12.9 ps of hold to extraction on paths
    # other than the SRAMs' (4_route_hold_loss.rpt), and an input hold path
    # into u_capture.u_est_skid came to 4.4 ps after recovery against the
    # eco stage's floor of 10, about 15.6 ps under the margin. A margin of
    # 30 ps covers the floor and that loss. Hold repair at that margin
    # inserted 7,504 buffers and took setup from +35.2 to +15.8 ps on global
    # routes (4_route.log), and the eco stage then read +9.8 ps against its
    # floor of 13, on u_datapath.u_dirgen, so it keeps the setup margin.
    set route_setup_margin_ps 25
    set route_hold_margin_ps  30
    set route_hold_setup_margin_ps 25
    set route_wns_floor_ps    -15.0

    # Hold repair on global routes put HB1xp67 cells on SRAM write-data nets
    # that reach two macros (hold7049, hold7050), whose slew came to 365 ps
    # against 320 on extracted wires (5_finish_timing.rpt). Slew is repaired
    # after hold, with a margin for the extracted wires, and hold again, since
    # the resized drivers left 27 endpoints up to 5.8 ps short of hold on
    # extracted wires.
    set route_hold_slew_repair 1
    set route_hold_slew_margin 20
    set route_hold_floor_ps   -5.0

    # The floors are the grade's margins over sign-off, +10 ps of setup and
    # +8 ps of hold, and the distance between the flow's timer and sign-off's
    # on the grade's first layout (1.2 ps of hold). Recovery costs up to 2 ps
    # of hold on paths that it does not touch: a swapped load of a
    # flip-flop's output has a smaller input pin, and the scan hop from that
    # output gets faster.
    set recovery_margin_ps   32.0
    set eco_wns_floor_ps     13.0
    set eco_hold_floor_ps    10.0
}
