# =============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# =============================================================================

source flow/settings.tcl

set def $::env(DEF)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set passed 0
set failed 0
proc expect {condition message} {
    global passed failed
    if {[uplevel 1 [list expr $condition]]} {
        incr passed
    } else {
        incr failed
        puts "FAIL: $message"
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.005}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set channel [open $def]
set text [read $channel]
close $channel
regexp {DIEAREA((\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $text -> points
set corners [regexp -all -inline {\-?\d+} $points]

set notch_x [expr {$notch_width}]
set notch_y [expr {$die_height - $notch_height}]
if {$footprint eq "rect"} {
    set outline [list 0 0  $die_width $die_height]
} else {
    set outline [list \
        0 0  0 $notch_y  $notch_x $notch_y  $notch_x $die_height \
        $die_width $die_height  $die_width 0]
}
set expected {}
foreach value $outline {
    lappend expected [expr {round($value * $dbu)}]
}
expect {[lsort -integer $corners] eq [lsort -integer $expected] && [llength $corners] == [llength $expected]} \
    "die outline $corners is not the $footprint outline $expected"
expect {[near [expr {$die_width / $die_height}] 2.0]} "die is not 2:1"
if {$footprint eq "rect"} {
    # The die is the lowest whole number of rows whose core the cells and
    # macros of the floorplan stage that the outline was derived from fill to
    # 54% at most, and twice as wide. The outline is fixed since, so this
    # floorplan stage need only fit it within 54%.
    set row_height 0.27
    set site_width 0.054
    set channel [open [file join [file dirname $def] 1_floorplan_area.rpt]]
    regexp {cells (\S+) macros (\S+)} [read $channel] -> floorplan_cells floorplan_macros
    close $channel
    set floorplan_area [expr {$floorplan_cells + $floorplan_macros}]
    proc rule_utilization {area height} {
        global core_margin
        return [expr {100.0 * $area / ((2 * $height - 2 * $core_margin) * ($height - 2 * $core_margin))}]
    }
    set rows [expr {round($die_height / $row_height)}]
    set sites [expr {round($die_width / $site_width)}]
    set fewer [expr {$die_height - $row_height}]
    puts [format "outline derived from %.1f um2: %d rows at %.2f%%, %d rows at %.2f%%" $outline_floorplan_area \
        $rows [rule_utilization $outline_floorplan_area $die_height] [expr {$rows - 1}] \
        [rule_utilization $outline_floorplan_area $fewer]]
    puts [format "floorplan stage %.1f um2: %d rows at %.2f%%, %d rows at %.2f%%" $floorplan_area \
        $rows [rule_utilization $floorplan_area $die_height] [expr {$rows - 1}] [rule_utilization $floorplan_area $fewer]]
    expect {[near [expr {$rows * $row_height}] $die_height] && [near [expr {$sites * $site_width}] $die_width]} \
        "die is not whole rows and sites"
    expect {$sites == 2 * $rows * $row_height / $site_width} "die width is not twice its height in sites"
    expect {[rule_utilization $outline_floorplan_area $die_height] <= $target_utilization} \
        [format "the outline's derivation fills %.2f%%, over %.1f%%" \
            [rule_utilization $outline_floorplan_area $die_height] $target_utilization]
    expect {[rule_utilization $outline_floorplan_area $fewer] > $target_utilization} \
        "one row fewer would still hold the outline's derivation within $target_utilization%"
    expect {[rule_utilization $floorplan_area $die_height] <= $target_utilization} \
        [format "floorplan utilization %.2f%% is over %.1f%%" [rule_utilization $floorplan_area $die_height] $target_utilization]
} else {
    expect {abs($notch_width / $die_width - 0.35) < 0.005} "notch width is not 35% of the die"
    expect {abs($notch_height / $die_height - 0.40) < 0.005} "notch height is not 40% of the die"
}

# -----------------------------------------------------------------------------
# Utilization of the core
# -----------------------------------------------------------------------------

set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) \
    - $notch_width * $notch_height}]
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_area $cell_area $macro_area $utilization]
expect {$utilization >= $utilization_placed_min && $utilization <= $utilization_placed_max} \
    [format "utilization %.1f%% is outside %.1f to %.1f%%" $utilization $utilization_placed_min $utilization_placed_max]

# -----------------------------------------------------------------------------
# Notch stays empty
# -----------------------------------------------------------------------------

proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

if {$footprint ne "rect"} {
    set notch_box [list 0 [expr {round($notch_y * $dbu)}] [expr {round($notch_x * $dbu)}] [expr {round($die_height * $dbu)}]]

    set in_notch 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[overlaps $notch_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            incr in_notch
        }
    }
    expect {$in_notch == 0} "$in_notch instances lie in the notch"

    set rows_in_notch 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[overlaps $notch_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            incr rows_in_notch
        }
    }
    expect {$rows_in_notch == 0} "$rows_in_notch rows reach into the notch"

    set wires_in_notch 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[overlaps $notch_box [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]} {
                    incr wires_in_notch
                }
            }
        }
    }
    expect {$wires_in_notch == 0} "$wires_in_notch supply shapes lie in the notch"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set symstore {}
