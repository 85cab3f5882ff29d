# =============================================================================
# worst_paths.tcl : worst and risk paths as run-record tables
# =============================================================================

set report_lines {}
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]

proc fail {message} {
    global report_file
    if {$report_file ne ""} {
        file delete -force $report_file
    }
    puts "WORST PATHS FAILED: $message"
    exit 1
}

proc emit {line} {
    global report_lines
    lappend report_lines $line
}

# Paragraph of the report, wrapped at 76 characters
proc emit_text {text} {
    emit ""
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            emit $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    emit $line
}

proc to_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

if {$report_file eq ""} {
    fail "REPORT is not set"
}
set grade [setting GRADE 1125]
if {$grade ni {1125 1200}} {
    fail "GRADE must be 1125 or 1200, not '$grade'"
}
set ::env(GRADE) $grade
source flow/settings.tcl
set_thread_count $threads

set odb        [setting ODB ""]
set spef       [setting SPEF ""]
set parasitics [setting PARASITICS [expr {$spef ne "" ? "spef" : "placement"}]]
set corner     [setting CORNER SS]
set mode       [setting MODE func]

if {$odb eq ""} {
    fail "ODB is not set"
}
if {$corner ni {SS TT FF}} {
    fail "CORNER must be SS, TT or FF, not '$corner'"
}
if {$mode ne "func"} {
    fail "MODE must be func, not '$mode'"
}
if {$parasitics ni {spef placement global_routing}} {
    fail "PARASITICS must be spef, placement or global_routing, not '$parasitics'"
}
if {$parasitics eq "spef" && $spef eq ""} {
    fail "PARASITICS is spef but SPEF is not set"
}
if {$parasitics ne "spef" && $spef ne ""} {
    fail "SPEF is set but PARASITICS is $parasitics"
}

# The settings list the slow corner. The SRAM view has no corner in its name.
set corner_liberty [string map [list _SS_ _${corner}_] $liberty_files]

set inputs [concat [list $odb $sdc_func] $corner_liberty]
if {$spef ne ""} {
    lappend inputs $spef
}
foreach input $inputs {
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
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Parasitics
if {$parasitics eq "spef"} {
    if {[catch {read_spef $spef} message]} {
        fail "read_spef $spef: $message"
    }
    # Open spare outputs have no wire in the extraction. Any other driver
    # without one above 1% of the nets means the SPEF is of another layout.
    tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
        fail "no driver count in the parasitic annotation report"
    }
    set spare_outputs [regexp -all -line "^\\s*${spare_prefix}\\S+/\\S+\\s*\$" $text]
    set unannotated [expr {$listed - $spare_outputs}]
    if {$unannotated > 0.01 * [llength [$block getNets]]} {
        fail "$unannotated drivers have no parasitics in $spef"
    }
    set parasitics_source "``$spef``"
} else {
    if {[catch {estimate_parasitics -$parasitics} message]} {
        fail "estimate_parasitics -$parasitics: $message"
    }
    set parasitics_source "the [string map {_ " "} $parasitics] estimate"
}

# Clocks are propagated once the tree is built, which shows as a single
# root buffer on each clock port. Before the tree the flow times ideal clocks.
set clock_tree_built 1
foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "the layout has no clock port $port"
    }
    if {[llength [[$bterm getNet] getITerms]] != 1} {
        set clock_tree_built 0
    }
}
set ::clock_tree_built $clock_tree_built

# The port delays count from a register clock pin that the constraints pick
# on the timed wires, so they are read after the parasitics.
if {[catch {read_sdc $sdc_func} message]} {
    fail "read_sdc $sdc_func: $message"
}

if {[sta::unit_scale time] != 1e-12} {
    fail "the timer does not report in ps"
}

emit [format "Paths of ``%s`` with parasitics from %s, corner %s, mode %s, grade %s, %s clocks." \
    $odb $parasitics_source $corner $mode $grade [expr {$clock_tree_built ? "propagated" : "ideal"}]]

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

