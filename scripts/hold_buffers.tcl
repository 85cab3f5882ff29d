# =============================================================================
# hold_buffers.tcl : hold buffers of a layout, by the path they pad
# =============================================================================

# Hold repair names its buffers hold<N>. Each one is traced down through any
# further hold buffers to the pins it pads, and up to the cell that launches
# the padded path. A scan hop counts as local when both flip-flops hang on
# the same clock net, a gate's output or a tree leaf.

set odb_file     $::env(ODB)
set earlier_file [expr {[info exists ::env(EARLIER_DEF)] ? $::env(EARLIER_DEF) : ""}]
set report_file  $::env(HOLD_REPORT)

# -----------------------------------------------------------------------------
# Names of the hold buffers of the earlier stage
# -----------------------------------------------------------------------------

set earlier [dict create]
if {$earlier_file ne ""} {
    set handle [open $earlier_file]
    foreach {line name} [regexp -all -inline -line {^\s*- (hold\d+) } [read $handle]] {
        dict set earlier $name 1
    }
    close $handle
}

read_db $odb_file
set block [ord::get_db_block]

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Pins below a hold buffer, through further hold buffers
proc sinks_of {inst} {
    set sinks {}
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_hold $load]} {
            lappend sinks {*}[sinks_of $load]
        } else {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks $bterm
    }
    return $sinks
}

# Cell that drives the chain of hold buffers
proc launch_of {inst} {
    while {[is_hold $inst]} {
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst $driver
    }
    return $inst
}

proc clock_net {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

set classes {scan_local scan_across sram functional port}
foreach class $classes {
    set count($class) 0
    set count_earlier($class) 0
}
set masters [dict create]
set total 0

foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    dict incr masters [[$inst getMaster] getName]

    set class ""
    foreach sink [sinks_of $inst] {
        if {[string match *dbBTerm* $sink]} {
            set kind port
        } else {
            set load [$sink getInst]
            set pin  [[$sink getMTerm] getName]
            if {[[$load getMaster] isBlock]} {
                set kind sram
            } elseif {$pin eq "SI"} {
                set launch [launch_of $inst]
                if {$launch ne "NULL" && [clock_net $launch] ne "" && [clock_net $launch] eq [clock_net $load]} {
                    set kind scan_local
                } else {
                    set kind scan_across
                }
            } else {
                set kind functional
            }
        }
        # A buffer that pads several kinds of pin counts once, by the first of
        # SRAM, functional, port and scan
        foreach rank {sram functional port scan_across scan_local} {
            if {$class eq $rank} {
                break
            }
            if {$kind eq $rank} {
                set class $kind
                break
            }
        }
    }
    if {$class eq ""} {
        set class functional
    }
    incr count($class)
    if {[dict exists $earlier [$inst getName]]} {
        incr count_earlier($class)
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set handle [open $report_file w]
puts $handle [format "%-14s %8s %8s %8s" class buffers earlier later]
foreach class $classes {
    puts $handle [format "%-14s %8d %8d %8d" $class $count($class) $count_earlier($class) \
        [expr {$count($class) - $count_earlier($class)}]]
}
set all_earlier 0
foreach class $classes {
    incr all_earlier $count_earlier($class)
}
puts $handle [format "%-14s %8d %8d %8d" total $total $all_earlier [expr {$total - $all_earlier}]]
puts $handle ""
dict for {master number} $masters {
    puts $handle [format "%-24s %6d" $master $number]
}
close $handle
puts "hold buffers: $total, report in $report_file"
