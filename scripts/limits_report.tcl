# =============================================================================
# limits_report.tcl : what limits the routed block, per corner and mode
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

set sdc_shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/shift.sdc"}]

set report_lines {}
set report_file [expr {[info exists ::env(LIMIT_REPORT)] ? $::env(LIMIT_REPORT) : ""}]

proc fail {message} {
    global report_file
    if {$report_file ne ""} {
        file delete -force $report_file
    }
    puts "LIMITS FAILED: $message"
    exit 1
}

proc emit {line} {
    global report_lines
    lappend report_lines $line
    puts $line
}

proc to_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name {ODB SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb    $::env(ODB)
set spef   $::env(SPEF)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

if {$corner ni {SS TT FF}} {
    fail "CORNER must be SS, TT or FF, not '$corner'"
}
set sdc_files [dict create func $sdc_func shift $sdc_shift]
if {![dict exists $sdc_files $mode]} {
    fail "MODE must be func or shift, not '$mode'"
}
set sdc [dict get $sdc_files $mode]

# The settings list the slow corner. The SRAM view has no corner in its name
# and stays the same in all three.
set corner_liberty [string map [list _SS_ _${corner}_] $liberty_files]

foreach input [concat [list $odb $spef $sdc] $corner_liberty] {
    if {![file readable $input]} {
        fail "cannot read $input"
    }
}

# -----------------------------------------------------------------------------
# Design, one corner and one mode
# -----------------------------------------------------------------------------

foreach lib $corner_liberty {
    if {[catch {read_liberty $lib} message]} {
        fail "read_liberty $lib: $message"
    }
}
if {[catch {read_db $odb} message]} {
    fail "read_db $odb: $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "read_sdc $sdc: $message"
}
if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef: $message"
}

# Drivers with no load, such as unused adder carry outputs, unconnected
# inputs and the open outputs of spare cells, have no wire in the
# extraction. Spares aside, a share above 1% of the nets means the
# parasitics belong to another layout.
tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    fail "no driver count in the parasitic annotation report"
}
set spare_outputs [regexp -all -line "^\\s*${spare_prefix}\\S+/\\S+\\s*\$" $text]
set unannotated [expr {$listed - $spare_outputs}]
puts "unannotated drivers: $listed, $spare_outputs of them open spare outputs"
set net_count [llength [get_nets *]]
if {$unannotated > 0.01 * $net_count} {
    fail "$unannotated of $net_count nets have no parasitics from $spef"
}

# Times and loads are printed as the timer gives them
if {[sta::unit_scale time] != 1e-12 || [sta::unit_scale capacitance] != 1e-15} {
    fail "the timer does not report in ps and fF"
}

set block [ord::get_db_block]

emit [format "ncm limits  corner %s  mode %s  %s  %s  (%d drivers without parasitics)" \
    $corner $mode $odb $spef $unannotated]

# -----------------------------------------------------------------------------
# 1 Worst paths
# -----------------------------------------------------------------------------

# Worst path ends of one side, one per endpoint, over every path group. Each
# group gives twice the count, because an endpoint can head two groups.
proc worst_ends {side count} {
    set ends [find_timing_paths -path_delay $side -group_path_count [expr {2 * $count}] \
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

# Launch edge and the arrival of that edge where the data path starts, from
# the timer's own report of the path, because the path objects carry no
# clock path. For an input port it is the arrival at the reference pin of
# its input delay. A path whose latency is ignored starts at time zero.
proc launch_times {end side} {
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    set from [expr {[get_property $start is_port] ? $start : [get_property $start instance]}]
    tee -quiet -variable text [list report_checks -path_delay $side -from $from \
        -to [get_property $end endpoint] -format full_clock -digits 3 -no_line_splits]
    set slack [get_property $end slack]

    foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
        if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $block -> reported]} {
            fail "no slack in the report of the path to [get_full_name [get_property $end endpoint]]"
        }
        if {abs($reported - $slack) > 0.01} {
            continue
        }
        set edge 0.0
        set edge_seen 0
        set last_pin_time 0.0
        foreach line [split $block \n] {
            if {[string match "*data arrival time*" $line]} {
                break
            }
            if {!$edge_seen && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
                set edge $time
                set edge_seen 1
            } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+input external delay} $line]} {
                return [list $edge $last_pin_time]
            } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+) \(} $line -> time pin]} {
                if {$pin eq $start_name} {
                    if {[get_property $start is_register_clock]} {
                        return [list $edge $time]
                    }
                    return [list $edge $last_pin_time]
                }
                set last_pin_time $time
            }
        }
        fail "no start of the data path in the report of the path from $start_name"
    }
    fail "no report of the path from $start_name with slack $slack"
}