# Simple reStructuredText table, every column as wide as its widest entry
proc emit_table {title header rows} {
    set widths [lmap name $header {string length $name}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule "   [join [lmap width $widths {string repeat = $width}] {  }]"
    set line_of {{widths row} {
        string trimright "   [join [lmap width $widths cell $row {format %-*s $width $cell}] {  }]"
    }}
    emit ""
    emit ".. table:: $title"
    emit ""
    emit $rule
    emit [apply $line_of $widths $header]
    emit $rule
    foreach row $rows {
        emit [apply $line_of $widths $row]
    }
    emit $rule
}

proc literal {name} {
    return "``$name``"
}

# -----------------------------------------------------------------------------
# Path figures
# -----------------------------------------------------------------------------

# Worst path ends of one side, one per endpoint, over every path group
proc worst_ends {side count} {
    set ends [find_timing_paths -path_delay $side -group_path_count [expr {2 * $count}] \
        -endpoint_path_count 1 -sort_by_slack]
    set seen [dict create]
    set kept {}
    foreach item [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] {
        set end [lindex $item 1]
        set endpoint [get_full_name [get_property $end endpoint]]
        if {![dict exists $seen $endpoint]} {
            dict set seen $endpoint 1
            lappend kept $end
        }
    }
    return [lrange $kept 0 [expr {$count - 1}]]
}

# Launch clock of a path from the timer's report of it, because the path
# objects start at the register output. Gives the clock edge ("" where the
# path has no launch clock, such as a bound that ignores clock latency), the
# arrival at the launching clock pin or at the reference pin of an input
# delay, the input delay and that pin ("" for an input delay without one).
proc launch_clock {end side} {
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    set from [expr {[get_property $start is_port] ? $start : [get_property $start instance]}]
    tee -quiet -variable text [list report_checks -path_delay $side -from $from -to [get_property $end endpoint] \
        -path_group [$end path_group_name] -format full_clock_expanded -digits 4 -no_line_splits]
    set slack [get_property $end slack]

    foreach path [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
        if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $path -> reported] || abs($reported - $slack) > 0.005} {
            continue
        }
        set edge ""
        set previous 0.0
        set previous_pin ""
        foreach line [split $path \n] {
            if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time description]} {
                continue
            }
            set pin ""
            if {$edge eq "" && [regexp {^clock \S+ \((rise|fall) edge\)} $description]} {
                set edge $time
            } elseif {[regexp {^[v^]?\s*input external delay} $description]} {
                return [list $edge $previous $delay $previous_pin]
            } elseif {[regexp {^[v^]\s+(\S+) \(} $description -> pin] && $pin eq $start_name} {
                return [list $edge $previous 0.0 $previous_pin]
            }
            set previous $time
            set previous_pin $pin
        }
        fail "no start of the data path in the report of the path from $start_name"
    }
    fail "no report of the path from $start_name with slack $slack"
}

# A pair of path points is a cell arc on one instance or a wire on one net
proc arc_kind {from to} {
    if {![get_property $from is_port] && ![get_property $to is_port]
            && [get_full_name [get_property $from instance]] eq [get_full_name [get_property $to instance]]} {
        return cell
    }
    set from_net [get_nets -quiet -of_objects $from]
    set to_net   [get_nets -quiet -of_objects $to]
    if {[llength $from_net] == 1 && [llength $to_net] == 1 && [get_full_name $from_net] eq [get_full_name $to_net]} {
        return wire
    }
    fail "no cell or net joins [get_full_name $from] and [get_full_name $to]"
}

# Slack, cell and wire delay of the data path, skew and input delay. The
# first arc, clock to output, counts as cell delay. At a port it is the
# driving cell that the constraints set, after the input delay.
proc path_row {end side} {
    lassign [launch_clock $end $side] edge launch input_delay reference
    set start [get_property $end startpoint]
    set cell 0.0
    set wire 0.0
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous eq ""} {
            set cell [expr {$arrival - $launch - $input_delay}]
        } elseif {[arc_kind $previous $pin] eq "cell"} {
            set cell [expr {$cell + $arrival - $previous_arrival}]
        } else {
            set wire [expr {$wire + $arrival - $previous_arrival}]
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    if {$previous eq "" || [get_full_name $previous] ne $endpoint} {
        fail "the points of the path to $endpoint do not end there"
    }

    set data_arrival [to_ps [$end data_arrival_time]]
    set gap [expr {$data_arrival - $launch - $input_delay - $cell - $wire}]
    if {abs($gap) > 1.0} {
        fail [format "cell and wire delay of the path to %s miss the data arrival by %.2f ps" $endpoint $gap]
    }

    # Skew is clock latency at capture less that at launch, without the
    # reconvergence credit
    set skew -
    if {$edge ne ""} {
        set skew [format %.1f [expr {[to_ps [$end target_clk_delay]] - ($launch - $edge)}]]
    }
    return [list [literal $endpoint] [literal [get_full_name $start]] [format %.1f [get_property $end slack]] \
        [format %.1f $cell] [format %.1f $wire] $skew $input_delay $reference]
}

# -----------------------------------------------------------------------------
# 1 Worst setup and hold paths
# -----------------------------------------------------------------------------

