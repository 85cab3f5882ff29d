// ============================================================================
// ncm_tfilter.sv : RE-pair average and first-order IIR filter
// ============================================================================

module ncm_tfilter (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         stage_en,
  input  logic         scan_en,
  input  logic         re_valid,
  input  logic         re_first,
  input  logic [9:0]   re_pair_addr,
  input  logic [2:0]   re_kf,
  input  logic         re_restart,
  input  logic         re_cell_last,
  input  logic         re_symbol_last,
  input  logic [143:0] rotated,
  input  logic [127:0] state_data,
  output logic         new_valid,
  output logic         new_cell_last,
  output logic [63:0]  square_operand,
  output logic         upd_valid,
  output logic [9:0]   upd_pair_addr,
  output logic [127:0] upd_data,
  output logic         upd_symbol_last
);

  // ==========================================================================
  // Pair control
  // ==========================================================================

  // Stage j holds the pair whose first RE was read j ticks earlier. Records
  // narrow as fields fall out of use: kf after the filter step and restart
  // after the IIR.
  // The rotators register an RE read in tick T at the end of tick T+13, so
  // the pair average is formed in stage IIR-1 and the IIR runs in stage IIR,
  // whose register is also the write-back.
  localparam int IIR = 16;

  logic [IIR:0] pair_valid;
  logic [15:0]  record [0:IIR];
  logic          valid_clk;

  ncm_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_sync_n) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= {pair_valid[IIR-1:0], re_valid & re_first};
    end
  end

  ncm_pipe_reg #(
    .WIDTH (14)
  ) u_record_first (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({re_kf, re_restart, re_pair_addr}),
    .q           ({record[0][15:12], record[0][9:0]})
  );

  assign record[0][11:10] = 2'b00;

  ncm_pipe_reg #(
    .WIDTH (16)
  ) u_record_second (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({record[0][15:12], re_cell_last, re_symbol_last, record[0][9:0]}),
    .q           (record[1])
  );

  // From stage 2 on, records and filter state move only with their pair,
  // which comes at most every second tick, to save clock power
  for (genvar j = 2; j <= IIR; j++) begin : g_record
    localparam int WIDTH = (j < IIR - 1) ? 16 : ((j == IIR - 1) ? 13 : 12);

    ncm_pipe_reg #(
      .WIDTH (WIDTH)
    ) u_record (
      .clk         (clk),
      .enable      (stage_en & pair_valid[j-1]),
      .test_enable (scan_en),
      .d           (record[j-1][WIDTH-1:0]),
      .q           (record[j][WIDTH-1:0])
    );

    if (WIDTH < 16) begin : g_unused
      assign record[j][15:WIDTH] = '0;
    end
  end

  // ==========================================================================
  // Filter state delay
  // ==========================================================================

  logic [127:0] state_value [2:IIR-1];

  ncm_pipe_reg #(
    .WIDTH (128)
  ) u_state_mouth (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (state_data),
    .q           (state_value[2])
  );

  for (genvar j = 3; j < IIR; j++) begin : g_state
    ncm_pipe_reg #(
      .WIDTH (128)
    ) u_state (
      .clk         (clk),
      .enable      (stage_en & pair_valid[j-1]),
      .test_enable (scan_en),
      .d           (state_value[j-1]),
      .q           (state_value[j])
    );
  end

  // ==========================================================================
  // Pair average and filter step
  // ==========================================================================

  // d = avg - s equals (u0 + u1 + 4 - 8 s) >> 3, so u0 + 4 - 8 s is formed
  // while the second RE is still in the rotators, and the IIR tick is left
  // with one add.
  logic [143:0] rotated_previous;
  logic [159:0] lead_d;
  logic [159:0] lead;
  logic [127:0] average_d;
  logic [127:0] average;
  logic [135:0] step_d;
  logic [135:0] step;
  logic [2:0]   kf;

  for (genvar c = 0; c < 8; c++) begin : g_lead
    logic signed [17:0] first_re;
    logic signed [15:0] state_old;

    assign first_re  = rotated[18*c +: 18];
    assign state_old = state_value[IIR-3][16*c +: 16];

    assign lead_d[20*c +: 20] = 20'(first_re) + 20'sd4 - {state_old[15], state_old, 3'b000};
  end

  ncm_pipe_reg #(
    .WIDTH (144)
  ) u_previous (
    .clk         (clk),
    .enable      (stage_en & pair_valid[IIR-3]),
    .test_enable (scan_en),
    .d           (rotated),
    .q           (rotated_previous)
  );

  ncm_pipe_reg #(
    .WIDTH (160)
  ) u_lead (
    .clk         (clk),
    .enable      (stage_en & pair_valid[IIR-3]),
    .test_enable (scan_en),
    .d           (lead_d),
    .q           (lead)
  );

  assign kf = record[IIR-2][15:13];

  for (genvar c = 0; c < 8; c++) begin : g_average
    logic signed [17:0] first_re;
    logic signed [17:0] second_re;
    logic signed [18:0] pair_sum;
    logic signed [19:0] lead_sum;
    logic signed [16:0] difference;
    logic signed [16:0] shifted;
    logic [17:0]        rounding;

    assign first_re  = rotated_previous[18*c +: 18];
    assign second_re = rotated[18*c +: 18];
    assign pair_sum  = first_re + second_re + 19'sd4;

    assign average_d[16*c +: 16] = pair_sum[18:3];

    assign lead_sum   = lead[20*c +: 20] + 20'(second_re);
    assign difference = lead_sum[19:3];
    assign shifted    = difference >>> kf;
    assign rounding   = {difference, 1'b0};

    assign step_d[17*c +: 17] = {rounding[kf], shifted[15:0]};
  end

  ncm_pipe_reg #(
    .WIDTH (128)
  ) u_average (
    .clk         (clk),
    .enable      (stage_en & pair_valid[IIR-2]),
    .test_enable (scan_en),
    .d           (average_d),
    .q           (average)
  );

  ncm_pipe_reg #(
    .WIDTH (136)
  ) u_step (
    .clk         (clk),
    .enable      (stage_en & pair_valid[IIR-2]),
    .test_enable (scan_en),
    .d           (step_d),
    .q           (step)
  );

  // ==========================================================================
  // IIR update
  // ==========================================================================

  // Component c (I of antenna a is 2a+1, Q is 2a) lies at bit 18c of the
  // rotator bus and at bit 16c of the state word.
  logic         restart;
  logic [127:0] filtered_d;
  logic [127:0] filtered;

  assign restart = record[IIR-1][12];

  for (genvar c = 0; c < 8; c++) begin : g_iir
    logic [15:0] state_old;
    logic [15:0] state_sum;

    assign state_old = state_value[IIR-1][16*c +: 16];
    assign state_sum = state_old + step[17*c +: 16] + 16'(step[17*c+16]);

    assign filtered_d[16*c +: 16] = restart ? average[16*c +: 16] : state_sum;
  end

  ncm_pipe_reg #(
    .WIDTH (128)
  ) u_filtered (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (filtered_d),
    .q           (filtered)
  );

  // ==========================================================================
  // Power operands
  // ==========================================================================

  // Pairs arrive at most every second tick, so the power unit squares the I
  // components of a new state in its first tick and the Q components in the
  // next. The choice is made here, ahead of the register, to keep the select
  // out of the squarers' tick.
  logic [63:0] operand_d;

  for (genvar a = 0; a < 4; a++) begin : g_operand
    assign operand_d[16*a +: 16] = pair_valid[IIR-1] ? filtered_d[32*a+16 +: 16] : filtered[32*a +: 16];
  end

  ncm_pipe_reg #(
    .WIDTH (64)
  ) u_operand (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (operand_d),
    .q           (square_operand)
  );

  assign new_valid       = pair_valid[IIR];
  assign new_cell_last   = record[IIR][11];
  assign upd_valid       = pair_valid[IIR];
  assign upd_pair_addr   = record[IIR][9:0];
  assign upd_data        = filtered;
  assign upd_symbol_last = record[IIR][10];

endmodule
