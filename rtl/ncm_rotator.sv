// ============================================================================
// ncm_rotator.sv : descrambling and CORDIC rotation of one antenna
// ============================================================================

module ncm_rotator (
  input  logic        clk,
  input  logic        stage_en,
  input  logic        scan_en,
  input  logic [1:0]  quadrant,
  input  logic [17:1] direction,
  input  logic [31:0] sample,
  output logic [35:0] rotated
);

  // First-stage controls
  // quadrant already holds the chip, the quadrant and micro-rotation 0, whose
  // product is 2 j^p, so micro-rotation 1 on the turned sample is
  // x = +-2 p +- q and y = +-2 q +- p, with (p, q) the sample, swapped for an
  // odd quadrant. The signs are decoded here, ahead of the input register.
  logic swap;
  logic negate_xp;
  logic negate_xq;
  logic negate_yq;
  logic negate_yp;

  assign swap      = quadrant[0];
  assign negate_xp = quadrant[1] ^ quadrant[0];
  assign negate_xq = quadrant[1] ^ direction[1];
  assign negate_yq = quadrant[1];
  assign negate_yp = quadrant[1] ^ quadrant[0] ^ ~direction[1];

  // Direction input register
  logic        swap_q;
  logic        negate_xp_q;
  logic        negate_xq_q;
  logic        negate_yq_q;
  logic        negate_yp_q;
  logic [17:2] direction_q;

  ncm_pipe_reg #(
    .WIDTH (21)
  ) u_direction (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({swap, negate_xp, negate_xq, negate_yq, negate_yp, direction[17:2]}),
    .q           ({swap_q, negate_xp_q, negate_xq_q, negate_yq_q, negate_yp_q, direction_q})
  );

  // Micro-rotation 1
  // A negated operand enters inverted, and its +1 joins the small third row.
  logic [15:0]        sample_p;
  logic [15:0]        sample_q;
  logic [17:0]        twice_p;
  logic [17:0]        twice_q;
  logic [17:0]        once_p;
  logic [17:0]        once_q;
  logic signed [17:0] x_value [2:18];
  logic signed [17:0] y_value [2:18];
  logic signed [17:0] x_first;
  logic signed [17:0] y_first;

  assign sample_p = swap_q ? sample[15:0] : sample[31:16];
  assign sample_q = swap_q ? sample[31:16] : sample[15:0];

  assign twice_p = {sample_p[15], sample_p, 1'b0};
  assign twice_q = {sample_q[15], sample_q, 1'b0};
  assign once_p  = {{2{sample_p[15]}}, sample_p};
  assign once_q  = {{2{sample_q[15]}}, sample_q};

  assign x_first = (twice_p ^ {18{negate_xp_q}}) + (once_q ^ {18{negate_xq_q}})
                 + {16'b0, negate_xp_q & negate_xq_q, negate_xp_q ^ negate_xq_q};
  assign y_first = (twice_q ^ {18{negate_yq_q}}) + (once_p ^ {18{negate_yp_q}})
                 + {16'b0, negate_yq_q & negate_yp_q, negate_yq_q ^ negate_yp_q};

  ncm_pipe_reg #(
    .WIDTH (36)
  ) u_first (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({x_first, y_first}),
    .q           ({x_value[2], y_value[2]})
  );

  // Micro-rotations 2 to 5, one per tick, then 6 to 17, two per tick
  // sh_i(v) = (v >>> i) + v[i-1], and the subtraction of it is folded into
  // one adder as the inverted operand plus the inverted rounding bit.
  for (genvar i = 2; i <= 17; i++) begin : g_micro
    localparam bit REGISTERED = (i <= 5) || ((i % 2) == 1);

    logic               sign;
    logic               round_x;
    logic               round_y;
    logic signed [17:0] shift_x;
    logic signed [17:0] shift_y;
    logic signed [17:0] x_next;
    logic signed [17:0] y_next;

    assign sign    = direction_q[i];
    assign shift_x = x_value[i] >>> i;
    assign shift_y = y_value[i] >>> i;
    assign round_x = x_value[i][i-1] ^ ~sign;
    assign round_y = y_value[i][i-1] ^ sign;
    assign x_next  = x_value[i] + (shift_y ^ {18{sign}}) + 18'(round_y);
    assign y_next  = y_value[i] + (shift_x ^ {18{~sign}}) + 18'(round_x);

    if (REGISTERED) begin : g_register
      ncm_pipe_reg #(
        .WIDTH (36)
      ) u_stage (
        .clk         (clk),
        .enable      (stage_en),
        .test_enable (scan_en),
        .d           ({x_next, y_next}),
        .q           ({x_value[i+1], y_value[i+1]})
      );
    end else begin : g_wire
      assign x_value[i+1] = x_next;
      assign y_value[i+1] = y_next;
    end
  end

  assign rotated = {x_value[18], y_value[18]};

endmodule