# Cell and wire delay of the data path, clock-to-output included
proc path_split {end side} {
    lassign [launch_times $end $side] edge launch_arrival
    set start [get_property $end startpoint]
    set cell 0.0
    set wire 0.0
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous eq ""} {
            if {![get_property $start is_port]} {
                set cell [expr {$arrival - $launch_arrival}]
            }
        } elseif {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell [expr {$cell + $arrival - $previous}]
        } else {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set previous $arrival
    }
    return [list $cell $wire [expr {$launch_arrival - $edge}]]
}

set path_count 5
emit ""
emit "1 Worst setup and hold paths, one per endpoint (ps)"
emit [format "%-5s  %8s  %8s  %8s  %8s  %8s  %8s  %8s  %-7s  %-12s  %s" \
    check slack cell wire launch capture skew crpr verdict group "startpoint -> endpoint"]
foreach {check side} {setup max hold min} {
    set ends [worst_ends $side $path_count]
    if {[llength $ends] == 0} {
        fail "no $check path found"
    }
    foreach end $ends {
        lassign [path_split $end $side] cell wire launch
        set capture [to_ps [$end target_clk_delay]]
        set crpr    [expr {abs([to_ps [$end check_crpr]])}]
        set skew    [expr {$capture - $launch}]

        # The clock term is the part of the skew that works against the
        # check, less the pessimism removed on the common clock path: a late
        # launch for setup, a late capture for hold. The largest of the
        # three names the path.
        if {$side eq "max"} {
            set clock_term [expr {-$skew - $crpr}]
        } else {
            set clock_term [expr {$skew - $crpr}]
        }
        set verdict logic
        if {$wire > $cell && $wire >= $clock_term} {
            set verdict wire
        } elseif {$clock_term > $cell && $clock_term > $wire} {
            set verdict clock
        }

        emit [format "%-5s  %8.1f  %8.1f  %8.1f  %8.1f  %8.1f  %8.1f  %8.1f  %-7s  %-12s  %s -> %s" \
            $check [get_property $end slack] $cell $wire $launch $capture $skew $crpr $verdict \
            [string map {" " _} [$end path_group_name]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# -----------------------------------------------------------------------------
# 2 Electrical limits
# -----------------------------------------------------------------------------

set limit_count 10
tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -max_fanout \
    -max_count $limit_count -digits 2]

set kinds [dict create "max slew" slew "max capacitance" cap "max fanout" fanout]
set kind ""
set rows [dict create slew {} cap {} fanout {}]
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit} $line]} {
        continue
    }
    if {[dict exists $kinds $line]} {
        set kind [dict get $kinds $line]
    } elseif {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
            $line -> pin limit value slack]} {
        dict lappend rows $kind [list $pin $limit $value $slack]
    } else {
        fail "unparsed line in the limit report: $line"
    }
}
foreach kind {slew cap} {
    if {[llength [dict get $rows $kind]] == 0} {
        fail "no max $kind check in the limit report"
    }
}

emit ""
emit "2 Pins nearest their max slew (ps), capacitance (fF) and fanout limits"
emit [format "%-6s  %8s  %8s  %8s  %-20s  %s" check limit value slack net pin]
foreach kind {slew cap fanout} {
    foreach row [dict get $rows $kind] {
        lassign $row name limit value slack
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        emit [format "%-6s  %8.2f  %8.2f  %8.2f  %-20s  %s" $kind $limit $value $slack \
            [expr {[llength $net] == 1 ? [get_full_name $net] : "-"}] $name]
    }
}

# Neither the kit's Liberty nor the constraints set a fanout limit, so the
# largest fanouts are listed without one.
if {[llength [dict get $rows fanout]] == 0} {
    set fanouts {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
            continue
        }
        set loads [llength [$net getBTerms]]
        set driver -
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        lappend fanouts [list $loads $driver [$net getName]]
    }
    foreach item [lrange [lsort -integer -decreasing -index 0 $fanouts] 0 [expr {$limit_count - 1}]] {
        lassign $item loads driver name
        emit [format "%-6s  %8s  %8d  %8s  %-20s  %s" fanout none $loads - $name $driver]
    }
}

