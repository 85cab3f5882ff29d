#!/usr/bin/env bash
# =============================================================================
# check_floorplan_damage.sh : damaged layouts must fail the floorplan check
# =============================================================================

set -u

def=${1:-build/pnr/2_place.def}
work=${2:-build/pnr/cases}
check=(openroad -no_splash -exit scripts/check_floorplan.tcl)

if [ ! -f "$def" ]; then
    echo "no placed layout at $def"
    echo "0 passed, 1 failed"
    exit 1
fi
mkdir -p "$work"

# First filter-state macro turned upside down (MX)
sed '0,/\(u_fstate[^ ]*u_macro fakeram_256x128 + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/s//\1 FS ;/' \
    "$def" > "$work/rotated_macro.def"

# sym_tdata[5] moved from the notch to the east edge
east=$(grep -m1 '^DIEAREA' "$def" | grep -o '[0-9]\+' | sort -n | tail -1)
awk -v x=$((east - 60)) '/^ *- sym_tdata\[5\] / { moving = 1 }
     moving && /(FIXED|PLACED) \(/ { sub(/\( [0-9]+ [0-9]+ \)/, "( " x " 60000 )"); moving = 0 }
     { print }' "$def" > "$work/pin_on_east_edge.def"

# sym_tdata[9] moved 0.1 um north, so that it meets the notch edge
awk '/^ *- sym_tdata\[9\] / { moving = 1 }
     moving && /(FIXED|PLACED) \(/ { match($0, /\( [0-9]+ [0-9]+ \)/); split(substr($0, RSTART + 2, RLENGTH - 4), at, " ");
                                    sub(/\( [0-9]+ [0-9]+ \)/, "( " at[1] " " at[2] + 100 " )"); moving = 0 }
     { print }' "$def" > "$work/pin_meets_notch.def"

passed=0
failed=0
expect_failure() {
    local name=$1 pattern=$2
    DEF="$work/$name.def" "${check[@]}" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -q "$pattern" "$work/$name.log"; then
        echo "case $name: check failed as expected"
        grep "$pattern" "$work/$name.log"
        passed=$((passed + 1))
    else
        echo "case $name: check exited $status without '$pattern'"
        failed=$((failed + 1))
    fi
}

expect_failure rotated_macro    "FAIL: macro .*stands in MX"
expect_failure pin_on_east_edge "FAIL: 1 sym_\* pins"
expect_failure pin_meets_notch  "FAIL: 1 sym_\* pins"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
