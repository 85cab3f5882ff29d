# =============================================================================
# finish.tcl : final database, DEF, netlist and timing
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

# -----------------------------------------------------------------------------
# Corners, modes and database after the ECO
# -----------------------------------------------------------------------------

source flow/corners.tcl
read_db $build_dir/4_eco.odb

set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
set scenes [define_scenes]

source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Final files
# -----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
global_connect
write_db  $build_dir/5_finish.odb
write_def $build_dir/5_finish.def
write_verilog $build_dir/5_finish.v

# -----------------------------------------------------------------------------
# Checks and area
# -----------------------------------------------------------------------------

check_placement -verbose
report_design_area

set std_cells 0
set std_area  0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        continue
    } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        incr std_cells
        set std_area [expr {$std_area + $area}]
    }
}
puts [format "cells: %d, %.1f um2 without fill and decap, %.1f um2 of fill and decap" \
    $std_cells $std_area $fill_area]

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_finish.spef
read_parasitics $build_dir/5_finish.spef

set timing_report $build_dir/5_finish_timing.rpt
file delete -force $timing_report
foreach scene $scenes {
    report_slacks [list $scene]
    report_checks -scenes $scene -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $timing_report
    report_checks -scenes $scene -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew >> $timing_report

# -----------------------------------------------------------------------------
# Stage checks
# -----------------------------------------------------------------------------

set failures {}
foreach {limit count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
    if {$count > 0} {
        lappend failures "$count pins over their $limit limit on extracted wires"
    }
}

foreach failure $failures {
    puts "FINISH FAILED: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "finish: all stage checks passed"
