# =============================================================================
# place.tcl : placement, scan stitching, repair and placement checks
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

# -----------------------------------------------------------------------------
# Floorplan database and constraints
# -----------------------------------------------------------------------------

foreach lib $liberty_files {
    read_liberty $lib
}
read_db $build_dir/1_floorplan.odb

# A constraint whose object list comes back empty is a silent hole in timing
tee -variable sdc_log [list read_sdc $sdc_func]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} $sdc_log]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Scan stitching by location
# -----------------------------------------------------------------------------

# Follows a clock net up through clock gates and buffers to its port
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
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set clock_input [$driver findITerm CLK]
        if {$clock_input ne "NULL"} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops_core   {}
set flops_fabric {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    if {$port eq $scan_clock_core} {
        lappend flops_core [list $inst $x $y]
    } elseif {$port eq $scan_clock_fabric} {
        lappend flops_fabric [list $inst $x $y]
    } else {
        error "scan flip-flop [$inst getName] is clocked from '$port'"
    }
}

# Each chain runs in bands of 10 um, alternating direction, from the south
# edge where its scan pins are
proc chain_order {flops} {
    set band [ord::microns_to_dbu 10.0]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Core flops are cut into vertical slices of equal count, one chain each
set chains {}
set by_x  [lsort -integer -index 1 $flops_core]
set count [llength $by_x]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set first [expr {$chain * $count / $scan_chains_core}]
    set last  [expr {($chain + 1) * $count / $scan_chains_core - 1}]
    lappend chains [chain_order [lrange $by_x $first $last]]
}
lappend chains [chain_order $flops_fabric]

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain 0
foreach flops $chains {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
            [$inst findITerm QN] connect $net
        }
    }

    # The tie cell that held the output low gives way to a buffer
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED

    puts [format "scan chain %d: %4d flip-flops" $chain [llength $flops]]
    incr chain
}
global_connect

# -----------------------------------------------------------------------------
# Repair and detailed placement
# -----------------------------------------------------------------------------

# scan_en is held at 0 in the functional constraints, which would keep its
# thousands of loads on the port. It is freed for repair so that it gets a
# buffer tree, and held again for the reports.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout $scan_enable_fanout_max [current_design]

# Every port gets its own buffer, so that the block's pins see one known load
# and drive
buffer_ports -inputs -outputs

# Setup repair removes buffers that slow a path, and the one behind
# rpt_tready sits on the pipe_en path, so it is kept as placed
set ready_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports rpt_tready]]]]
set_dont_touch $ready_buffer

estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

unset_dont_use $repair_extra_cells
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells $repair_extra_cells]
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_margin_ps -repair_tns $repair_tns_percent

# The pipe_en tree is kept in LVT, so the SLVT cells that setup repair chose
# on the paths from rpt_tready to the clock-gate enables go back to LVT
set clock_gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == ENA"]
set from_ready [dict create]
foreach cell [get_fanout -from [get_ports rpt_tready] -only_cells] {
    dict set from_ready [get_full_name $cell] 1
}
set swapped_to_lvt 0
foreach cell [get_fanin -to $clock_gate_enables -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || ![dict exists $from_ready $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} {
        continue
    }
    set lvt_master [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$lvt_master ne "NULL"} {
        $inst swapMaster $lvt_master
        incr swapped_to_lvt
    }
}
puts "pipe_en tree: $swapped_to_lvt cells back to LVT"

detailed_placement
check_placement -verbose
report_design_area

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set timing_report $build_dir/2_place_timing.rpt
report_wns > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_tns -min >> $timing_report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $timing_report

report_checks -from [get_ports rpt_tready] -to $clock_gate_enables -group_path_count 10 -format end >> $timing_report
report_checks -from [get_ports rpt_tready] -to $clock_gate_enables -format full -fields {fanout capacitance slew} >> $timing_report
set enable_path [find_timing_paths -from [get_ports rpt_tready] -to $clock_gate_enables -path_delay max]
set enable_slack [get_property $enable_path slack]

set symstore_macros [get_cells -hierarchical -filter "ref_name == $macro_master && full_name =~ *u_symstore*"]
report_checks -from $symstore_macros -format full -fields {fanout capacitance slew} >> $timing_report

report_wns
report_tns
report_worst_slack -min
puts [format "rpt_tready to %d clock-gate enables: slack %.1f ps" [llength $clock_gate_enables] $enable_slack]

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def

# -----------------------------------------------------------------------------
# Stage checks
# -----------------------------------------------------------------------------

set failures {}

if {$unmatched > 0} {
    lappend failures "$unmatched constraints match nothing"
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_wns < $place_wns_target_ps} {
    lappend failures [format "setup WNS %.1f ps is below the target of %.1f ps" $setup_wns $place_wns_target_ps]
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

# Ideal clocks leave out the clock-gate clock lead of the pipe_en budget
if {$enable_slack < $enable_slack_min_ps} {
    lappend failures [format "rpt_tready reaches the clock-gate enables with %.1f ps of slack, under %.1f" \
        $enable_slack $enable_slack_min_ps]
}

tee -quiet -variable setup_log {check_setup -unconstrained_endpoints -verbose}
if {[regexp {There (is|are) (\d+) unconstrained endpoint} $setup_log -> verb unconstrained]} {
    lappend failures "$unconstrained unconstrained endpoints"
}

set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name stands in [$inst getOrient]"
    }
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    foreach keep_out $macro_keep_out {
        lassign [lmap value $keep_out {ord::microns_to_dbu $value}] x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend failures "macro $name reaches into the keep-out [join $keep_out]"
        }
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$open_supply > 0} {
    lappend failures "$open_supply supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply net $net: $message"
    }
}

# -----------------------------------------------------------------------------
# Routing estimate
# -----------------------------------------------------------------------------

file delete -force $build_dir/2_place_congestion.rpt
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $route_adjustment
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_routing_layers -clock $clock_layer_bottom-$signal_layer_top
global_route -allow_congestion -verbose -congestion_report_file $build_dir/2_place_congestion.rpt

# -----------------------------------------------------------------------------
# Netlist for simulation
# -----------------------------------------------------------------------------

write_verilog $build_dir/2_place.v

foreach failure $failures {
    puts "PLACE FAILED: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "place: all stage checks passed"
