#!/usr/bin/env bash
# =============================================================================
# run_divider.sh : proves the divider step-count mutant invisible
# =============================================================================

set -eu

work=build/mutants/divider
rm -rf $work
mkdir -p $work

# The mutant compares the step count with 17 instead of 16
sed -e 's/^module ncm_divider (/module ncm_divider_mutant (/' \
    -e 's/(count == STEPS) ? 5'"'"'d0/(count == (STEPS ^ 5'"'"'d1)) ? 5'"'"'d0/' \
    rtl/ncm_divider.sv > $work/ncm_divider_mutant.sv
grep -q 'count == (STEPS ^' $work/ncm_divider_mutant.sv

# Gates open, as stage_en is held high in the miter
printf '%s\n' 'module ICGx2_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);' \
    '  assign GCLK = CLK;' 'endmodule' > $work/icg_open.v

cp rtl/ncm_divider.sv rtl/ncm_clock_gate.sv rtl/ncm_pipe_reg.sv tests/mutants/divider_miter.sv tests/mutants/divider_miter.sby $work/
cd $work
sby -f divider_miter.sby prove cover
