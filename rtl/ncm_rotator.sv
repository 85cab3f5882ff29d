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

  // Direction input register
  logic [1:0]  quadrant_q;
  logic [17:1] direction_q;

  ncm_pipe_reg #(
    .WIDTH (19)
  ) u_direction (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({quadrant, direction}),
    .q           ({quadrant_q, direction_q})
  );

  // Quadrant turn
  // quadrant_q already holds the chip, the quadrant and micro-rotation 0,
  // whose product is 2 j^p, so only a swap and a negation are left.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [16:0] turned_i;
  logic signed [16:0] turned_q;

  assign sample_i = sample[31:16];
  assign sample_q = sample[15:0];

  always_comb begin
    case (quadrant_q)
      2'd0: begin
        turned_i = sample_i;
        turned_q = sample_q;
      end
      2'd1: begin
        turned_i = -sample_q;
        turned_q = sample_i;
      end
      2'd2: begin
        turned_i = -sample_i;
        turned_q = -sample_q;
      end
      default: begin
        turned_i = sample_q;
        turned_q = -sample_i;
      end
    endcase
  end

  // Micro-rotation 1
  // x1 and y1 are even, so sh_1 is exact and returns the turned value.
  logic signed [17:0] x_value [2:18];
  logic signed [17:0] y_value [2:18];
  logic signed [17:0] x_first;
  logic signed [17:0] y_first;

  assign x_first = direction_q[1] ? 18'(turned_i * 2) - turned_q : 18'(turned_i * 2) + turned_q;
  assign y_first = direction_q[1] ? 18'(turned_q * 2) + turned_i : 18'(turned_q * 2) - turned_i;

  ncm_pipe_reg #(
    .WIDTH (36)
  ) u_first (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({x_first, y_first}),
    .q           ({x_value[2], y_value[2]})
  );

  // Micro-rotations 2 to 17, two per tick
  // sh_i(v) = (v >>> i) + v[i-1], and the subtraction of it is folded into
  // one adder as the inverted operand plus the inverted rounding bit.
  for (genvar i = 2; i <= 17; i++) begin : g_micro
    localparam bit REGISTERED = (i % 2) == 1;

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
