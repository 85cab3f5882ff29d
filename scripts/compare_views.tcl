# =============================================================================
# compare_views.tcl : routed block against its Liberty model, one corner
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

set corner    $::env(CORNER)
set view_dir  $build_dir/views
set model_lib $view_dir/${top}_$corner.lib
set model_sdc $view_dir/func_model_$corner.sdc
set spef      $view_dir/$top.spef

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach file [list $model_lib $model_sdc $spef $build_dir/5_finish.odb] {
    if {![file readable $file]} {
        fail "no file $file"
    }
}

# Pins compared: inputs for setup and hold, outputs for clock to output, both
# by their clock, and the clock ports for capacitance
set inputs {
    clk  {sym_tdata[0] sym_tdata[127] sym_tvalid est_tdata[0] est_tdata[127] est_tvalid rpt_tready}
    hclk {haddr[0] haddr[11] hwdata[0] hwdata[24] hwrite hsel htrans[1] hready}
}
set outputs {
    clk  {sym_tready est_tready rpt_tdata[0] rpt_tdata[63] rpt_tvalid}
    hclk {hrdata[0] hrdata[31] hreadyout}
}
set clock_ports {clk hclk}

# -----------------------------------------------------------------------------
# Liberty model
# -----------------------------------------------------------------------------

# Returns the templates and the pins of the model. A pin holds its simple
# attributes and a list of timing groups, a timing group its attributes and
# tables, and a table its template, indices and rows of values.
proc read_model {path} {
    set handle [open $path]
    set text [regsub -all {\\\n} [read $handle] " "]
    close $handle

    set templates [dict create]
    set pins [dict create]
    set stack {}
    set number 0
    foreach line [split $text "\n"] {
        incr number
        set parent [lindex $stack end 0]
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
            switch -- $group {
                lu_table_template {
                    set template [dict create]
                    set template_name $name
                }
                pin {
                    set pin $name
                    dict set pins $pin timing {}
                }
                timing {
                    set timing [dict create tables {}]
                }
                default {
                    if {$parent eq "timing"} {
                        set table [dict create template $name]
                    }
                }
            }
            lappend stack [list $group $name]
        } elseif {[regexp {^\s*\}\s*$} $line]} {
            if {![llength $stack]} {
                fail "$path line $number closes a group that was never opened"
            }
            lassign [lindex $stack end] group name
            set stack [lrange $stack 0 end-1]
            set parent [lindex $stack end 0]
            if {$group eq "lu_table_template"} {
                dict set templates $template_name $template
            } elseif {$group eq "timing"} {
                dict set pins $pin timing [concat [dict get $pins $pin timing] [list $timing]]
            } elseif {$parent eq "timing"} {
                dict set timing tables $group $table
            }
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            switch -- $parent {
                pin               { dict set pins $pin $key $value }
                timing            { dict set timing $key $value }
                lu_table_template { dict set template $key $value }
            }
        } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;} $line -> key value]} {
            set rows [lmap {match row} [regexp -all -inline {"([^"]*)"} $value] {split $row ,}]
            if {$parent eq "lu_table_template"} {
                dict set template $key [lindex $rows 0]
            } elseif {[lindex $stack end-1 0] eq "timing"} {
                dict set table $key [expr {$key eq "values" ? $rows : [lindex $rows 0]}]
            } elseif {$parent eq "pin"} {
                dict set pins $pin $key [split $value ,]
            }
        } elseif {[string trim $line] ne "" && ![regexp {^\s*/\*.*\*/\s*$} $line]} {
            fail "$path line $number not understood: [string range $line 0 100]"
        }
    }
    if {[llength $stack]} {
        fail "$path ends inside [join [lmap item $stack {lindex $item 0}] /]"
    }
    return [list $templates $pins]
}

# Segment of an axis that holds x, and the fraction along it; outside the
# axis the end segment is extended, as a timer does
proc segment {axis x} {
    set last [expr {[llength $axis] - 1}]
    if {$last < 1} {
        return {0 0.0}
    }
    set index 0
    while {$index < $last - 1 && $x > [lindex $axis $index+1]} {
        incr index
    }
    set low  [lindex $axis $index]
    set high [lindex $axis $index+1]
    return [list $index [expr {($x - $low) / double($high - $low)}]]
}

