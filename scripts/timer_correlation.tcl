# =============================================================================
# timer_correlation.tcl : worst setup and hold endpoints of the flow's timer
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

proc fail {message} {
    puts "CORRELATION FAILED: $message"
    exit 1
}

proc to_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name {ODB SPEF FLOW_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb        $::env(ODB)
set spef       $::env(SPEF)
set table_file $::env(FLOW_TABLE)
set endpoint_file [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : ""}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]

foreach input [list $odb $spef] {
    if {![file readable $input]} {
        fail "cannot read $input"
    }
}

# Paths that sign-off lists, as lines of side (max or min), path group
# (spaces as underscores), startpoint (port or instance) and endpoint pin
set listed {}
if {$endpoint_file ne ""} {
    if {![file readable $endpoint_file]} {
        fail "cannot read $endpoint_file"
    }
    set handle [open $endpoint_file]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 4} {
            lappend listed {*}$line
        }
    }
    close $handle
}

# -----------------------------------------------------------------------------
# Design, loaded as the finish stage loads it
# -----------------------------------------------------------------------------

source flow/corners.tcl
read_db $odb

set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
set scenes [define_scenes]

source $platform_dir/setRC.tcl
read_spef $spef

if {[sta::unit_scale time] != 1e-12} {
    fail "the timer does not report in ps"
}

# -----------------------------------------------------------------------------
# Path figures
# -----------------------------------------------------------------------------

# Worst path ends of one side in one scene, one per endpoint, over every path
# group. Each group gives twice the count, because an endpoint can head two.
proc worst_ends {scene side count} {
    set ends [find_timing_paths -scenes $scene -path_delay $side -group_path_count [expr {2 * $count}] \
        -endpoint_path_count 1 -sort_by_slack]
    set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
    set seen [dict create]
    set kept {}
    foreach item $ranked {
        set end [lindex $item 1]
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[dict exists $seen $endpoint]} {
            continue
        }
        dict set seen $endpoint 1
        lappend kept $end
        if {[llength $kept] == $count} {
            break
        }
    }
    return $kept
}

# Arrival of the clock at the last pin of one clock path of the timer's JSON
# report, or "-" where the path has no clock. The report counts it from the
# clock edge. Pin names hold brackets, so the path is cut out between its own
# key and the next one.
proc clock_latency {text key next} {
    set start [string first "\"$key\"" $text]
    set stop  [string first "\"$next\"" $text]
    if {$start < 0 || $stop < $start} {
        return -
    }
    set arrivals [regexp -all -inline {"arrival": ([-0-9.eE+]+)} [string range $text $start $stop]]
    if {[llength $arrivals] == 0} {
        return -
    }
    return [format %.1f [to_ps [lindex $arrivals end]]]
}

# Slack, arrival, required and the clock latency at launch and capture. The
# path objects carry no clock path, so the latencies come from the timer's
# JSON report of the same path. For a port the launch or capture latency is
# that of the reference pin of its port delay.
proc path_row {scene side end {from {}}} {
    set endpoint [get_property $end endpoint]
    set start [expr {[llength $from] ? [list -from $from] : {}}]
    tee -quiet -variable text [list report_checks -scenes $scene -path_delay $side {*}$start -to $endpoint \
        -path_group [$end path_group_name] -group_path_count 1 -endpoint_path_count 1 -format json -digits 6]
    if {![regexp {"slack": ([-0-9.eE+]+)} $text -> reported]} {
        fail "no slack in the report of the path to [get_full_name $endpoint]"
    }
    # The JSON report gives four significant digits
    set slack [get_property $end slack]
    if {abs([to_ps $reported] - $slack) > max(0.05, 1e-3 * abs($slack))} {
        fail "the report of the path to [get_full_name $endpoint] is not the worst path"
    }

    return [list $slack [get_property $end arrival] [get_property $end required] \
        [clock_latency $text source_clock_path source_path] \
        [clock_latency $text target_clock_path data_arrival_time] \
        [string map {" " _} [$end path_group_name]] \
        [get_full_name $endpoint] [get_full_name [get_property $end startpoint]]]
}

# -----------------------------------------------------------------------------
# Worst endpoints and the endpoints that sign-off lists
# -----------------------------------------------------------------------------

set rows {}
foreach {check scene side} {setup func_slow max hold func_fast min} {
    set ends [worst_ends $scene $side $path_count]
    if {[llength $ends] == 0} {
        fail "no $check path in $scene"
    }
    set rank 0
    foreach end $ends {
        lappend rows [list $check [incr rank] {*}[path_row $scene $side $end]]
    }
    foreach {listed_side group start name} $listed {
        if {$listed_side ne $side} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] == 0} {
            fail "sign-off's endpoint $name is not in the layout"
        }
        set from [get_ports -quiet $start]
        if {[llength $from] == 0} {
            set from [get_cells -quiet $start]
        }
        if {[llength $from] == 0} {
            fail "sign-off's startpoint $start is not in the layout"
        }
        set ends [find_timing_paths -scenes $scene -path_delay $side -from $from -to $pin \
            -path_group [string map {_ " "} $group] -endpoint_path_count 1 -group_path_count 1]
        if {[llength $ends] == 0} {
            fail "no $check path of group $group to $name in $scene"
        }
        lappend rows [list $check - {*}[path_row $scene $side [lindex $ends 0] $from]]
    }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set channel [open $table_file w]
puts $channel [join {check rank slack arrival required launch capture group endpoint startpoint} \t]
foreach row $rows {
    lassign $row check rank slack arrival required launch capture group endpoint startpoint
    puts $channel [join [list $check $rank [format %.2f $slack] [format %.2f $arrival] [format %.2f $required] \
        $launch $capture $group $endpoint $startpoint] \t]
}
close $channel

puts [format "%-5s  %4s  %8s  %8s  %8s  %8s  %8s  %-12s  %s" \
    check rank slack arrival required launch capture group endpoint]
foreach row $rows {
    lassign $row check rank slack arrival required launch capture group endpoint
    if {$rank ne "-"} {
        puts [format "%-5s  %4s  %8.2f  %8.2f  %8.2f  %8s  %8s  %-12s  %s" \
            $check $rank $slack $arrival $required $launch $capture $group $endpoint]
    }
}
puts "timer correlation: [llength $rows] paths written to $table_file"
