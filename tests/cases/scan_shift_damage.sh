#!/usr/bin/env bash
# =============================================================================
# scan_shift_damage.sh : a cut chain link must fail scan-shift
# =============================================================================

set -u

netlist=${1:-build/pnr/2_place.v}
work=${2:-build/cases/scan_shift}

if [ ! -f "$netlist" ]; then
    echo "no placed netlist at $netlist"
    echo "0 passed, 1 failed"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# The scan input of the 5000th scan flip-flop is tied low, in a copy
awk '/\.SI\(/ && ++count == 5000 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = 1 }
     { print }
     END { exit cut ? 0 : 1 }' "$netlist" > "$work/cut_link.v" || {
    echo "case cut_link: the netlist has fewer than 5000 scan inputs"
    echo "0 passed, 1 failed"
    exit 1
}

make --no-print-directory scan-shift-netlist SCAN_NETLIST="$work/cut_link.v" SCAN_DIR="$work" > "$work/make.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "SCAN-SHIFT FAIL" "$work/sim.log"; then
    echo "case cut_link: scan-shift failed as expected"
    grep -E "^chain [0-9]+, bit" "$work/sim.log" | head -3
    grep "SCAN-SHIFT" "$work/sim.log"
    echo "1 passed, 0 failed"
else
    echo "case cut_link: scan-shift exited $status without a mismatch"
    echo "0 passed, 1 failed"
    exit 1
fi