# Value of a table at a point given as {variable value ...}
proc table_value {templates table point} {
    set rows [dict get $table values]
    set template [dict get $table template]
    if {$template eq "scalar"} {
        return [lindex $rows 0 0]
    }
    set weights {}
    foreach axis {1 2} {
        if {![dict exists $templates $template variable_$axis]} {
            lappend weights {0 0.0}
            continue
        }
        set variable [dict get $templates $template variable_$axis]
        set index [expr {[dict exists $table index_$axis] ? [dict get $table index_$axis] \
            : [dict get $templates $template index_$axis]}]
        lappend weights [segment $index [dict get $point $variable]]
    }
    # A table of one variable is a single row along index_1
    if {![dict exists $templates $template variable_2]} {
        set weights [list {0 0.0} [lindex $weights 0]]
    }
    lassign $weights first second
    lassign $first row row_fraction
    lassign $second column column_fraction
    if {[llength $rows] == 1} {
        set rows [list [lindex $rows 0] [lindex $rows 0]]
        set row 0
    }
    set value 0.0
    foreach {row_step row_weight} [list 0 [expr {1 - $row_fraction}] 1 $row_fraction] {
        set values [lindex $rows [expr {$row + $row_step}]]
        if {[llength $values] == 1} {
            lappend values [lindex $values 0]
            set column 0
        }
        foreach {column_step column_weight} [list 0 [expr {1 - $column_fraction}] 1 $column_fraction] {
            set entry [lindex $values [expr {$column + $column_step}]]
            set value [expr {$value + $row_weight * $column_weight * $entry}]
        }
    }
    return $value
}

# The extreme value of the named tables over the pin's timing groups that
# match related pin, timing type and early or late. The model keeps early
# delays in the groups that carry an sdf_cond, as its own comment says.
proc model_figure {model pin clock type tables side arrival point} {
    lassign $model templates pins
    if {![dict exists $pins $pin]} {
        return ""
    }
    set found {}
    foreach timing [dict get $pins $pin timing] {
        if {![dict exists $timing related_pin] || [dict get $timing related_pin] ne $clock
            || [dict get $timing timing_type] ne $type} {
            continue
        }
        if {$arrival ne "" && [dict exists $timing sdf_cond] != ($arrival eq "early")} {
            continue
        }
        foreach name $tables {
            if {[dict exists $timing tables $name]} {
                lappend found [table_value $templates [dict get $timing tables $name] $point]
            }
        }
    }
    if {![llength $found]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$found]
}

set model [read_model $model_lib]

# -----------------------------------------------------------------------------
# Block at the corner
# -----------------------------------------------------------------------------

# The constraints are those the model was written from, without driving
# cells, so that both refer to the clock and data edges at the ports. Clock
# uncertainty is the top level's and stays out of the model, so it is zero
# here too. The block is timed with the router settings of the model
# sessions, from the same hook.
foreach lib [string map [list _SS_ _${corner}_] $liberty_files] {
    read_liberty $lib
}
read_db $build_dir/5_finish.odb
set ::clock_tree_built 1
read_sdc $model_sdc
source $platform_dir/setRC.tcl
read_spef $spef
source $::env(VIEWS_HOOK)
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc is_port {pin} {
    return [llength [get_ports -quiet [get_full_name $pin]]]
}

proc port_arrival {path} {
    return [get_property [lindex [get_property $path points] 0] arrival]
}

# Setup: port to register delay plus the register's setup, less the capture
# clock latency, at zero input delay. Hold alike with the hold time. Both are
# the worst over the registers of the port's clock.
proc check_figure {port clock side} {
    set period [get_property [get_clocks $clock] period]
    set figure ""
    foreach path [find_timing_paths -from [get_ports $port] -path_delay $side \
            -group_path_count 50 -endpoint_path_count 1] {
        if {[is_port [get_property $path endpoint]]
            || [get_name [get_property $path endpoint_clock]] ne $clock} {
            continue
        }
        set delay [expr {[get_property $path arrival] - [port_arrival $path]}]
        if {$side eq "max"} {
            set value [expr {$delay - ([get_property $path required] - $period)}]
        } else {
            set value [expr {[get_property $path required] - $delay}]
        }
        if {$figure eq "" || $value > $figure} {
            set figure $value
        }
    }
    return $figure
}

