# =============================================================================
# settings_1200.tcl : speed grade 1200, core clock at 1.2 GHz
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks and constraints
# -----------------------------------------------------------------------------

# Periods in ps, as the constraints take them
set core_period          833
set fabric_period        2500
set test_share           0.4

# Held data are bounded from the synchronizer depth and the sampling clock,
# less the skew target of each domain (specification, Section 7.4)
set crossing_bounds      synchronizer
set sync_depth           2
set crossing_skew        160

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# With LVT and RVT alone the rotator and filter stages miss the core clock by
# about 100 ps, so SLVT is allowed under its cap
set synth_flavours       {LVT RVT SLVT}
set slvt_share_max       28.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density        0.62
set place_wns_target_ps  -44.0
set repair_margin_ps     40.0
set repair_tns_percent   100
set repair_extra_cells   *_ASAP7_75t_SL
set enable_slack_min_ps  40.0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, M5 has 19, and the trunks
# are routed there
set clock_wire_layer     M5
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_max_skew_ps    30

# One level up the tree, the first layout clocked u_fstate.g_macro[2] 36 ps
# ahead of every register, and the core skew came to 86.3 ps against 80
# (3_cts_skew.log). That SRAM is fed beside its leaf. With all eight fed
# there, skew was 69.0 ps, but the SRAMs clocked late and their write data
# took 2,841 hold buffers against grade 1125's 1,879.
set sram_clock_levels_up 1
set sram_clocks_beside_leaf {u_fstate.g_macro[2].u_sram.u_macro}

# Repair stops once every path has its margin, and the slowest capture adder
# then came out of routing about 20 ps above zero. The wider margin buys 20 ps
# more for 0.4% of cell area.
set cts_setup_margin_ps  35
set cts_hold_margin_ps   15
set cts_wns_floor_ps     -20.0
set cts_hold_floor_ps    -5.0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Hold repair here sees global-route parasitics. On the extracted wires the
# data at the end of a long net arrive up to about 22 ps earlier against
# their clock than on global routes (4_route_hold_loss.rpt), so the margin
# covers that.
set route_setup_margin_ps 25
set route_hold_margin_ps  20
set route_wns_floor_ps    -15.0

# Hold repair on global routes put HB1xp67 cells on SRAM write-data nets that
# reach two macros (hold7049, hold7050), whose slew came to 365 ps against
# 320 on extracted wires (5_finish_timing.rpt). Slew is repaired after hold,
# with a margin for the extracted wires, and hold again, since the resized
# drivers left 27 endpoints up to 5.8 ps short of hold on extracted wires.
set route_hold_slew_repair 1
set route_hold_slew_margin 20
set route_hold_floor_ps   -5.0

# -----------------------------------------------------------------------------
# Vt recovery on the routed block
# -----------------------------------------------------------------------------

# Setup slack kept at the slow corner on extracted wires. The floors are the
# grade's margins over sign-off, +10 ps of setup and +8 ps of hold, and the
# distance between the flow's timer and sign-off's on the grade's first
# layout (1.2 ps of hold). Recovery costs up to 2 ps of hold on paths that
# it does not touch: a swapped load of a flip-flop's output has a smaller
# input pin, and the scan hop from that output gets faster.
set recovery_margin_ps   32.0
set eco_wns_floor_ps     13.0
set eco_hold_floor_ps    10.0

# Every clock gate and clock buffer stays LVT. Recovery by the database's
# escaped names swapped 84 of 465 clock gates to RVT, and sign-off
# read 61.9 ps of clock slew at TT behind an ICGx5 in RVT, against 60 ps.
set recovery_keeps_every_clock_cell 1
