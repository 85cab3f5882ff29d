# =============================================================================
# finish.tcl : final database, DEF, netlist and timing
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

set sdc_shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/shift.sdc"}]

# -----------------------------------------------------------------------------
# Corners, modes and routed database
# -----------------------------------------------------------------------------

set liberty_slow $liberty_files
set liberty_fast [string map {_SS_ _FF_} $liberty_files]
foreach lib $liberty_slow {
    read_liberty $lib
}
foreach lib $liberty_fast {
    if {$lib ni $liberty_slow} {
        read_liberty $lib
    }
}
read_db $build_dir/4_route.odb

set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
define_scene func_slow  -mode func  -liberty $liberty_slow
define_scene func_fast  -mode func  -liberty $liberty_fast
define_scene shift_slow -mode shift -liberty $liberty_slow
define_scene shift_fast -mode shift -liberty $liberty_fast
set scenes {func_slow func_fast shift_slow shift_fast}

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
read_spef $build_dir/5_finish.spef

proc slack_summary {scene side} {
    set failing [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -scenes $scene -path_delay $side \
        -group_path_count 1 -sort_by_slack] {get_property $path slack}]]
    return [list $worst $total [llength $failing]]
}

set timing_report $build_dir/5_finish_timing.rpt
file delete -force $timing_report
foreach scene $scenes {
    foreach side {max min} {
        lassign [slack_summary $scene $side] worst total count
        puts [format "%-10s %-3s worst %8.1f ps  total %10.1f ps  %5d failing" $scene $side $worst $total $count]
    }
    report_checks -scenes $scene -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $timing_report
    report_checks -scenes $scene -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew >> $timing_report
