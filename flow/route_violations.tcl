# =============================================================================
# route_violations.tcl : violation count of a detailed route
# =============================================================================

# The count comes from two places: the markers of the router's report file,
# and the last summary line that the router printed. The larger one counts.
# Where neither can be read, the route is not known to be clean, and the
# stage stops.
proc route_violations {report_file log} {
    set counts {}

    if {[file readable $report_file]} {
        set handle [open $report_file]
        lappend counts [regexp -all -line {violation type} [read $handle]]
        close $handle
        puts "router report $report_file: [lindex $counts end] violations"
    } else {
        puts "router report $report_file: missing"
    }

    set summary [regexp -all -inline -line {Number of violations = (\d+)} $log]
    if {[llength $summary] > 0} {
        lappend counts [lindex $summary end]
        puts "router summary line: [lindex $counts end] violations"
    } else {
        puts "router summary line: missing"
    }

    if {[llength $counts] == 0} {
        error "neither the router's report nor its summary line gives a violation count"
    }
    return [tcl::mathfunc::max {*}$counts]
}
