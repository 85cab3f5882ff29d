#!/usr/bin/env bash
# =============================================================================
# run_seq.sh : proof attempt on the sequencer next_load mutant
# =============================================================================

set -eu

work=build/mutants/seq_$1
rm -rf $work
mkdir -p $work

# found stuck at 1 in the next_load term of line 101
sed -e 's/^module ncm_seq (/module ncm_seq_mutant (/' \
    -e '101s/assign next_load = searching & found;/assign next_load = searching \& 1'"'"'b1;/' \
    rtl/ncm_seq.sv > $work/ncm_seq_mutant.sv
grep -q "assign next_load = searching & 1'b1;" $work/ncm_seq_mutant.sv

printf '%s\n' 'module ICGx2_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);' \
    '  assign GCLK = CLK;' 'endmodule' > $work/icg_open.v

cp rtl/ncm_clock_gate.sv rtl/ncm_pipe_reg.sv rtl/ncm_rsgen.sv rtl/ncm_seq.sv \
    tests/mutants/seq_miter.sv tests/mutants/seq_miter.sby $work/
cd $work
sby -f seq_miter.sby "$@"
