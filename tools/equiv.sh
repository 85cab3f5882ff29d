#!/usr/bin/env bash
# =============================================================================
# equiv.sh : eqcheck proof of a gate netlist against the RTL
# =============================================================================

set -euo pipefail

# The word "scan" holds scan_en at 0 and leaves the scan outputs out

netlist=$1
stages=$2
liberty_list=$3
file_list=$4
work=$5
scan=${6:-}

threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-3600}

# eqcheck refuses links in its paths and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"/{golden,candidate,hints} "$work"/job.yaml "$work"/report.json "$work"/eqcheck.log
mkdir -p "$work"/{golden,candidate}
cp -rL "$stages" "$work"/hints

mapfile -t libraries < "$liberty_list"
mapfile -t rtl_files < "$file_list"

# -----------------------------------------------------------------------------
# Reference and candidate
# -----------------------------------------------------------------------------

ref_args=(--top ncm -o "$work"/golden/ncm.v --findings "$work"/golden/findings.txt)
for library in "${libraries[@]}"; do
    ref_args+=(--lib "$library")
done

if [[ $scan == scan ]]; then
    ref_args+=(--remove-port scan_out)
    # The candidate's scan outputs become inner wires, as they only carry the
    # chains. The header lists the port inline or on a line of its own.
    sed -e 's/^\(\s*\)output\(\s.*\)\bscan_out\s*;/\1wire\2scan_out;/' \
        -e '0,/);/{/^\s*scan_out\s*,\s*$/d;s/,\s*scan_out\b//}' \
        "$netlist" > "$work"/candidate/ncm.v
    if sed -n '0,/);/p' "$work"/candidate/ncm.v | grep -q '\bscan_out\b'; then
        echo "equiv.sh: scan_out is still in the header of $netlist" >&2
        exit 1
    fi
else
    cp "$netlist" "$work"/candidate/ncm.v
fi

gatesyn ref "${ref_args[@]}" "${rtl_files[@]}"

# Unknowns in the RTL may take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work"/golden/findings.txt; then
    golden_x=dont_care
fi

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

quoted_libraries=$(printf "'%s', " "${libraries[@]}")
{
    echo "input_paths:"
    echo "  - ['golden/ncm.v', 'golden/ncm.v.boxes']"
    echo "  - ['candidate/ncm.v', 'golden/ncm.v.boxes']"
    echo "verilog_design1_top: 'ncm'"
    echo "verilog_design2_top: 'ncm'"
    echo "liberty_files: [${quoted_libraries%, }]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    # Two asynchronous clocks: the pulse and crossing guards are off
    echo "control_rule: off"
    if [[ $scan == scan ]]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['hints']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
} > "$work"/job.yaml

cd "$work"
eqcheck --config job.yaml
