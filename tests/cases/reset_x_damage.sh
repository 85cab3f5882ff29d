#!/usr/bin/env bash
# =============================================================================
# reset_x_damage.sh : an unreset control register must fail reset-x
# =============================================================================

set -u

work=${1:-build/cases/reset_x}
rm -rf "$work"
mkdir -p "$work/rtl"

# The skid buffer's space flag loses its reset, in a copy of the RTL
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    cp "$file" "$work/rtl/"
    files+=("$work/rtl/$(basename "$file")")
done
sed -i "/if (!rst_sync_n) begin/,/end else begin/{/space *<= 1'b1;/d}" "$work/rtl/ncm_skid.sv"
if grep -q "space *<= 1'b1;" "$work/rtl/ncm_skid.sv"; then
    echo "case unreset_skid_space: the patch did not apply"
    echo "0 passed, 1 failed"
    exit 1
fi

make --no-print-directory reset-x RESET_X_RTL="${files[*]}" RESET_X_DIR="$work" > "$work/make.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "sym_tready is .*x" "$work/sim.log" && grep -q "est_tready is .*x" "$work/sim.log"; then
    echo "case unreset_skid_space: reset-x failed as expected"
    grep -E "after reset|unknown in|RESET-X" "$work/sim.log"
    echo "1 passed, 0 failed"
else
    echo "case unreset_skid_space: reset-x exited $status without X on sym_tready and est_tready"
    echo "0 passed, 1 failed"
    exit 1
fi
