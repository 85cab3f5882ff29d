# =============================================================================
# cts.tcl : clock trees, timing repair at two corners
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

# -----------------------------------------------------------------------------
# Corners, modes and placed database
# -----------------------------------------------------------------------------

source flow/corners.tcl
read_db $build_dir/2_place.odb

tee -variable sdc_log [list read_sdc -mode func $sdc_func]
tee -variable sdc_log -append [list read_sdc -mode shift $sdc_shift]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} $sdc_log]

set scenes [define_scenes]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock wires and cells
# -----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder puts the SRAMs on a branch of their own and clocks them far
# ahead of the registers. Their clock pins are taken off now and hung on the
# nearest register leaf once the tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [[lindex [[$iterm getNet] getBTerms] 0] getName]
    $iterm disconnect
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# A gate whose registers spread wider than this is split into copies with the
# same enables, one for each group of registers, so that no gate needs a
# buffer below it and every gated net keeps a sharp edge
set gate_span_max_um    40.0

proc sink_box {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Halves a group of sinks at the median of its longer side until every
# group fits the span
proc split_sinks {iterms span} {
    lassign [sink_box $iterms] x_min y_min x_max y_max
    set width  [expr {$x_max - $x_min}]
    set height [expr {$y_max - $y_min}]
    if {$width + $height <= $span || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set keyed [lmap iterm $iterms { list [lindex [$iterm getAvgXY] $axis] [[$iterm getInst] getName] $iterm }]
    set sorted [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1] $span] \
                   [split_sinks [lrange $sorted $half end] $span]]
}

# Drive by the number of registers, in LVT like the rest of the tree. A full
# group of 32 registers over 35 to 40 um gave up to 63 ps of clock slew at TT
# from an ICGx4, over the 60 ps limit, so full groups take an ICGx5.
proc gate_master {count} {
    set drive [expr {$count <= 10 ? 2 : ($count <= 20 ? 3 : ($count <= 26 ? 4 : 5))}]
    return [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_L]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} {
        lappend gates $inst
    }
}

set span [ord::microns_to_dbu $gate_span_max_um]
set copies 0
set split_copies {}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set groups [split_sinks $sinks $span]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set inst $gate
        } else {
            set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
            foreach pin {CLK ENA SE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
            $net setSigType CLOCK
            [$inst findITerm GCLK] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            lappend split_copies $inst
            incr copies
        }
        $inst swapMaster [gate_master [llength $group]]
        lassign [sink_box $group] x_min y_min x_max y_max
        $inst setLocation [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
        $inst setPlacementStatus PLACED
        incr index
    }
}
puts "clock gates: [llength $gates], split copies added: $copies"

# Each copy adds a load to its gate's scan_en net. Where that takes a net
# over the scan fanout limit, the copies move to a buffer of their own.
set enable_copies [dict create]
foreach inst $split_copies {
    dict lappend enable_copies [[$inst findITerm SE] getNet] [$inst findITerm SE]
}
set enable_buffers 0
dict for {net iterms} $enable_copies {
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {$loads <= $scan_enable_fanout_max} {
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx3_ASAP7_75t_R] "scan_enable_split_buffer_$enable_buffers"]
    set buffered [odb::dbNet_create $block "scan_enable_split_$enable_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $buffered
    }
    lassign [sink_box $iterms] x_min y_min x_max y_max
    $buffer setLocation [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
    $buffer setPlacementStatus PLACED
    puts "scan_en net [$net getName]: $loads loads, [llength $iterms] split copies moved to [$buffer getName]"
    incr enable_buffers
}

global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Each gate drives its registers directly, so its output net is left out of
# the tree
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set_cts_config -skip_nets $gated_nets

estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew_ps
report_cts

# -----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# -----------------------------------------------------------------------------

# Each SRAM clock pin loads as much as 50 registers, so it gets a buffer of its
# own beside the macro, fed from the tree the grade's number of levels above
# the nearest register leaf
set sram_clock_buffer BUFx8_ASAP7_75t_L

proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# Follows the tree up from a buffer to the port of its clock
proc clock_port {inst} {
    while {$inst ne "NULL"} {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} {
        continue
    }
    set output [$inst findITerm Y]
    foreach iterm [[$output getNet] getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            dict lappend leaves [clock_port $inst] $inst [pin_centre $output]
            break
        }
    }
}

