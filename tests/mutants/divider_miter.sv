// ============================================================================
// divider_miter.sv : RSRQ divider against its step-count mutant
// ============================================================================

module divider_miter (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        start,
  input  logic [39:0] dividend,
  input  logic [39:0] divisor
);

  // Every register of the divider and of the report's beat flag sits behind
  // a stage_en gate, so a stall freezes them all. The miter runs on ticks
  // alone, with stage_en and the gates held open.
  logic [15:0] quotient;
  logic [15:0] quotient_mutant;
  logic        done;
  logic        done_mutant;

  ncm_divider u_design (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .stage_en   (1'b1),
    .scan_en    (1'b0),
    .start      (start),
    .dividend   (dividend),
    .divisor    (divisor),
    .quotient   (quotient),
    .done       (done)
  );

  ncm_divider_mutant u_mutant (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .stage_en   (1'b1),
    .scan_en    (1'b0),
    .start      (start),
    .dividend   (dividend),
    .divisor    (divisor),
    .quotient   (quotient_mutant),
    .done       (done_mutant)
  );

  // Report beat 1 flag, as in ncm_report
  logic second_beat;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) second_beat <= 1'b0;
    else             second_beat <= done;
  end

  // Ticks since the last start, saturating
  logic [4:0] since;
  logic       started;

  always_ff @(posedge clk) begin
    if (start) since <= 5'd0;
    else if (since != 5'd31) since <= since + 5'd1;
  end

  initial begin
    since   = 5'd31;
    started = 1'b0;
  end

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    // The first cycle is a reset, as after power-up
    if (!started) assume (!rst_sync_n);

    // RSRP of two cells is at least 104 ticks apart, so 18 is a loose bound
    if (start) assume (since >= 5'd17);

    // rsrq reaches the port only in beat 1, done feeds the beat push
    assert (done == done_mutant);
    if (second_beat) assert (quotient == quotient_mutant);
  end

  // ==========================================================================
  // Step invariants
  // ==========================================================================

  // The two copies run in step until the mutant's extra count of 17. Its
  // extra step leaves remainder and bits apart while both are idle, and a
  // start shifts the old bits out, one more low bit agreeing each step.
  logic [4:0]  count;
  logic [4:0]  count_mutant;
  logic [16:0] bits_apart;
  logic [16:0] low_bits;

  assign count        = u_design.count;
  assign count_mutant = u_mutant.count;
  assign bits_apart   = u_design.bits ^ u_mutant.bits;
  assign low_bits     = 17'((18'd1 << count) - 18'd1);

  always_comb begin
    assert (count <= 5'd16);
    assert (count_mutant == count || (count == 5'd0 && count_mutant == 5'd17));
    assert (u_design.saturated == u_mutant.saturated);
    assert (done == (count == 5'd16));
    if (second_beat) assert (count_mutant == 5'd17);
    if (count != 5'd0) assert (since == count - 5'd1);
    if (count_mutant == 5'd17) assert (since == 5'd16);
    if (count != 5'd0) assert (u_design.remainder == u_mutant.remainder);
    if (count != 5'd0) assert ((bits_apart & low_bits) == 17'd0);
    if (count_mutant == 5'd17) assert (bits_apart == 17'd0);
  end

  // The mutant's extra step and a later start are reachable
  always_comb begin
    cover (second_beat && rst_sync_n);
    cover (count == 5'd1 && bits_apart != 17'd0);
  end

endmodule