set fstate   {}
foreach inst $macros {
    if {[string match *u_symstore* [$inst getName]]} {
        lappend symstore $inst
    } elseif {[string match *u_fstate* [$inst getName]]} {
        lappend fstate $inst
    }
}
expect {[llength $symstore] == 4 && [llength $fstate] == 4} \
    "found [llength $symstore] symbol-store and [llength $fstate] filter-state macros"

proc by_name {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}
set row_order [concat [lsort -command by_name $symstore] [lsort -command by_name $fstate]]
set row_y     [[lindex $row_order 0] getBBox]
set row_y     [$row_y yMin]
set previous  ""
set index     0
set pair_gaps {}
foreach inst $row_order {
    set name [$inst getName]
    set box  [$inst getBBox]
    set orientation [$inst getOrient]
    set facing [expr {$index % 2 == 0 ? "MY" : "R0"}]
    expect {$orientation eq $facing} "macro $name stands in $orientation, its pair needs $facing"
    expect {[$box yMin] == $row_y} "macro $name is not in the south row"
    # Flush with the core edge, within the one M4 track the pins snap to
    expect {[um [$box yMin]] - $core_margin < 0.048} "macro $name is not flush with the core's south edge"
    if {$footprint eq "rect"} {
        expect {[$box xMin] >= round($macro_row_x * $dbu)} "macro $name reaches into capture's region"
    } else {
        expect {[$box xMin] >= round($notch_x * $dbu)} "macro $name reaches under the notch"
    }
    if {$previous ne ""} {
        set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        if {$index % 2 == 1} {
            expect {$gap >= $macro_channel - 0.01} [format "pin channel before %s is %.2f um" $name $gap]
        } else {
            expect {$gap >= 2 * $macro_halo_x - 0.01} [format "gap before %s is %.2f um" $name $gap]
            lappend pair_gaps [list [um [[$previous getBBox] xMax]] [um [$box xMin]]]
        }
    }
    set previous $inst
    incr index
}

# Keep-outs: no cell and no row within the halo of a macro
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set in_halo 0
set rows_in_halo 0
foreach macro $macros {
    set box [$macro getBBox]
    set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[overlaps $keep_out [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]} {
            incr in_halo
        }
    }
    foreach row [$block getRows] {
        set cell [$row getBBox]
        if {[overlaps $keep_out [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]} {
            incr rows_in_halo
        }
    }
}
expect {$in_halo == 0} "$in_halo cells lie within a macro keep-out"
expect {$rows_in_halo == 0} "$rows_in_halo rows lie within a macro keep-out"

# -----------------------------------------------------------------------------
# Pin sides and order
# -----------------------------------------------------------------------------

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
                [[$box getTechLayer] getName]]
        }
    }
    return {}
}

set sym_ports [list sym_tvalid sym_tready sym_tlast]
for {set bit 0} {$bit < 13} {incr bit} {
    lappend sym_ports "sym_tuser\[$bit\]"
}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend sym_ports "sym_tdata\[$bit\]"
}
set est_ports [list est_tvalid est_tready est_tlast "est_tuser\[0\]" "est_tuser\[1\]"]
for {set bit 0} {$bit < 128} {incr bit} {
    lappend est_ports "est_tdata\[$bit\]"
}

if {$footprint eq "rect"} {
    # West edge, symbols northward and estimates southward from the middle
    set last $stream_pin_middle
    set wrong 0
    foreach port $sym_ports {
        lassign [pin_box $port] x0 y0 x1 y1
        if {$x0 eq "" || ![near $x0 0.0] || $y0 < $last || $y1 > $die_height} {
            incr wrong
        } else {
            set last $y1
        }
    }
    expect {$wrong == 0} "$wrong sym_* pins are off the west edge or out of order"

    set last $stream_pin_middle
    set wrong 0
    foreach port $est_ports {
        lassign [pin_box $port] x0 y0 x1 y1
        if {$x0 eq "" || ![near $x0 0.0] || $y1 > $last || $y0 < 0} {
            incr wrong
        } else {
            set last $y0
        }
    }
    expect {$wrong == 0} "$wrong est_* pins are off the west edge or out of order"
} else {
    # The stream pins stand just inside the notch edges and never meet them,
    # since the router counts the notch as an obstruction
    proc at_edge {pin_end edge} {
        return [expr {abs($pin_end - $edge) >= 0.048 && abs($pin_end - $edge) <= 0.2}]
    }

    # Notch south edge, counted westward from the inner corner
    set last $notch_x
    set wrong 0
    foreach port $sym_ports {
        lassign [pin_box $port] x0 y0 x1 y1
        if {$x0 eq "" || $y1 > $notch_y || ![at_edge $y1 $notch_y] || $x1 > $last || $x0 < 0} {
            incr wrong
        } else {
            set last $x0
        }
    }
    expect {$wrong == 0} "$wrong sym_* pins are off the notch's south edge or out of order"

    # Notch east edge, counted northward from the inner corner
    set last $notch_y
    set wrong 0
    foreach port $est_ports {
        lassign [pin_box $port] x0 y0 x1 y1
        if {$x0 eq "" || $x0 < $notch_x || ![at_edge $x0 $notch_x] || $y0 < $last || $y1 > $die_height} {
            incr wrong
        } else {
            set last $y1
        }
    }
    expect {$wrong == 0} "$wrong est_* pins are off the notch's east edge or out of order"
}

