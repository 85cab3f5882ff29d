// ============================================================================
// ncm_report.sv : report beats and two-entry output FIFO
// ============================================================================

module ncm_report (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        stage_en,
  input  logic        pipe_en,
  input  logic        scan_en,
  input  logic        re_valid,
  input  logic        re_cell_last,
  input  logic [3:0]  re_cell,
  input  logic [1:0]  re_carrier,
  input  logic [4:0]  re_slot,
  input  logic [3:0]  re_symbol,
  input  logic [39:0] re_rssi,
  input  logic        re_rssi_sat,
  input  logic        re_restart,
  input  logic        done,
  input  logic [15:0] rsrq,
  input  logic [39:0] rsrp,
  output logic [39:0] rssi,
  input  logic        rpt_tready,
  output logic [63:0] rpt_tdata,
  output logic        rpt_tlast,
  output logic        rpt_tvalid,
  output logic        report_full
);

  // ==========================================================================
  // Cell context
  // ==========================================================================

  logic [56:0] context_new;
  logic [56:0] context_d;
  logic [56:0] context_q;

  assign context_new = {re_cell, re_carrier, re_slot, re_symbol, re_rssi_sat, re_restart, re_rssi};
  assign context_d   = (re_valid & re_cell_last) ? context_new : context_q;

  ncm_pipe_reg #(
    .WIDTH (57)
  ) u_context (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (context_d),
    .q           (context_q)
  );

  assign rssi = context_q[39:0];

  // ==========================================================================
  // Beats
  // ==========================================================================

  // Beat 0 leaves in the tick of done and beat 1 in the next tick.
  logic        beat_clk;
  logic        second_beat;
  logic        push;
  logic [64:0] beat;

  ncm_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_sync_n) begin
      second_beat <= 1'b0;
    end else begin
      second_beat <= done;
    end
  end

  assign push = (done | second_beat) & pipe_en;
  assign beat = second_beat ? {1'b1, 8'b0, rsrq, rsrp} : {1'b0, context_q[56:40], 7'b0, context_q[39:0]};

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  // The head register drives the port, and the tail refills it on a pop.
  logic        head_valid;
  logic        tail_valid;
  logic        pop;
  logic        head_load;
  logic        tail_load;
  logic [64:0] head;
  logic [64:0] tail;

  assign pop       = rpt_tvalid & rpt_tready;
  assign head_load = (push & (~head_valid | (pop & ~tail_valid))) | (pop & tail_valid);
  assign tail_load = push & head_valid & (tail_valid | ~pop);

  logic [64:0] head_next;

  assign head_next = tail_valid ? tail : beat;

  // The last flag is a control output, so it is reset like the valid bits
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head[64]   <= 1'b0;
    end else begin
      head_valid <= push | tail_valid | (head_valid & ~pop);
      tail_valid <= tail_valid ? (push | ~pop) : (push & head_valid & ~pop);
      if (head_load) begin
        head[64] <= head_next[64];
      end
    end
  end

  ncm_pipe_reg #(
    .WIDTH (64)
  ) u_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .d           (head_next[63:0]),
    .q           (head[63:0])
  );

  ncm_pipe_reg #(
    .WIDTH (65)
  ) u_tail (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .d           (beat),
    .q           (tail)
  );

  assign rpt_tdata   = head[63:0];
  assign rpt_tlast   = head[64];
  assign rpt_tvalid  = head_valid & rst_sync_n;
  assign report_full = tail_valid;

endmodule
