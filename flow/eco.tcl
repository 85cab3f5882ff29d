# =============================================================================
# eco.tcl : threshold-voltage recovery on the routed block
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

# -----------------------------------------------------------------------------
# Corners, modes and routed database
# -----------------------------------------------------------------------------

source flow/corners.tcl
read_db $build_dir/4_route.odb

set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
set scenes [define_scenes]

source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/4_eco_before.spef
read_parasitics $build_dir/4_eco_before.spef
report_slacks $scenes

# -----------------------------------------------------------------------------
# Cells that keep their threshold voltage
# -----------------------------------------------------------------------------

# Clock gates and clock buffers stay LVT for the tree's slew and skew, and the
# cells between rpt_tready and the clock-gate enables stay LVT as the
# specification asks of the pipe_en tree.
proc kept_name {inst} {
    global recovery_keeps_every_clock_cell
    set name [$inst getName]
    return [expr {$recovery_keeps_every_clock_cell ? [string map {\\ ""} $name] : $name}]
}

set kept [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        dict set kept [kept_name $inst] 1
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            dict set kept [kept_name $inst] 1
        }
    }
}

set clock_gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == ENA"]
set from_ready [dict create]
foreach cell [get_fanout -from [get_ports rpt_tready] -only_cells] {
    dict set from_ready [get_full_name $cell] 1
}
foreach cell [get_fanin -to $clock_gate_enables -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $from_ready $name]} {
        dict set kept $name 1
    }
}

# -----------------------------------------------------------------------------
# Recovery
# -----------------------------------------------------------------------------

# Worst setup slack of the paths through a cell, over its pins
proc cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Candidates from the most slack down, each swapped to RVT where the paths
# through it keep the margin, else from SLVT to LVT, else left. A swap keeps
# the footprint and pins, so the wires stay as routed.
set candidates {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[string match FILLER_* $name]} {
        continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [get_property $cell ref_name] -> base vt] || [dict exists $kept $name]} {
        continue
    }
    set slack [cell_slack $cell]
    if {$slack < $recovery_margin_ps} {
        continue
    }
    lappend candidates [list $slack $cell [$block findInst $name] $base $vt]
}
puts "Vt recovery: [llength $candidates] SLVT and LVT cells with slack over $recovery_margin_ps ps"

set db [ord::get_db]
set swapped(SL_R) 0
set swapped(SL_L) 0
set swapped(L_R)  0
foreach item [lsort -real -decreasing -index 0 $candidates] {
    lassign $item slack cell inst base vt
    set original [$inst getMaster]
    foreach target [expr {$vt eq "SL" ? "R L" : "R"}] {
        set master [$db findMaster ${base}_ASAP7_75t_$target]
        if {$master eq "NULL"} {
            continue
        }
        $inst swapMaster $master
        if {[cell_slack $cell] >= $recovery_margin_ps} {
            incr swapped(${vt}_$target)
            break
        }
        $inst swapMaster $original
    }
}
puts [format "Vt recovery: SLVT to RVT %d, SLVT to LVT %d, LVT to RVT %d" \
    $swapped(SL_R) $swapped(SL_L) $swapped(L_R)]

# -----------------------------------------------------------------------------
# Fill of the new implants
# -----------------------------------------------------------------------------

# Fill takes the implant of its neighbours, so it is laid again around the
# swapped cells
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

write_db $build_dir/4_eco.odb
write_def $build_dir/4_eco.def

# -----------------------------------------------------------------------------
# Timing after recovery, extracted again
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/4_eco.spef
read_parasitics $build_dir/4_eco.spef
report_slacks $scenes

set failures {}
lassign [slack_summary func_slow max] setup_wns
if {$setup_wns < $eco_wns_floor_ps} {
    lappend failures [format "setup WNS %.1f ps at the slow corner is below %.1f ps" $setup_wns $eco_wns_floor_ps]
}
foreach scene {func_fast shift_fast} {
    lassign [slack_summary $scene min] hold_wns
    if {$hold_wns < $eco_hold_floor_ps} {
        lappend failures [format "hold WNS %.1f ps in %s is below %.1f ps" $hold_wns $scene $eco_hold_floor_ps]
    }
}

set slvt_cells 0
set std_cells  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller] ||
        [string match FILLER_* [$inst getName]]} {
        continue
    }
    incr std_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
puts [format "SLVT: %d of %d cells, %.1f%%" $slvt_cells $std_cells [expr {100.0 * $slvt_cells / $std_cells}]]

foreach failure $failures {
    puts "ECO FAILED: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "eco: all stage checks passed"
