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
    if {![string match SDFH* [[$inst getMaster] getName]]} {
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
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]
check_placement -verbose
report_design_area

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

set clock_gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == ENA"]
puts "rpt_tready to clock-gate enables ([llength $clock_gate_enables] gates)"
report_checks -from [get_ports rpt_tready] -to $clock_gate_enables -format full -fields {fanout capacitance}

set symstore_macros [get_cells -hierarchical -filter "ref_name == $macro_master && full_name =~ *u_symstore*"]
puts "symbol-store read path"
report_checks -from $symstore_macros -format full

report_checks -path_delay max -group_path_count 5 -format end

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
    if {[$box xMin] < [ord::microns_to_dbu $notch_width] &&
        [$box yMax] > [ord::microns_to_dbu [expr {$die_height - $notch_height}]]} {
        lappend failures "macro $name reaches into the notch"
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

foreach failure $failures {
    puts "PLACE FAILED: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "place: all stage checks passed"
