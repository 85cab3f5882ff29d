# =============================================================================
# footprint_rect.tcl : footprint R, grade 1200 in a 2:1 rectangle
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# 2:1 without a notch, 483 rows by 4,830 sites (specification, Section 10.13)
set die_width           260.820
set die_height          130.410
set notch_width         0.0
set notch_height        0.0

# The floorplan stage from which the outline was derived, cells and macros
# (specification, Section 10.13). The outline is fixed since, and a later
# netlist must fit it within the utilization target.
set outline_floorplan_area 17876.3

# -----------------------------------------------------------------------------
# Pins and macros
# -----------------------------------------------------------------------------

# The pin placer places the report, AHB-Lite, clock and scan pins within
# their regions
set pin_abstract        ""

# Stream pins on the west edge, both handshakes at its middle
set stream_pin_middle   [expr {$die_height / 2}]

# Core reset on the north edge
set reset_pin_x         108.0

# Macro row along the south edge, ending as far from the east edge as in the
# notched footprint, so that capture has the region west of it
set macro_row_x         81.540

# Capture and its skid buffers hold the region west of the macro row
set macro_keep_out      [list [list 0 0 [expr {$macro_row_x - 0.001}] $die_height]]

set gap_pins            {{scan_in* scan_en test_mode} clk scan_out*}

# -----------------------------------------------------------------------------
# Settings from the layout's own reports
# -----------------------------------------------------------------------------

# With every SRAM fed one level above its nearest leaf, R's first tree gave a
# core skew of 53.4 ps against 80 (3_cts_skew.log, run 022), so no SRAM is
# fed beside its leaf
set sram_clock_levels_up 1
set sram_clocks_beside_leaf {}

# The data at the end of a long net lost at most 15.8 ps of hold from global
# routes to extraction (4_route_hold_loss.rpt, run 022), within the margin
set route_setup_margin_ps 25
set route_hold_margin_ps  20
set route_wns_floor_ps    -15.0

# Slew is repaired after hold repair and hold again, as in the notched
# grade 1200, since the hold cells land on the same two-macro write nets
set route_hold_slew_repair 1
set route_hold_slew_margin 20
set route_hold_floor_ps   -5.0

# On R's first route the flow read setup 2.0 ps under sign-off and hold
# 1.0 ps over it (timer_correlation.rpt, run 022). The floors keep the
# margins of +10 and +8 ps over sign-off with 3 ps and 1 ps to spare.
set recovery_margin_ps   32.0
set eco_wns_floor_ps     13.0
set eco_hold_floor_ps    10.0
