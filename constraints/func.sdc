# =============================================================================
# func.sdc : functional mode constraints
# =============================================================================

# Periods and crossing bounds of the speed grade
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1125}]
source flow/settings_$grade.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macro has a single typical view, so it gets a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Port electrical
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Test pins
# -----------------------------------------------------------------------------

# Functional mode holds scan shift off and the reset synchronizers in use.
# Shift paths and the reset bypass are timed in mode shift.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Core clock interfaces
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Symbol and estimate streams
set stream_inputs  [get_ports {sym_tdata* sym_tuser* sym_tlast sym_tvalid est_tdata* est_tuser* est_tlast est_tvalid}]
set stream_outputs [get_ports {sym_tready est_tready}]
set_input_delay  {*}$core_edge -max 400 $stream_inputs
set_input_delay  {*}$core_edge -min 0   $stream_inputs
set_output_delay {*}$core_edge -max 400 $stream_outputs
set_output_delay {*}$core_edge -min 0   $stream_outputs

# Report stream
set report_inputs  [get_ports rpt_tready]
set report_outputs [get_ports {rpt_tdata* rpt_tlast rpt_tvalid}]
set_input_delay  {*}$core_edge -max 355 $report_inputs
set_input_delay  {*}$core_edge -min 0   $report_inputs
set_output_delay {*}$core_edge -max 355 $report_outputs
set_output_delay {*}$core_edge -min 0   $report_outputs

# Scan and test pins
set test_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_delay   [expr {$test_share * $core_period}]
set_input_delay  {*}$core_edge -max $test_delay $test_inputs
set_input_delay  {*}$core_edge -min 0           $test_inputs
set_output_delay {*}$core_edge -max $test_delay $test_outputs
set_output_delay {*}$core_edge -min 0           $test_outputs

# -----------------------------------------------------------------------------
# Fabric clock interfaces
# -----------------------------------------------------------------------------

set fabric_edge [at_mean_arrival hclk]

# AHB-Lite slave and fabric reset
set ahb_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay  {*}$fabric_edge -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0    $ahb_inputs
set_output_delay {*}$fabric_edge -max 1250 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0    $ahb_outputs

# Scan chain 7 holds the fabric clock's flip-flops
set fabric_scan_delay [expr {$test_share * $fabric_period}]
set_input_delay  {*}$fabric_edge -max $fabric_scan_delay [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_edge -min 0                  [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max $fabric_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0                  [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The core reset is asserted at any time and released through its own
# synchronizer, so it is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

# The fabric reset is asserted at any time and released after a rising hclk
# edge, as AHB-Lite releases it. It gets one fabric period to its own
# synchronizer and to the transfer control registers that sample it, and no
# hold check: a synchronizer stage may take the release either way, and a
# transfer control register that sees it one edge early loads the same
# value, since at the edge before the release the masters are still in reset
# and drive IDLE, and a register in reset with no transfer selecting the
# slave loads its reset value.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $fabric_period
set_false_path -hold -from [get_ports hresetn]

# The fabric reset forces hreadyout high and hresp low with no clock edge,
# through the clear of its synchronizer and directly, while the bus master
# is in reset too. The path gets one fabric period on
# top of the two pin budgets it carries.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_ports {hreadyout hresp}] \
    [expr {2 * $fabric_period}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# clk and hclk are asynchronous. Every crossing goes through a two-stage
# synchronizer or carries data held stable by the handshake, so hold across
# the crossing is not checked.
if {$crossing_bounds eq "synchronizer"} {
    # The held address, write data and read data are sampled two edges after
    # the first synchronizer stage can see the request or acknowledge launched
    # with them, less the skew of both domains (specification, Section 7.4)
    set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] \
        [expr {$sync_depth * $core_period - $crossing_skew}]
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] \
        [expr {$sync_depth * $fabric_period - $crossing_skew}]

    # Synchronizer inputs keep one period of their capturing clock
    set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_regs.u_req_sync.stage1*/D}] $core_period
    set_max_delay -ignore_clock_latency -from [get_clocks clk] \
        -to [get_pins {u_ahb.u_ack_sync.stage1*/D u_ahb.u_core_sync.stage1*/D}] $fabric_period
} else {
    # Each path is bounded to one core period
    set_max_delay -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk] $core_period
    set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]  $core_period
}
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
