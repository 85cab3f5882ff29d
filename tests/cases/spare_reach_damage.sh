#!/usr/bin/env bash
# =============================================================================
# spare_reach_damage.sh : damaged spare layouts must fail spare_reach
# =============================================================================

set -u

def=${1:-build/pnr/2_place.def}
work=build/cases/spare_reach
kit=$FLOW_HOME/platforms/asap7/lef
lefs="$kit/asap7sc7p5t_28_R_1x_220121a.lef $kit/asap7sc7p5t_28_L_1x_220121a.lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef $kit/fakeram_256x128.lef"

if [ ! -f "$def" ]; then
    echo "no placed layout at $def"
    echo "0 passed, 1 failed"
    exit 1
fi
mkdir -p $work

passed=0
failed=0

# $1 case name, $2 expected line, $3 damaged DEF, $4... extra options
expect_fail() {
    local name=$1 expected=$2 damaged=$3
    shift 3
    output=$(scripts/spare_reach.py "$damaged" --lef $lefs "$@")
    status=$?
    if [ "$status" -eq 1 ] && grep -q "$expected" <<< "$output"; then
        echo "case $name: spare_reach failed as expected"
        passed=$((passed + 1))
    else
        echo "$output"
        echo "case $name: spare_reach exited $status"
        failed=$((failed + 1))
    fi
}

# Clusters west of the macro row removed
grep -v -E '^ *- spare_c(0[0-9]|1[0-4])_' "$def" > $work/west_removed.def
expect_fail west_clusters_removed "cells lie over 30 um from a complete cluster" $work/west_removed.def

# One kind missing from one cluster
grep -v -E '^ *- spare_c20_xor2_0 ' "$def" > $work/kind_missing.def
expect_fail kind_missing "cluster c20 lacks xor2" $work/kind_missing.def

# Area bound below the spares' share
expect_fail area_over_bound "spare area .* is outside" "$def" --area-max 1.0

# A spare renamed as if a change took it, but left on its tie net: known
# by master and place, it counts as used and fails as unconnected
sed -e 's/\bspare_c20_xor2_0\b/u_taken_xor/g' "$def" > $work/renamed_open.def
expect_fail renamed_spare_open "spare spare_c20_xor2_0 is renamed u_taken_xor but not connected" \
    $work/renamed_open.def --start "$def"

# Undamaged layout passes
if scripts/spare_reach.py "$def" --lef $lefs > $work/undamaged.log; then
    echo "case undamaged: spare_reach passed"
    passed=$((passed + 1))
else
    cat $work/undamaged.log
    echo "case undamaged: spare_reach failed"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
