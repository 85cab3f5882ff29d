# =============================================================================
# route.tcl : global route, repair, detailed route and fill
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

# -----------------------------------------------------------------------------
# Corners, modes and clock-tree database
# -----------------------------------------------------------------------------

source flow/corners.tcl
read_db $build_dir/3_cts.odb

set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
set scenes [define_scenes]

source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells $repair_extra_cells]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The die is lightly used, but the stream pins at the notch corner and the
# SRAM pin edges overflow locally. The adjustment starts from the placement
# estimate's and is eased one step at a time until no gcell edge overflows.
set route_adjustments   [list $route_adjustment 0.15 0.10 0.05 0.0]

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

proc route_globally {adjustments layers report} {
    foreach adjustment $adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
        tee -variable log [list global_route -allow_congestion -congestion_iterations 50 -verbose \
            -congestion_report_file $report]
        set overflow -1
        foreach {line total} [regexp -all -inline -line \
            {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log] {
            set overflow $total
        }
        puts "global route: adjustment $adjustment, overflow $overflow"
        if {$overflow == 0} {
            break
        }
    }
    return $overflow
}

route_globally $route_adjustments $signal_layer_bottom-$signal_layer_top $build_dir/4_route_congestion.rpt

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_slacks $scenes

# The data port nets stay as placement buffered them
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
global_route -start_incremental
repair_design

# Setup repair runs only for a path under the margin. With setup met it
# still resized 8,256 cells here, 4,716 of them to a faster Vt, and left
# 2,287 endpoints under the hold margin.
lassign [slack_summary func_slow max] setup_wns
if {$setup_wns < $route_setup_margin_ps} {
    repair_timing -setup -setup_margin $route_setup_margin_ps
} else {
    puts [format "setup repair skipped: WNS %.1f ps is over the margin of %.1f ps" $setup_wns $route_setup_margin_ps]
}

# Where the footprint sets route_hold_setup_margin_ps, hold repair inserts
# no buffer that would take a path's setup slack under it
set hold_repair [list repair_timing -hold -hold_margin $route_hold_margin_ps]
if {[info exists route_hold_setup_margin_ps]} {
    lappend hold_repair -setup_margin $route_hold_setup_margin_ps
}
unset_dont_use $hold_cells
{*}$hold_repair
if {$route_hold_slew_repair} {
    repair_design -slew_margin $route_hold_slew_margin
    {*}$hold_repair
}
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
report_slacks $scenes
report_design_area

# Hold slack on global routes, to be set against the extracted one
set fast_scenes {func_fast shift_fast}
set hold_limit_ps 60.0
set hold_on_routes [hold_slacks $fast_scenes $hold_limit_ps]

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

set antenna_nets [check_antennas]
puts "antenna violations after global route: $antenna_nets"
if {$antenna_nets > 0} {
    repair_antennas -ratio_margin 10
    check_antennas
}

# -----------------------------------------------------------------------------
# Gate to detailed routing
# -----------------------------------------------------------------------------

set failures {}
set overflow [route_globally $route_adjustments $signal_layer_bottom-$signal_layer_top \
    $build_dir/4_route_congestion.rpt]
if {$overflow != 0} {
    lappend failures "global route overflows on $overflow tracks"
}
estimate_parasitics -global_routing
lassign [slack_summary func_slow max] setup_wns
if {$setup_wns < $route_wns_floor_ps} {
    lappend failures [format "setup WNS %.1f ps at the slow corner is below %.1f ps" $setup_wns $route_wns_floor_ps]
}
foreach scene $scenes {
    lassign [slack_summary $scene min] hold_wns
    if {$hold_wns < $route_hold_floor_ps} {
        lappend failures [format "hold WNS %.1f ps in %s" $hold_wns $scene]
    }
}
if {[llength $failures] > 0} {
    write_db $build_dir/4_global_route.odb
    foreach failure $failures {
        puts "ROUTE STOPPED: $failure"
    }
    exit 1
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

source flow/route_violations.tcl
file delete -force $build_dir/4_route_drc.rpt
tee -variable route_log [list detailed_route \
    -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top \
    -output_drc $build_dir/4_route_drc.rpt \
    -verbose 1]

if {[catch {route_violations $build_dir/4_route_drc.rpt $route_log} drc_count]} {
    write_db $build_dir/4_detailed_route.odb
    puts "ROUTE STOPPED: $drc_count"
    exit 1
}
puts "detailed route: $drc_count violations"
if {$drc_count > 0} {
    write_db $build_dir/4_detailed_route.odb
    puts "ROUTE STOPPED: detailed routing leaves $drc_count violations, listed in $build_dir/4_route_drc.rpt"
    exit 1
}

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

# Each threshold voltage needs fill of its own implant
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

write_db $build_dir/4_route.odb
write_def $build_dir/4_route.def

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/4_route.spef
read_spef $build_dir/4_route.spef
report_slacks $scenes

# Hold lost from global routes to extraction, by kind of endpoint: SRAM
# pins, scan inputs and the rest. The loss is split into the change of the
# data arrival and that of the required time, which follows the capture clock.
set hold_extracted [hold_slacks $fast_scenes 1000.0]
foreach kind {sram scan other} {
    set losses($kind) {}
}
set worst_losses {}
dict for {pin figures} $hold_on_routes {
    if {![dict exists $hold_extracted $pin]} {
        continue
    }
    lassign $figures slack arrival required
    lassign [dict get $hold_extracted $pin] slack_rc arrival_rc required_rc
    set inst [$block findInst [file dirname $pin]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set kind sram
    } elseif {[file tail $pin] eq "SI"} {
        set kind scan
    } else {
        set kind other
    }
    set loss [expr {$slack - $slack_rc}]
    lappend losses($kind) [list $loss [expr {$arrival_rc - $arrival}] [expr {$required_rc - $required}]]
    lappend worst_losses [list $loss [expr {$arrival_rc - $arrival}] [expr {$required_rc - $required}] $slack_rc $pin]
}
proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}
set handle [open $build_dir/4_route_hold_loss.rpt w]
puts $handle [format "%-6s %6s %9s %9s %9s %11s %11s" kind ends "mean ps" "worst ps" "best ps" "data mean" "req mean"]
foreach kind {sram scan other} {
    set values [lmap item $losses($kind) {lindex $item 0}]
    if {[llength $values] == 0} {
        puts $handle [format "%-6s %6d" $kind 0]
        continue
    }
    puts $handle [format "%-6s %6d %9.1f %9.1f %9.1f %11.1f %11.1f" $kind [llength $values] [mean $values] \
        [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] \
        [mean [lmap item $losses($kind) {lindex $item 1}]] [mean [lmap item $losses($kind) {lindex $item 2}]]]
}
puts $handle ""
puts $handle [format "%8s %10s %10s %10s  %s" "loss ps" "data ps" "req ps" "slack ps" endpoint]
foreach item [lrange [lsort -real -decreasing -index 0 $worst_losses] 0 19] {
    lassign $item loss data req slack_rc pin
    puts $handle [format "%8.1f %10.1f %10.1f %10.1f  %s" $loss $data $req $slack_rc $pin]
}
close $handle
puts "hold lost from global routes to extraction, endpoints under $hold_limit_ps ps:"
puts [exec cat $build_dir/4_route_hold_loss.rpt]
