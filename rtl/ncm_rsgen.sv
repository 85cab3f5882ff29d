// ============================================================================
// ncm_rsgen.sv : Gold sequence generator for CRS chips
// ============================================================================

module ncm_rsgen (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       stage_en,
  input  logic       scan_en,
  input  logic       start,
  input  logic [8:0] pci,
  input  logic [4:0] slot,
  input  logic [3:0] symbol,
  input  logic       load,
  input  logic       advance,
  output logic       ready,
  output logic [3:0] chips
);

  // ---------------------------------------------------------------------------
  // Start state at chip 1770
  // ---------------------------------------------------------------------------

  // 1,600 chips of the sequence offset plus 170 for the 25-RB band
  localparam int ADVANCE = 1770;

  // Row j selects the c_init bits whose XOR is x2 at chip ADVANCE + j
  function automatic logic [30:0][30:0] x2_rows(int chips_ahead);
    logic [30:0][30:0] rows;
    logic [30:0]       feedback;
    for (int j = 0; j < 31; j++) begin
      rows[j] = 31'(1) << j;
    end
    for (int n = 0; n < chips_ahead; n++) begin
      feedback = rows[3] ^ rows[2] ^ rows[1] ^ rows[0];
      rows = {feedback, rows[30:1]};
    end
    return rows;
  endfunction

  function automatic logic [30:0] x1_window(int chips_ahead);
    logic [30:0] window;
    window = 31'd1;
    for (int n = 0; n < chips_ahead; n++) begin
      window = {window[3] ^ window[0], window[30:1]};
    end
    return window;
  endfunction

  localparam logic [30:0][30:0] X2_ROWS  = x2_rows(ADVANCE);
  localparam logic [30:0]       X1_START = x1_window(ADVANCE);

  // ---------------------------------------------------------------------------
  // Stage 1: c_init factors
  // ---------------------------------------------------------------------------

  logic [7:0] slot_factor;
  logic [9:0] cell_factor;
  logic [7:0] slot_factor_q;
  logic [9:0] cell_factor_q;

  // 7 (n_s + 1) + l + 1
  assign slot_factor = ({3'b000, slot} << 3) - {3'b000, slot} + {4'b0000, symbol} + 8'd8;
  assign cell_factor = {pci, 1'b1};

  ncm_pipe_reg #(
    .WIDTH (18)
  ) u_factor (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (start ? {slot_factor, cell_factor} : {slot_factor_q, cell_factor_q}),
    .q           ({slot_factor_q, cell_factor_q})
  );

  // ---------------------------------------------------------------------------
  // Stage 2: c_init
  // ---------------------------------------------------------------------------

  logic [17:0] product;
  logic [30:0] c_init;
  logic [30:0] c_init_q;

  // The low term 2 N_ID + 1 is below 2^10, so it concatenates
  assign product = slot_factor_q * cell_factor_q;
  assign c_init  = {3'b000, product, cell_factor_q};

  ncm_pipe_reg #(
    .WIDTH (31)
  ) u_c_init (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (c_init),
    .q           (c_init_q)
  );

  // ---------------------------------------------------------------------------
  // Stage 3: x2 advanced to chip 1770
  // ---------------------------------------------------------------------------

  logic [30:0] x2_advanced;
  logic [30:0] x2_pending;

  for (genvar j = 0; j < 31; j++) begin : g_row
    assign x2_advanced[j] = ^(X2_ROWS[j] & c_init_q);
  end

  ncm_pipe_reg #(
    .WIDTH (31)
  ) u_pending (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (x2_advanced),
    .q           (x2_pending)
  );

  // ---------------------------------------------------------------------------
  // Running window, four chips per RB
  // ---------------------------------------------------------------------------

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_step;
  logic [30:0] x2_step;
  logic [30:0] x1_next;
  logic [30:0] x2_next;

  assign x1_step = {x1[6] ^ x1[3],
                    x1[5] ^ x1[2],
                    x1[4] ^ x1[1],
                    x1[3] ^ x1[0],
                    x1[30:4]};

  assign x2_step = {x2[6] ^ x2[5] ^ x2[4] ^ x2[3],
                    x2[5] ^ x2[4] ^ x2[3] ^ x2[2],
                    x2[4] ^ x2[3] ^ x2[2] ^ x2[1],
                    x2[3] ^ x2[2] ^ x2[1] ^ x2[0],
                    x2[30:4]};

  always_comb begin
    if (load) begin
      x1_next = X1_START;
      x2_next = x2_pending;
    end else if (advance) begin
      x1_next = x1_step;
      x2_next = x2_step;
    end else begin
      x1_next = x1;
      x2_next = x2;
    end
  end

  ncm_pipe_reg #(
    .WIDTH (62)
  ) u_window (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({x1_next, x2_next}),
    .q           ({x1, x2})
  );

  assign chips = x1[3:0] ^ x2[3:0];

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  logic control_clk;
  logic factor_valid;
  logic c_init_valid;

  ncm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_sync_n) begin
      factor_valid <= 1'b0;
      c_init_valid <= 1'b0;
      ready        <= 1'b0;
    end else begin
      factor_valid <= start;
      c_init_valid <= factor_valid;
      ready        <= c_init_valid | (ready & ~start);
    end
  end

endmodule
