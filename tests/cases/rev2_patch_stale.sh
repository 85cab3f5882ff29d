#!/usr/bin/env bash
# =============================================================================
# rev2_patch_stale.sh : a patch that no longer applies stops revision 2
# =============================================================================

set -u

work=build/cases/rev2_patch
rm -rf $work
mkdir -p $work/cache
cp -r Makefile design.json rtl model tb tests eco tools flow scripts $work/
ln -s "$(realpath $work/cache)" $work/build

# The context of the RTL patch's first hunk in ncm_regs.sv changes
sed -i 's/^  input  logic              align_error,$/  input  logic              align_fault,/' $work/rtl/ncm_regs.sv

output=$(make --no-print-directory -C $work rev2-sources 2>&1)
status=$?
if [ "$status" -ne 0 ] && grep -q "eco/rev2/rtl.patch does not apply" <<< "$output"; then
    echo "case rtl_changed: rev2-sources failed as expected"
    echo "1 passed, 0 failed"
    exit 0
fi
echo "$output"
echo "case rtl_changed: rev2-sources exited $status"
echo "0 passed, 1 failed"
exit 1
