# =============================================================================
# port_reference.tcl : reference register of the port budgets, by scene
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

# -----------------------------------------------------------------------------
# Design, loaded as the finish stage loads it
# -----------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
set scenes [define_scenes]
source $platform_dir/setRC.tcl
read_parasitics $::env(SPEF)

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------

# The constraints' choice, the register nearest the mean at each scene alone,
# and a reference named from outside, such as sign-off's. Latencies are
# midway between early and late, as the constraints rank them.
set chosen [lindex [at_mean_arrival clk] end]
set candidates [list "over all scenes" [get_full_name $chosen]]
set arrivals [::clock_arrival::sinks clk]
dict for {scene pins} $arrivals {
    set mean [::clock_arrival::mean $pins]
    set nearest ""
    dict for {pin time} $pins {
        if {$nearest eq "" || abs($time - $mean) < $nearest_off} {
            set nearest $pin
            set nearest_off [expr {abs($time - $mean)}]
        }
    }
    puts [format "%-10s mean clock arrival %6.1f ps over %d registers" $scene $mean [dict size $pins]]
    lappend candidates "nearest at $scene" [get_full_name $nearest]
}
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
    lappend candidates given $::env(REFERENCE)
}

foreach {label name} $candidates {
    set line [format "%-20s %s" $label $name]
    dict for {scene pins} $arrivals {
        set pin [get_pins $name]
        append line [format "  %s %6.1f" $scene [dict get $pins $pin]]
    }
    puts $line
}

# -----------------------------------------------------------------------------
# Clocked port paths
# -----------------------------------------------------------------------------

# The reference register is the capture clock of an output's budget, counted
# here at its early arrival with the reconvergence credit of the shared tree
foreach to {sym_tready est_tready} {
    report_checks -scenes func_slow -path_delay max -from [get_pins u_core_reset.stage2*/CLK] -to [get_ports $to] \
        -format full_clock_expanded -digits 1
}
