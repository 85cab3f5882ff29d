// ============================================================================
// ncm_divider.sv : radix-2 sequential divider for RSRQ
// ============================================================================

module ncm_divider (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        stage_en,
  input  logic        scan_en,
  input  logic        start,
  input  logic [39:0] dividend,
  input  logic [39:0] divisor,
  output logic [15:0] quotient,
  output logic        done
);

  // ==========================================================================
  // Step control
  // ==========================================================================

  // The start step compares RSRP with RSSI for saturation, which also covers
  // RSSI = 0, and forms the first bit of floor(2^17 RSRP / RSSI) beside it.
  // Steps 1 to 16 form the other bits. done rises with the last step,
  // because report beat 0 carries no quotient.
  localparam logic [4:0] STEPS = 5'd16;

  logic       control_clk;
  logic [4:0] count;
  logic       busy;

  assign busy = count != 5'd0;

  ncm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_sync_n) begin
      count <= 5'd0;
      done  <= 1'b0;
    end else begin
      if (start) begin
        count <= 5'd1;
      end else if (busy) begin
        count <= (count == STEPS) ? 5'd0 : count + 5'd1;
      end
      done <= count == STEPS - 5'd1;
    end
  end

  // ==========================================================================
  // Restoring step
  // ==========================================================================

  logic [40:0] candidate;
  logic [41:0] difference;
  logic        fits;
  logic        at_least;
  logic [39:0] remainder;
  logic [16:0] bits;
  logic        saturated;

  assign candidate  = busy ? {remainder, 1'b0} : {dividend, 1'b0};
  assign difference = {1'b0, candidate} - {2'b00, divisor};
  assign at_least   = dividend >= divisor;
  assign fits       = ~difference[41];

  ncm_pipe_reg #(
    .WIDTH (58)
  ) u_step (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({fits ? difference[39:0] : candidate[39:0],
                   (busy | start) ? {bits[15:0], fits} : bits,
                   start ? at_least : saturated}),
    .q           ({remainder, bits, saturated})
  );

  // ==========================================================================
  // Rounding
  // ==========================================================================

  // (bits + 1) >> 1 overflows only for bits = 2^17 - 1, which saturates too.
  assign quotient = (saturated || (&bits)) ? 16'hFFFF : bits[16:1] + 16'(bits[0]);

endmodule
