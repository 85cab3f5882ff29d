# =============================================================================
# leakage_report.tcl : leakage of a layout at one corner, by kind of cell
# =============================================================================

source flow/settings.tcl

set corner      $::env(CORNER)
set odb_file    $::env(ODB)
set report_file $::env(LEAKAGE_REPORT)

# -----------------------------------------------------------------------------
# Libraries of the corner, one corner in the session
# -----------------------------------------------------------------------------

# The SRAM view exists at the typical corner alone, so its leakage is the
# same estimate at every corner
set corner_libraries [string map [list _SS_ _${corner}_] $liberty_files]
foreach lib $corner_libraries {
    if {![file exists $lib]} {
        error "no Liberty file $lib for corner $corner"
    }
    read_liberty $lib
}
read_db $odb_file

# -----------------------------------------------------------------------------
# Leakage by kind
# -----------------------------------------------------------------------------

# Leakage needs no activity, so no constraints are read
foreach kind {sram R L SL fill} {
    set leakage($kind) 0.0
    set count($kind) 0
}
set unmodelled 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name   [get_full_name $cell]
    if {[get_property $cell is_memory] || $master eq $macro_master} {
        set kind sram
    } elseif {[string match FILLER_* $name] || [string match TAP* $master]} {
        set kind fill
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        set kind $vt
    } else {
        incr unmodelled
        continue
    }
    if {[get_property $cell liberty_cell] eq ""} {
        incr unmodelled
        continue
    }
    set power [sta::instance_power $cell [sta::cmd_scene]]
    set leakage($kind) [expr {$leakage($kind) + [lindex $power 2]}]
    incr count($kind)
}
if {$unmodelled > 0} {
    error "$unmodelled cells have no Liberty view at corner $corner"
}

set handle [open $report_file w]
puts $handle "leakage at corner $corner of $odb_file"
puts $handle [format "%-22s %8s %12s" kind cells "leakage uW"]
set labels {sram "SRAM (typical view)" R "standard cells RVT" L "standard cells LVT" SL "standard cells SLVT" fill "tap, fill and decap"}
set total 0.0
set standard 0.0
foreach {kind label} $labels {
    puts $handle [format "%-22s %8d %12.2f" $label $count($kind) [expr {$leakage($kind) * 1e6}]]
    set total [expr {$total + $leakage($kind)}]
    if {$kind in {R L SL}} {
        set standard [expr {$standard + $leakage($kind)}]
    }
}
puts $handle [format "%-22s %8s %12.2f" "standard cells" "" [expr {$standard * 1e6}]]
puts $handle [format "%-22s %8s %12.2f" total "" [expr {$total * 1e6}]]
close $handle
puts [exec cat $report_file]