set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [pin_box $name] x0 y0 x1 y1 layer
    if {$x0 eq ""} {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr wrong
            puts "  port $name has no pin"
        }
        continue
    }
    if {[string match rpt_* $name]} {
        set ok [expr {[near $x1 $die_width] && $y0 > $die_height / 2}]
    } elseif {[string match h* $name]} {
        set ok [near $x1 $die_width]
    } elseif {$footprint eq "rect" && $name eq "rst_n"} {
        set ok [near $y1 $die_height]
    } elseif {[regexp {^(clk|rst_n|scan_.*|test_mode)$} $name]} {
        set ok 0
        foreach gap $pair_gaps {
            lassign $gap low high
            if {[near $y0 0.0] && $x0 >= $low && $x1 <= $high} {
                set ok 1
            }
        }
    } else {
        continue
    }
    if {!$ok} {
        incr wrong
        puts [format "  port %s at (%.3f %.3f) on %s" $name $x0 $y0 $layer]
    }
}
expect {$wrong == 0} "$wrong report, AHB, clock, reset or scan pins are on the wrong edge"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set signal_top [layer_number $signal_layer_top]
set supply_top [layer_number $supply_layer_top]
expect {$signal_top <= [layer_number M7]} "signal layers reach $signal_layer_top"
expect {$supply_top <= [layer_number M9]} "supply layers reach $supply_layer_top"

set high_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$level == $supply_top} {
                    incr supply_pins
                }
            } elseif {$level > $signal_top} {
                incr high_pins
            }
        }
    }
}
expect {$high_pins == 0} "$high_pins signal pins lie above $signal_layer_top"
expect {$supply_pins > 0} "no supply pins on $supply_layer_top"

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > $supply_top} {
                    incr high_wires
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top} {
                incr high_wires
                break
            }
        }
    }
}
expect {$high_wires == 0} "$high_wires nets are wired above their top layer"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers and inverters
proc loads_through {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set clock_input [$driver findITerm CLK]
        if {$clock_input ne "NULL"} {
            set net [$clock_input getNet]
        } elseif {[is_repeater $driver]} {
            set net [[lindex [lmap iterm [$driver getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Spare flip-flops stay off the chains until a change takes them
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [string match ${spare_prefix}* [$inst getName]]} {
        incr spare_flops
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^DFFH|^DFFL} $master]} {
        incr plain_flops
        puts "  flip-flop [$inst getName] ($master) has no scan"
    }
}
expect {$plain_flops == 0} "$plain_flops flip-flops outside the synchronizers are not scan flip-flops"
puts "spare flip-flops off the chains: $spare_flops"

set chains [expr {$scan_chains_core + $scan_chains_fabric}]
set on_chains 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set expected_clock [expr {$chain < $scan_chains_core ? $scan_clock_core : $scan_clock_fabric}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        expect 0 "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set end ""
    while {1} {
        set loads [lmap term [loads_through $net] {
            expr {[string match *dbITerm* $term] && [[$term getMTerm] getName] ne "SI" ? [continue] : $term}}]
        if {[llength $loads] != 1} {
            break
        }
        set term [lindex $loads 0]
        if {[string match *dbBTerm* $term]} {
            set end [$term getName]
            break
        }
        set inst [$term getInst]
        lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$length > $scan_flops} {
            break
        }
    }
    set domains [lsort -unique $clocks]
    puts [format "scan chain %d: %4d flip-flops, clock %s, ends at %s" $chain $length $domains $end]
    expect {$end eq "scan_out\[$chain\]"} "scan chain $chain does not end at scan_out\[$chain\]"
    expect {$domains eq $expected_clock} "scan chain $chain is clocked by $domains, not $expected_clock"
    incr on_chains $length
}
expect {$on_chains == $scan_flops} "$on_chains of $scan_flops scan flip-flops are on the chains"

# scan_en reaches every scan flip-flop and clock gate through a buffer tree
set scan_enable [$block findBTerm scan_en]
set widest 0
set pending [list [$scan_enable getNet]]
set enable_loads 0
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } else {
            incr enable_loads
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
puts "scan_en: $enable_loads loads, widest net $widest"
expect {$widest <= $scan_enable_fanout_max} "scan_en has a net of $widest loads"
expect {$enable_loads >= $scan_flops} "scan_en reaches $enable_loads of $scan_flops scan flip-flops"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
exit 0