# -----------------------------------------------------------------------------
# 3 Clock slew at register and macro clock pins
# -----------------------------------------------------------------------------

set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"] \
    -filter "name == clk"]
set clock_pins [dict create]
foreach pin [concat [all_registers -edge_triggered -clock_pins] $macro_clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}
if {[dict size $clock_pins] == 0} {
    fail "no register clock pin found"
}

set slews {}
dict for {name pin} $clock_pins {
    lappend slews [list [get_property $pin slew_max] $name $pin]
}

proc driver_kind {cell} {
    set master [get_lib_cells -quiet */[get_property $cell ref_name]]
    if {[llength $master] == 0} {
        return cell
    }
    set master [lindex $master 0]
    if {[get_property $master is_clock_gate]} {
        return gate
    } elseif {[get_property $master is_buffer]} {
        return buffer
    } elseif {[get_property $master is_inverter]} {
        return inverter
    }
    return cell
}

emit ""
emit "3 Clock pins with the largest slew (ps), their net and driver (um)"
emit [format "%8s  %5s  %7s  %7s  %7s  %7s  %-8s  %-24s  %-20s  %s" slew sinks x0 y0 x1 y1 kind driver net pin]
foreach item [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
    lassign $item slew name pin
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
        set cell [get_property $drivers instance]
        set driver [get_property $cell ref_name]
        set kind [driver_kind $cell]
    } else {
        set driver [get_full_name [lindex [get_ports -quiet -of_objects $net] 0]]
        set kind port
    }
    set sinks 0
    foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    set box [$db_net getTermBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    emit [format "%8.1f  %5d  %7.2f  %7.2f  %7.2f  %7.2f  %-8s  %-24s  %-20s  %s" $slew $sinks {*}$corners \
        $kind $driver [get_full_name $net] $name]
}

# -----------------------------------------------------------------------------
# 4 Clock insertion delay
# -----------------------------------------------------------------------------

# Early and late arrival of a clock's rising edge at a pin, in ps
proc rise_arrival {clock pin} {
    tee -quiet -variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    return [list $early $late]
}

proc summary {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

# Port registers: data pins reached from an input through logic alone, and
# registers whose output reaches an output the same way. Scan enable and
# asynchronous pins are left out, because in shift mode scan_en reaches the
# scan enable of every flip-flop.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}
set input_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    if {[get_property $pin is_port] || [dict exists $async_pins [get_full_name $pin]]} {
        continue
    }
    if {[get_property [get_property $pin liberty_port] name] eq "SE"} {
        continue
    }
    dict set input_registers [get_full_name [get_property $pin instance]] 1
}
set output_registers [dict create]
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![get_property $pin is_port]} {
        dict set output_registers [get_full_name [get_property $pin instance]] 1
    }
}

emit ""
emit "4 Clock insertion delay at register and macro clock pins (ps)"
emit [format "%-5s  %-16s  %-7s  %6s  %8s  %8s  %8s  %8s" clock group arrival count min max mean spread]
set missing 0
foreach clock_name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set clock [get_clocks $clock_name]
    set groups [dict create registers {} macros {} "input ports" {} "output ports" {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set times [rise_arrival $clock $pin]
        if {$times eq ""} {
            incr missing
            continue
        }
        set instance [get_full_name [get_property $pin instance]]
        if {[get_property [get_property $pin instance] ref_name] eq $macro_master} {
            dict lappend groups macros $times
        } else {
            dict lappend groups registers $times
        }
        if {[dict exists $input_registers $instance]} {
            dict lappend groups "input ports" $times
        }
        if {[dict exists $output_registers $instance]} {
            dict lappend groups "output ports" $times
        }
    }
    if {[llength [dict get $groups registers]] == 0} {
        fail "no register of $clock_name has a rising clock arrival"
    }
    dict for {group times} $groups {
        if {[llength $times] == 0} {
            emit [format "%-5s  %-16s  %-7s  %6d" $clock_name $group - 0]
            continue
        }
        foreach arrival {early late} index {0 1} {
            emit [format "%-5s  %-16s  %-7s  %6d  %8.1f  %8.1f  %8.1f  %8.1f" $clock_name $group $arrival \
                {*}[summary [lmap item $times {lindex $item $index}]]]
        }
    }
}
if {$missing > 0} {
    emit "$missing register clock pins have no rising clock arrival and are left out"
}

# -----------------------------------------------------------------------------
# Report file
# -----------------------------------------------------------------------------

if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel [join $report_lines \n]
    close $channel
}
