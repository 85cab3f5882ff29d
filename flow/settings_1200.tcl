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

# Repair stops once every path has its margin, and the slowest capture adder
# then came out of routing about 20 ps above zero. The wider margin buys 20 ps
# more for 0.4% of cell area.
set cts_setup_margin_ps  35
set cts_hold_margin_ps   15
set cts_wns_floor_ps     -20.0
set cts_hold_floor_ps    -5.0

# -----------------------------------------------------------------------------
# Vt recovery on the routed block
# -----------------------------------------------------------------------------

# Every clock gate and clock buffer stays LVT. Recovery by the database's
# escaped names swapped 84 of 465 clock gates to RVT, and sign-off
# read 61.9 ps of clock slew at TT behind an ICGx5 in RVT, against 60 ps.
set recovery_keeps_every_clock_cell 1
