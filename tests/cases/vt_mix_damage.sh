#!/usr/bin/env bash
# =============================================================================
# vt_mix_damage.sh : a limit of 1% SLVT must fail vt_mix
# =============================================================================

set -u

def=${1:-build/pnr/2_place.def}

if [ ! -f "$def" ]; then
    echo "no placed layout at $def"
    echo "0 passed, 1 failed"
    exit 1
fi

output=$(scripts/vt_mix "$def" --limit 1)
status=$?
echo "$output"
if [ "$status" -eq 1 ] && grep -q "FAIL: SLVT share .* is over 1.0%" <<< "$output"; then
    echo "case limit_1_percent: vt_mix failed as expected"
    echo "1 passed, 0 failed"
else
    echo "case limit_1_percent: vt_mix exited $status"
    echo "0 passed, 1 failed"
    exit 1
fi
