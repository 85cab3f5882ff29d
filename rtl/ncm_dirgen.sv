// ============================================================================
// ncm_dirgen.sv : phase, quadrant and micro-rotation directions
// ============================================================================

module ncm_dirgen (
  input  logic        clk,
  input  logic        stage_en,
  input  logic        scan_en,
  input  logic [8:0]  k,
  input  logic [15:0] step,
  input  logic        chip_a,
  input  logic        chip_b,
  output logic [1:0]  quadrant,
  output logic [17:1] direction
);

  // Phase product halves
  logic [15:0] product_low;
  logic [10:0] product_high;
  logic [15:0] product_low_q;
  logic [10:0] product_high_q;
  logic        chip_a_q;
  logic        chip_b_q;

  assign product_low  = k[4:0] * step;
  assign product_high = k[8:5] * step[10:0];

  ncm_pipe_reg #(
    .WIDTH (29)
  ) u_product (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({chip_a, chip_b, product_high, product_low}),
    .q           ({chip_a_q, chip_b_q, product_high_q, product_low_q})
  );

  // Phase and combined quadrant
  // The descrambling chip, the quadrant and micro-rotation 0 multiply to
  // 2 j^p, and s1 = -s0 for every residual, so both leave the phase here.
  logic [15:0] theta;
  logic [1:0]  quadrant_d;
  logic [13:0] residual;

  assign theta      = product_low_q + {product_high_q, 5'b0};
  assign quadrant_d = theta[15:14] + {chip_a_q, chip_a_q ^ chip_b_q};

  ncm_pipe_reg #(
    .WIDTH (16)
  ) u_phase (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({quadrant_d, theta[13:0]}),
    .q           ({quadrant, residual})
  );

  assign direction[1] = residual[13];

  // Residual angles z2 and z3
  // z2 = (r * 3217 + 256 - s0 * 21086 * 512) >> 9 merges rho, z1 and z2. The
  // sum fits 25 bits and z3 fits 15, so both are kept modulo their width.
  localparam logic signed [24:0] BIAS_POSITIVE = 25'sd256 - 25'sd10796032;
  localparam logic signed [24:0] BIAS_NEGATIVE = 25'sd256 + 25'sd10796032;

  logic signed [24:0] angle_wide;
  logic signed [24:0] angle_bias;
  logic [14:0]        angle_z3;
  logic [13:0]        angle_z3_q;
  logic               sign_3;

  assign angle_bias = residual[13] ? BIAS_NEGATIVE : BIAS_POSITIVE;
  assign angle_wide = $signed(residual) * 25'sd3217 + angle_bias;
  assign angle_z3   = angle_wide[24] ? angle_wide[23:9] + 15'd16055 : angle_wide[23:9] - 15'd16055;

  ncm_pipe_reg #(
    .WIDTH (16)
  ) u_angle (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({~angle_z3[14], ~angle_wide[24], angle_z3[13:0]}),
    .q           ({sign_3, direction[2], angle_z3_q})
  );

  // Stages 3 and 4, then binary-to-bipolar bits
  logic [13:0] angle_z4;
  logic [12:0] angle_z5;
  logic [17:4] bits_d;
  logic [17:4] bits_q;

  assign angle_z4 = sign_3 ? angle_z3_q - 14'd8150 : angle_z3_q + 14'd8150;
  assign angle_z5 = angle_z4[13] ? angle_z4[12:0] + 13'd4091 : angle_z4[12:0] - 13'd4091;

  assign bits_d[4] = ~angle_z4[13];
  assign bits_d[5] = ~angle_z5[12];

  for (genvar i = 6; i <= 17; i++) begin : g_bipolar
    assign bits_d[i] = angle_z5[17 - i];
  end

  ncm_pipe_reg #(
    .WIDTH (15)
  ) u_bits (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({bits_d, sign_3}),
    .q           ({bits_q, direction[3]})
  );

  // Skew for later rotator stages
  // Micro-rotations 2 to 5 take one tick each and 6 to 17 two per tick.
  // Against two per tick throughout, directions 3 and 4 are held one tick
  // longer and 5 to 17 two ticks longer.
  logic [17:4]  late_1;
  logic [17:5]  late_2;
  logic [17:6]  skew_1;
  logic [17:8]  skew_2;
  logic [17:10] skew_3;
  logic [17:12] skew_4;
  logic [17:14] skew_5;
  logic [17:16] skew_6;

  ncm_pipe_reg #(
    .WIDTH (27)
  ) u_late (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({bits_q, late_1[17:5]}),
    .q           ({late_1, late_2})
  );

  assign direction[4] = late_1[4];
  assign direction[5] = late_2[5];

  ncm_pipe_reg #(
    .WIDTH (42)
  ) u_skew (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({late_2[17:6], skew_1[17:8], skew_2[17:10], skew_3[17:12], skew_4[17:14], skew_5[17:16]}),
    .q           ({skew_1, skew_2, skew_3, skew_4, skew_5, skew_6})
  );

  assign direction[7:6]   = skew_1[7:6];
  assign direction[9:8]   = skew_2[9:8];
  assign direction[11:10] = skew_3[11:10];
  assign direction[13:12] = skew_4[13:12];
  assign direction[15:14] = skew_5[15:14];
  assign direction[17:16] = skew_6;

endmodule
