// ============================================================================
// ncm_enable.sv : global pipeline enable
// ============================================================================

module ncm_enable (
  input  logic rst_sync_n,
  input  logic conflict,
  input  logic report_full,
  input  logic rpt_tready,
  output logic pipe_en,
  output logic stage_en
);

  // rpt_tready is the only late input, so it enters at the last gate
  assign pipe_en = ~conflict & (~report_full | rpt_tready);

  // Gated control registers must see the reset
  assign stage_en = pipe_en | ~rst_sync_n;

endmodule
