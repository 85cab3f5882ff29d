# =============================================================================
# shift.sdc : scan shift mode constraints
# =============================================================================

set shift_period 10000
set port_share   0.4

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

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

# Shift runs with the reset synchronizers bypassed, so both resets come
# straight from their pins. scan_en stays free to time shift and capture.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Core clock ports
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge  [at_mean_arrival clk]
set port_delay [expr {$port_share * $shift_period}]

set core_inputs [get_ports {rst_n scan_en test_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            sym_tdata* sym_tuser* sym_tlast sym_tvalid
                            est_tdata* est_tuser* est_tlast est_tvalid rpt_tready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             sym_tready est_tready rpt_tdata* rpt_tlast rpt_tvalid}]
set_input_delay  {*}$core_edge -max $port_delay $core_inputs
set_input_delay  {*}$core_edge -min 0           $core_inputs
set_output_delay {*}$core_edge -max $port_delay $core_outputs
set_output_delay {*}$core_edge -min 0           $core_outputs

# -----------------------------------------------------------------------------
# Fabric clock ports
# -----------------------------------------------------------------------------

set fabric_edge [at_mean_arrival hclk]

set fabric_inputs  [get_ports {hresetn scan_in[7] hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set fabric_outputs [get_ports {scan_out[7] hreadyout hresp hrdata*}]
set_input_delay  {*}$fabric_edge -max $port_delay $fabric_inputs
set_input_delay  {*}$fabric_edge -min 0           $fabric_inputs
set_output_delay {*}$fabric_edge -max $port_delay $fabric_outputs
set_output_delay {*}$fabric_edge -min 0           $fabric_outputs

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# The tester drives clk and hclk from separate pins with no fixed phase, and
# no scan chain mixes them. Functional crossings keep their synchronizers,
# so each path is bounded to one shift period and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk] $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]  $shift_period
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
