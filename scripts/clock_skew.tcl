# =============================================================================
# clock_skew.tcl : core clock arrival spread against its limit
# =============================================================================

source flow/settings.tcl

set def      $::env(DEF)
set limit_ps [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set clock    clk

# -----------------------------------------------------------------------------
# Layout, corners and constraints
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef

set liberty_slow $liberty_files
set liberty_fast [string map {_SS_ _FF_} $liberty_files]
foreach lib $liberty_slow {
    read_liberty $lib
}
foreach lib $liberty_fast {
    if {$lib ni $liberty_slow} {
        read_liberty $lib
    }
}
read_def $def

set ::clock_tree_built 1
read_sdc -mode func $sdc_func
define_scene slow -mode func -liberty $liberty_slow
define_scene fast -mode func -liberty $liberty_fast

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Every edge-triggered register of the clock counts: flip-flops behind the
# clock gates and beside them, the synchronizers and the SRAM clock pins.
# Clock gates are no registers. Their lead is by design and is printed apart.
# The skew is the larger of the early and the late spread at either corner,
# so the derate gap between early and late arrivals is not counted as skew.
set registers [all_registers -clock $clock -edge_triggered -clock_pins]
set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]

# Early and late arrival of the rising clock edge at a pin, in ps
proc rise_arrival {scene pin} {
    global clock
    tee -quiet -variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    return [list $early $late]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set failures {}
set worst 0.0
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"] -filter "name == clk"]
puts [format "%s: %d registers (%d SRAM clock pins among them), %d clock gates, placement wire estimate" \
    $clock [llength $registers] [llength $sram_pins] [llength $gates]]

foreach scene {slow fast} {
    set early {}
    set late  {}
    set unclocked 0
    foreach pin $registers {
        set times [rise_arrival $scene $pin]
        if {$times eq ""} {
            incr unclocked
            continue
        }
        lappend early [list [lindex $times 0] $pin]
        lappend late  [list [lindex $times 1] $pin]
    }
    if {$unclocked > 0} {
        lappend failures "$scene: $unclocked registers have no rising $clock arrival"
    }
    if {[llength $late] == 0} {
        lappend failures "$scene: no register of $clock was found"
        continue
    }

    set early_values [lmap item $early {lindex $item 0}]
    set late_values  [lmap item $late {lindex $item 0}]
    set skew [expr {max([spread $early_values], [spread $late_values])}]
    set worst [expr {max($worst, $skew)}]
    set ranked [lsort -real -index 0 $late]
    puts [format "%-5s late  %7.1f to %7.1f ps, spread %6.1f ps" $scene \
        [tcl::mathfunc::min {*}$late_values] [tcl::mathfunc::max {*}$late_values] [spread $late_values]]
    puts [format "%-5s early %7.1f to %7.1f ps, spread %6.1f ps" $scene \
        [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::max {*}$early_values] [spread $early_values]]
    foreach item [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
        puts [format "%-5s   %7.1f ps %s" $scene {*}[lreplace $item 1 1 [get_full_name [lindex $item 1]]]]
    }

    set gate_late {}
    foreach pin $gates {
        set times [rise_arrival $scene $pin]
        if {$times ne ""} {
            lappend gate_late [lindex $times 1]
        }
    }
    if {[llength $gate_late] > 0} {
        puts [format "%-5s clock gates late %7.1f to %7.1f ps" $scene \
            [tcl::mathfunc::min {*}$gate_late] [tcl::mathfunc::max {*}$gate_late]]
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$worst > $limit_ps} {
    lappend failures [format "skew %.1f ps is over the limit of %.1f ps" $worst $limit_ps]
}
foreach failure $failures {
    puts "SKEW FAILED: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts [format "skew: %.1f ps, within %.1f ps" $worst $limit_ps]