set path_count 5
set checks [dict get {SS {setup max} FF {hold min} TT {setup max hold min}} $corner]
foreach {check side} $checks {
    set ends [worst_ends $side $path_count]
    if {[llength $ends] < $path_count} {
        fail "[llength $ends] $check endpoints found, not $path_count"
    }
    set rows {}
    set notes [dict create]
    foreach end $ends {
        lassign [path_row $end $side] endpoint start slack cell wire skew input_delay reference
        lappend rows [list $endpoint $start $slack $cell $wire $skew]
        if {$skew eq "-" || [get_property [get_property $end startpoint] is_port]} {
            dict lappend notes [list [expr {$skew eq "-"}] $input_delay $reference] $start
        }
    }
    emit_text "The worst $check paths at $corner are listed below, one per endpoint (ps)."
    emit_table "Worst $check paths, $corner" \
        {Endpoint Startpoint Slack "Cell delay" "Wire delay" Skew} $rows
    emit_text "Cell and wire delay add up to the data arrival less the launch clock\
        arrival, within 1 ps. Skew is the capture clock latency less the launch\
        clock latency at the register clock pins, without the reconvergence credit."
    dict for {key starts} $notes {
        lassign $key unclocked input_delay reference
        set note "Paths from [join [lsort -unique $starts] {, }]"
        if {$input_delay != 0} {
            append note [format " start at an input delay of %.1f ps, which is neither cell nor wire delay, and" \
                $input_delay]
        }
        if {$unclocked} {
            append note " have no launch clock, so their skew is left out."
        } elseif {$reference eq ""} {
            append note " start at an input delay without a reference pin, so their skew counts from the clock edge."
        } else {
            append note " take their skew against [literal $reference], the reference pin of the input delay."
        }
        emit_text $note
    }
}

# -----------------------------------------------------------------------------
# 2 Risk paths
# -----------------------------------------------------------------------------

proc objects {kind patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_$kind -quiet $pattern]
        if {[llength $matched] == 0} {
            fail "no $kind match $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

# Worst path end of one side through the given -from and -to options
proc risk_row {label side args} {
    set check [dict get {max setup min hold} $side]
    set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {[llength $ends] == 0} {
        fail "no $check path for $label"
    }
    set end [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 1]
    return [list $label $check [literal [get_full_name [get_property $end startpoint]]] \
        [literal [get_full_name [get_property $end endpoint]]] [format %.1f [get_property $end slack]]]
}

set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "name == ENA"]
if {[llength $enables] == 0} {
    fail "no ENA pin of an ICG cell"
}
set ready     [objects ports rpt_tready]
set reset     [objects ports rst_n]
set handshake {est_tready sym_tready rpt_tvalid}

# First synchronizer stages and the clock that launches into each
set sync_stages {
    u_regs.u_req_sync.stage1*/D   hclk
    u_ahb.u_ack_sync.stage1*/D    clk
    u_ahb.u_core_sync.stage1*/D   clk
}

set rows {}
foreach side [expr {$corner eq "SS" ? "max" : "max min"}] {
    lappend rows [risk_row "rpt_tready to clock-gate ENA" $side -from $ready -to $enables]
}
lappend rows [risk_row "rst_n to [join $handshake {, }]" max -from $reset -to [objects ports $handshake]]
foreach port $handshake {
    lappend rows [risk_row "rst_n to $port" max -from $reset -to [objects ports $port]]
}
lappend rows [risk_row "hclk to clk" max -from [get_clocks hclk] -to [get_clocks clk]]
lappend rows [risk_row "clk to hclk" max -from [get_clocks clk] -to [get_clocks hclk]]
lappend rows [risk_row "synchronizer first stages" max -to [objects pins [dict keys $sync_stages]]]
dict for {pattern clock} $sync_stages {
    lappend rows [risk_row "$clock to $pattern" max -from [get_clocks $clock] -to [objects pins $pattern]]
}

set hold_note [expr {$corner eq "SS" ? "" : ", so hold is listed for the clock-gate enables alone"}]
emit_text "The risk paths at $corner are listed below with their worst slack (ps).\
    The row of the synchronizer first stages takes every startpoint, the three\
    rows below it the other clock alone. The constraints set no hold check from\
    rst_n or between the clocks$hold_note."
emit_table "Risk paths, $corner" {Path Check Startpoint Endpoint Slack} $rows

# -----------------------------------------------------------------------------
# Report file
# -----------------------------------------------------------------------------

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $report_lines \n]
close $channel
puts [join $report_lines \n]
puts "worst paths: $report_file written"
