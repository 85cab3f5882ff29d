# =============================================================================
# corners.tcl : both corners, both modes and slack summaries
# =============================================================================

set sdc_shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/shift.sdc"}]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The fast corner takes the slow list with each cell library swapped for its
# FF twin. The SRAM view is the single typical one in both.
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

# -----------------------------------------------------------------------------
# Scenes, once both modes' constraints are read
# -----------------------------------------------------------------------------

proc define_scenes {} {
    global liberty_slow liberty_fast
    define_scene func_slow  -mode func  -liberty $liberty_slow
    define_scene func_fast  -mode func  -liberty $liberty_fast
    define_scene shift_slow -mode shift -liberty $liberty_slow
    define_scene shift_fast -mode shift -liberty $liberty_fast
    return {func_slow func_fast shift_slow shift_fast}
}

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The port delays take their reference pin's clock arrival when the
# constraints are read, so both modes are read again once the wires are
# extracted. Read before the parasitics, the hold slack of the stream inputs
# at FF came out 2.9 ps below sign-off's.
proc read_parasitics {spef} {
    global sdc_func sdc_shift
    read_spef $spef
    read_sdc -mode func $sdc_func
    read_sdc -mode shift $sdc_shift
}

# -----------------------------------------------------------------------------
# Slack summaries
# -----------------------------------------------------------------------------

# Worst slack, total negative slack and failing endpoints of one side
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

proc report_slacks {scenes} {
    foreach scene $scenes {
        foreach side {max min} {
            lassign [slack_summary $scene $side] worst total count
            puts [format "%-10s %-3s worst %8.1f ps  total %10.1f ps  %5d failing" $scene $side $worst $total $count]
        }
    }
}

# -----------------------------------------------------------------------------
# Hold slack by endpoint
# -----------------------------------------------------------------------------

# Worst hold path of every endpoint under the limit, over the given scenes,
# as a dict from pin name to slack, data arrival and required time (the
# kit's time unit is the ps)
proc hold_slacks {scenes limit_ps} {
    set slacks [dict create]
    foreach scene $scenes {
        foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max $limit_ps] {
            set pin   [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $slacks $pin] || $slack < [lindex [dict get $slacks $pin] 0]} {
                dict set slacks $pin [list $slack [get_property $path arrival] [get_property $path required]]
            }
        }
    }
    return $slacks
}
