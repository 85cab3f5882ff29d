// ============================================================================
// ncm_power.sv : squared magnitudes and RSRP accumulator
// ============================================================================

module ncm_power (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         stage_en,
  input  logic         scan_en,
  input  logic         new_valid,
  input  logic         new_cell_last,
  input  logic [63:0]  operand,
  output logic [39:0]  rsrp,
  output logic         rsrp_valid
);

  // Four squarers take the I components in the tick of new_valid and the Q
  // components of the same state in the next tick.
  logic valid_q;
  logic last_q;
  logic control_clk;

  // ==========================================================================
  // Partial squares
  // ==========================================================================

  // Each component v = 256 h + l is squared as 65536 h^2 + 512 h l + l^2 over
  // two ticks, with h signed and l unsigned.
  logic [187:0] partial_d;
  logic [187:0] partial;

  for (genvar c = 0; c < 4; c++) begin : g_partial
    logic signed [7:0]  high;
    logic signed [8:0]  low;
    logic [14:0]        high_square;
    logic signed [15:0] cross_term;
    logic [15:0]        low_square;

    assign high        = operand[16*c+8 +: 8];
    assign low         = {1'b0, operand[16*c +: 8]};
    assign high_square = high * high;
    assign cross_term  = high * low;
    assign low_square  = low[7:0] * low[7:0];

    assign partial_d[47*c +: 47] = {high_square, cross_term, low_square};
  end

  ncm_pipe_reg #(
    .WIDTH (188)
  ) u_partial (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (partial_d),
    .q           (partial)
  );

  // ==========================================================================
  // Half-pair term
  // ==========================================================================

  // |v| stays within 26,981, so two squares sum below 2^31. Antennas 0 and 1
  // and antennas 2 and 3 are summed apart, and the accumulator adds both, to
  // keep six rows in this tick.
  logic [63:0] term_d;
  logic [63:0] term;

  always_comb begin
    term_d = '0;
    for (int c = 0; c < 4; c++) begin
      term_d[32*(c/2) +: 32] = term_d[32*(c/2) +: 32] + {partial[47*c+32 +: 15], 16'b0};
      term_d[32*(c/2) +: 32] = term_d[32*(c/2) +: 32] + 32'(signed'({partial[47*c+16 +: 16], 9'b0}));
      term_d[32*(c/2) +: 32] = term_d[32*(c/2) +: 32] + partial[47*c +: 16];
    end
  end

  ncm_pipe_reg #(
    .WIDTH (64)
  ) u_term (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (term_d),
    .q           (term)
  );

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  logic        valid_partial;
  logic        last_partial;
  logic        valid_term;
  logic        last_term;
  logic [39:0] total;
  logic [39:0] accumulator;
  logic        accumulator_clk;

  assign total = accumulator + 40'(term[31:0]) + 40'(term[63:32]);

  ncm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  ncm_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // The cell total leaves with the Q half of its last pair, and the
  // accumulator restarts from 0 for the next cell.
  always_ff @(posedge control_clk) begin
    if (!rst_sync_n) begin
      valid_q            <= 1'b0;
      valid_partial      <= 1'b0;
      valid_term         <= 1'b0;
      rsrp_valid         <= 1'b0;
      accumulator[39:32] <= '0;
    end else begin
      if (valid_term) begin
        accumulator[39:32] <= last_term ? '0 : total[39:32];
      end
      valid_q       <= new_valid;
      valid_partial <= new_valid | valid_q;
      valid_term    <= valid_partial;
      rsrp_valid    <= valid_term & last_term;
    end
  end

  always_ff @(posedge control_clk) begin
    last_q       <= new_cell_last;
    last_partial <= valid_q & last_q;
    last_term    <= last_partial;
  end

  always_ff @(posedge accumulator_clk) begin
    if (!rst_sync_n) begin
      accumulator[31:0] <= '0;
    end else if (valid_term) begin
      accumulator[31:0] <= last_term ? '0 : total[31:0];
    end
  end

  // Cell total
  ncm_pipe_reg #(
    .WIDTH (40)
  ) u_rsrp (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ((valid_term & last_term) ? total : rsrp),
    .q           (rsrp)
  );

endmodule
