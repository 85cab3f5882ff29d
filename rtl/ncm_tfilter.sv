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
  output logic [127:0] new_state,
  output logic [127:0] held_state,
  output logic         upd_valid,
  output logic [9:0]   upd_pair_addr,
  output logic [127:0] upd_data,
  output logic         upd_symbol_last
);

  // ==========================================================================
  // Pair control
  // ==========================================================================

  // Stage j holds the pair whose first RE was read j ticks earlier. Records
  // narrow as fields fall out of use: kf and restart after the IIR, cell_last
  // after the handover to the power unit.
  // The rotators register an RE read in tick T at the end of tick T+11, so
  // the pair average is formed in stage IIR-1 and the IIR runs in stage IIR.
  localparam int IIR  = 14;
  localparam int LAST = 16;

  logic [LAST:0] pair_valid;
  logic [15:0]   record [0:LAST];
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
      pair_valid <= {pair_valid[LAST-1:0], re_valid & re_first};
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

  for (genvar j = 2; j <= LAST; j++) begin : g_record
    localparam int WIDTH = (j < IIR) ? 16 : ((j == IIR) ? 12 : 11);

    ncm_pipe_reg #(
      .WIDTH (WIDTH)
    ) u_record (
      .clk         (clk),
      .enable      (stage_en),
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
      .enable      (stage_en),
      .test_enable (scan_en),
      .d           (state_value[j-1]),
      .q           (state_value[j])
    );
  end

  // ==========================================================================
  // Pair average
  // ==========================================================================

  logic [143:0] rotated_previous;
  logic [127:0] average_d;
  logic [127:0] average;

  ncm_pipe_reg #(
    .WIDTH (144)
  ) u_previous (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (rotated),
    .q           (rotated_previous)
  );

  for (genvar c = 0; c < 8; c++) begin : g_average
    logic signed [17:0] first_re;
    logic signed [17:0] second_re;
    logic signed [18:0] pair_sum;

    assign first_re  = rotated_previous[18*c +: 18];
    assign second_re = rotated[18*c +: 18];
    assign pair_sum  = first_re + second_re + 19'sd4;

    assign average_d[16*c +: 16] = pair_sum[18:3];
  end

  ncm_pipe_reg #(
    .WIDTH (128)
  ) u_average (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (average_d),
    .q           (average)
  );

  // ==========================================================================
  // IIR update
  // ==========================================================================

  // Component c (I of antenna a is 2a+1, Q is 2a) lies at bit 18c of the
  // rotator bus and at bit 16c of the state word.
  logic [2:0]   kf;
  logic         restart;
  logic [127:0] filtered_d;
  logic [127:0] filtered [IIR:LAST];

  assign kf      = record[IIR-1][15:13];
  assign restart = record[IIR-1][12];

  for (genvar c = 0; c < 8; c++) begin : g_iir
    logic signed [15:0] state_old;
    logic signed [15:0] target;
    logic signed [16:0] difference;
    logic signed [16:0] shifted;
    logic [17:0]        rounding;
    logic [15:0]        state_sum;

    assign state_old  = state_value[IIR-1][16*c +: 16];
    assign target     = average[16*c +: 16];
    assign difference = target - state_old;
    assign shifted    = difference >>> kf;
    assign rounding   = {difference, 1'b0};
    assign state_sum  = state_old + shifted[15:0] + 16'(rounding[kf]);

    assign filtered_d[16*c +: 16] = restart ? target : state_sum;
  end

  ncm_pipe_reg #(
    .WIDTH (128)
  ) u_filtered (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (filtered_d),
    .q           (filtered[IIR])
  );

  // ==========================================================================
  // Write-back delay
  // ==========================================================================

  for (genvar j = IIR + 1; j <= LAST; j++) begin : g_filtered
    ncm_pipe_reg #(
      .WIDTH (128)
    ) u_filtered (
      .clk         (clk),
      .enable      (stage_en),
      .test_enable (scan_en),
      .d           (filtered[j-1]),
      .q           (filtered[j])
    );
  end

  assign new_valid       = pair_valid[IIR];
  assign new_cell_last   = record[IIR][11];
  assign new_state       = filtered[IIR];
  assign held_state      = filtered[IIR+1];
  assign upd_valid       = pair_valid[LAST];
  assign upd_pair_addr   = record[LAST][9:0];
  assign upd_data        = filtered[LAST];
  assign upd_symbol_last = record[LAST][10];

endmodule