set index 0
foreach {iterm port} $sram_clocks {
    lassign [pin_centre $iterm] x y
    set nearest ""
    foreach {leaf place} [dict get $leaves $port] {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set macro_name [string map {\\ ""} [[$iterm getInst] getName]]
    set levels_up [expr {$macro_name in $sram_clocks_beside_leaf ? 0 : $sram_clock_levels_up}]
    for {set level 0} {$level < $levels_up} {incr level} {
        set parent NULL
        foreach driver [$feed getITerms] {
            if {[$driver isOutputSignal]} {
                set parent [$driver getInst]
            }
        }
        if {$parent eq "NULL" || [[$parent getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
            break
        }
        set feed [[$parent findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock %-44s fed from %s, %d levels above the leaf" [[$iterm getInst] getName] [$feed getName] $levels_up]
    incr index
}
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Scan chains in clock-net order
# -----------------------------------------------------------------------------

# Placement stitched the chains by location alone, so half the hops linked
# flip-flops on different gates or leaves, and the skew between them cost a
# hold buffer on about every second such hop. Each chain keeps its
# flip-flops and ports, and is stitched again so that it takes the
# flip-flops of one clock net in a row, nearest first, each SI pin straight
# on the QN net before it. Groups follow in the order in which the placed
# chain met them. Buffers and inverters left without loads are removed.
proc scan_flop_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
            set found [scan_flop_load [[[$iterm getInst] findITerm Y] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

# Pin where the path to a scan output begins: the input of the first cell of
# the run of buffers and inverters that serves the port alone, or the port
# itself. Cells ahead of it also drive functional loads and stay as they are.
proc scan_out_pin {block port} {
    set bterm [$block findBTerm $port]
    set pin $bterm
    set net [$bterm getNet]
    while {1} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        if {$driver eq "NULL" || $loads != 1 || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $pin
        }
        set pin [$driver findITerm A]
        set net [$pin getNet]
    }
}

proc chain_flops {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set head [scan_flop_load $net]
    set flops {}
    set si $head
    while {$si ne "NULL"} {
        set inst [$si getInst]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            break
        }
        lappend flops $inst
        set si [scan_flop_load [[$inst findITerm QN] getNet]]
    }
    return [list [$head getNet] $flops]
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set chain_count [expr {$scan_chains_core + $scan_chains_fabric}]
set hops_before 0
set hops_after  0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [chain_flops $block $chain] head_net flops
    set tail [scan_out_pin $block "scan_out\[$chain\]"]

    # Clock nets in the order the placed chain met them
    set groups [dict create]
    set index 0
    set previous ""
    foreach inst $flops {
        set clock [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $clock ne $previous} {
            incr hops_before
        }
        set previous $clock
        dict lappend groups $clock $inst
        dict lappend group_index $clock $index
        incr index
    }
    set keyed {}
    dict for {clock members} $groups {
        set indices [dict get $group_index $clock]
        lappend keyed [list [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}] $clock]
    }
    unset group_index

    # Nearest flip-flop first within each clock net
    set ordered {}
    set here [place_of [lindex $flops 0]]
    foreach item [lsort -real -index 0 $keyed] {
        set left [dict get $groups [lindex $item 1]]
        while {[llength $left] > 0} {
            set best 0
            set best_distance -1
            for {set i 0} {$i < [llength $left]} {incr i} {
                set d [distance $here [place_of [lindex $left $i]]]
                if {$best_distance < 0 || $d < $best_distance} {
                    set best $i
                    set best_distance $d
                }
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend ordered $inst
            set here [place_of $inst]
        }
        incr hops_after
    }
    incr hops_after -1

    if {[llength $ordered] != [llength $flops]} {
        error "scan chain $chain: [llength $ordered] flip-flops after ordering, [llength $flops] before"
    }

    # Stitch again
    foreach inst $ordered {
        [$inst findITerm SI] disconnect
    }
    set net $head_net
    foreach inst $ordered {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net

    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isFixed]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
                odb::dbInst_destroy $inst
                if {$output ne "NULL"} {
                    odb::dbNet_destroy $output
                }
                set removed 1
            }
        }
    }
    puts [format "scan chain %d: %4d flip-flops, %3d clock nets" $chain [llength $ordered] [dict size $groups]]
}
puts "scan hops between clock nets: $hops_before before ordering, $hops_after after"
detailed_placement

# -----------------------------------------------------------------------------
# Constraints against the built tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean register clock arrival, which exists only
# now, so both modes are read again
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift

estimate_parasitics -placement
repair_clock_nets

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# scan_en stays free in mode shift, so hold on the scan chains is repaired too.
# The nets of the data ports are held, or setup repair hangs late logic on
# rpt_tready ahead of its port buffer.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
estimate_parasitics -placement
unset_dont_use $repair_extra_cells
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells $repair_extra_cells]
repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns $repair_tns_percent
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin_ps
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
report_design_area

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set timing_report $build_dir/3_cts_timing.rpt
file delete -force $timing_report
foreach scene $scenes {
    report_slacks [list $scene]
    report_checks -scenes $scene -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $timing_report
    report_checks -scenes $scene -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $timing_report
}
report_clock_skew >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def

# -----------------------------------------------------------------------------
# Stage checks
# -----------------------------------------------------------------------------

# Routing starts only from a tree that nearly meets timing
set failures {}
if {$unmatched > 0} {
    lappend failures "$unmatched constraints match nothing"
}
lassign [slack_summary func_slow max] setup_wns
if {$setup_wns < $cts_wns_floor_ps} {
    lappend failures [format "setup WNS %.1f ps at the slow corner is below %.1f ps" $setup_wns $cts_wns_floor_ps]
}
foreach scene $scenes {
    lassign [slack_summary $scene min] hold_wns
    if {$hold_wns < $cts_hold_floor_ps} {
        lappend failures [format "hold WNS %.1f ps in %s" $hold_wns $scene]
    }
}

set slvt_cells 0
set std_cells  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr std_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
set slvt_share [expr {100.0 * $slvt_cells / $std_cells}]
puts [format "SLVT: %d of %d cells, %.1f%%" $slvt_cells $std_cells $slvt_share]
if {$slvt_share > $slvt_share_max} {
    lappend failures [format "SLVT share %.1f%% is over %.1f%%" $slvt_share $slvt_share_max]
}

foreach failure $failures {
    puts "CTS FAILED: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "cts: all stage checks passed"