# Clock to output: the latest or earliest arrival at the port from a register
# of the clock, with the clock edge at the port at zero
proc output_figure {port clock side} {
    foreach path [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side \
            -group_path_count 20 -endpoint_path_count 20] {
        if {![is_port [get_property $path startpoint]]} {
            return [get_property $path arrival]
        }
    }
    return ""
}

# Largest total capacitance of the net on a port, pins and wire, with the
# port's load
proc port_capacitance {port} {
    set net [get_full_name [get_nets -of_objects [get_ports $port]]]
    tee -quiet -variable text [list report_net -digits 4 $net]
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        fail "no total capacitance in the report of net $net"
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}

# External load of an output, as the constraints give it
proc output_load {port} {
    set total [port_capacitance $port]
    set_load 0 [get_ports $port]
    set load [expr {$total - [port_capacitance $port]}]
    set_load $load [get_ports $port]
    return $load
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

set rows {}
dict for {clock ports} $inputs {
    foreach port $ports {
        set point [dict create \
            related_pin_transition [get_property [get_ports $clock] slew_max_rise] \
            constrained_pin_transition [get_property [get_ports $port] slew_max]]
        lappend rows [list $port $clock setup [check_figure $port $clock max] \
            [model_figure $model $port $clock setup_rising {rise_constraint fall_constraint} max "" $point]]
        lappend rows [list $port $clock hold [check_figure $port $clock min] \
            [model_figure $model $port $clock hold_rising {rise_constraint fall_constraint} max "" $point]]
    }
}
foreach port $clock_ports {
    set block_cap [port_capacitance $port]
    set model_cap [expr {[dict exists [lindex $model 1] $port capacitance] \
        ? [dict get [lindex $model 1] $port capacitance] : ""}]
    lappend rows [list $port $port capacitance $block_cap $model_cap]
}

# The model's delay arcs carry no derate, because the top level applies its
# own to them, while its setup and hold already hold the derated paths.
# Clock to output is therefore compared with the derates taken off.
unset_timing_derate

# The model gives each output pin the capacitance of the block's own net to
# the port, and a timer adds it to the external load, so the arcs are read
# at that sum
dict for {clock ports} $outputs {
    foreach port $ports {
        set own_load [expr {[dict exists [lindex $model 1] $port capacitance] \
            ? [dict get [lindex $model 1] $port capacitance] : 0.0}]
        set point [dict create \
            input_net_transition [get_property [get_ports $clock] slew_max_rise] \
            total_output_net_capacitance [expr {[output_load $port] + $own_load}]]
        lappend rows [list $port $clock "clock to out max" [output_figure $port $clock max] \
            [model_figure $model $port $clock rising_edge {cell_rise cell_fall} max late $point]]
        lappend rows [list $port $clock "clock to out min" [output_figure $port $clock min] \
            [model_figure $model $port $clock rising_edge {cell_rise cell_fall} min early $point]]
    }
}

puts ""
puts "Corner $corner: routed block (SPEF, $corner Liberty, func constraints without driving"
puts "cells, no clock uncertainty; clock to output without derates) against [file tail $model_lib]."
puts "Times in ps, capacitance in fF."
puts ""
puts [format "%-16s %-5s %-17s %9s %9s %8s" pin clock figure block model model-block]
set missing 0
set largest 0.0
foreach row $rows {
    lassign $row port clock figure block model_value
    if {$block eq "" || $model_value eq ""} {
        puts [format "%-16s %-5s %-17s %9s %9s %8s" $port $clock $figure \
            [expr {$block eq "" ? "missing" : [format %.2f $block]}] \
            [expr {$model_value eq "" ? "missing" : [format %.2f $model_value]}] -]
        incr missing
        continue
    }
    set difference [expr {abs($model_value - $block) < 0.005 ? 0.0 : $model_value - $block}]
    set largest [expr {max($largest, abs($difference))}]
    puts [format "%-16s %-5s %-17s %9.2f %9.2f %8.2f" $port $clock $figure $block $model_value $difference]
}
puts ""
if {$missing} {
    fail "$missing figures missing at corner $corner"
}
puts [format "COMPARE %s: %d figures, largest difference %.2f" $corner [llength $rows] $largest]
