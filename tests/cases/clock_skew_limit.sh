#!/usr/bin/env bash
# =============================================================================
# clock_skew_limit.sh : the skew check must fail below the tree's spread
# =============================================================================

set -u

def=${1:-build/pnr/3_cts.def}
work=${2:-build/pnr/cases}
check=(openroad -no_splash -threads 1 -exit scripts/clock_skew.tcl)

if [ ! -f "$def" ]; then
    echo "no clock-tree layout at $def"
    echo "0 passed, 1 failed"
    exit 1
fi
mkdir -p "$work"

passed=0
failed=0

# A limit of 1 ps lies below any real tree
DEF="$def" SKEW_LIMIT_PS=1 "${check[@]}" > "$work/skew_limit_1ps.log" 2>&1
status=$?
pattern="SKEW FAILED: skew [0-9.]* ps is over the limit of 1.0 ps"
if [ "$status" -ne 0 ] && grep -q "$pattern" "$work/skew_limit_1ps.log"; then
    echo "case skew_limit_1ps: check failed as expected"
    grep "SKEW FAILED" "$work/skew_limit_1ps.log"
    passed=$((passed + 1))
else
    echo "case skew_limit_1ps: check exited $status without '$pattern'"
    failed=$((failed + 1))
fi

# The same layout passes at the limit of 80 ps
DEF="$def" SKEW_LIMIT_PS=80 "${check[@]}" > "$work/skew_limit_80ps.log" 2>&1
status=$?
if [ "$status" -eq 0 ] && grep -q "^skew: .* within 80.0 ps" "$work/skew_limit_80ps.log"; then
    echo "case skew_limit_80ps: check passed as expected"
    grep "^skew:" "$work/skew_limit_80ps.log"
    passed=$((passed + 1))
else
    echo "case skew_limit_80ps: check exited $status"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
