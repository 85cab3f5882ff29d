#!/usr/bin/env bash
# =============================================================================
# route_violations_missing.sh : the route gate must stop without a count
# =============================================================================

set -u

work=${1:-build/cases/route_violations}
mkdir -p "$work"

passed=0
failed=0

# Runs the count of flow/route_violations.tcl on one report file and one log
count() {
    tclsh <<TCL
source flow/route_violations.tcl
set handle [open {$2}]
set log [read \$handle]
close \$handle
if {[catch {route_violations {$1} \$log} result]} {
    puts "ERROR: \$result"
    exit 1
}
puts "COUNT \$result"
TCL
}

check() {
    local name=$1 expected_status=$2 pattern=$3 report=$4 log=$5
    count "$report" "$log" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expected_status" ] && grep -q "$pattern" "$work/$name.log"; then
        echo "case $name: $(grep -E '^(COUNT|ERROR)' "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "case $name: exited $status without '$pattern'"
        cat "$work/$name.log"
        failed=$((failed + 1))
    fi
}

# Inputs: an empty report, one with two markers, a log with and without the
# router's summary line
: > "$work/empty.rpt"
printf 'violation type: Short\n  srcs: net1 net2\nviolation type: EOL\n  srcs: net3\n' > "$work/two.rpt"
printf '   Number of violations = 5.\n   Number of violations = 0.\n' > "$work/summary_zero.log"
printf '   Number of violations = 3.\n' > "$work/summary_three.log"
: > "$work/no_summary.log"

check missing_both       1 "^ERROR: neither"  "$work/absent.rpt" "$work/no_summary.log"
check missing_report     0 "^COUNT 3$"        "$work/absent.rpt" "$work/summary_three.log"
check missing_summary    0 "^COUNT 2$"        "$work/two.rpt"    "$work/no_summary.log"
check report_over_line   0 "^COUNT 2$"        "$work/two.rpt"    "$work/summary_zero.log"
check clean              0 "^COUNT 0$"        "$work/empty.rpt"  "$work/summary_zero.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
