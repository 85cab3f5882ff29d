// ============================================================================
// seq_miter.sv : sequencer against its next_load mutant
// ============================================================================

module seq_miter (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic [15:0]       cell_enable,
  input  logic [15:0][1:0]  cell_carrier,
  input  logic [15:0][2:0]  cell_kf,
  input  logic [15:0][8:0]  cell_pci,
  input  logic [15:0][15:0] cell_step,
  input  logic [15:0]       cell_restart,
  input  logic              read_full,
  input  logic [1:0]        read_carrier,
  input  logic [4:0]        read_slot,
  input  logic [3:0]        read_symbol,
  input  logic [39:0]       read_rssi,
  input  logic              read_rssi_sat,
  input  logic              symbol_retired
);

  // Every register sits behind a stage_en gate, so the miter runs on ticks
  // with the gates held open
  localparam int OUTPUTS = 1 + 4 + 1 + 1 + 9 + 16 + 1 + 1 + 1 + 10 + 3 + 1 + 1 + 1 + 1 + 4 + 2 + 5 + 4 + 40 + 1;

  logic [OUTPUTS-1:0] observed;
  logic [OUTPUTS-1:0] observed_mutant;

  ncm_seq u_design (
    .clk (clk), .rst_sync_n (rst_sync_n), .stage_en (1'b1), .scan_en (1'b0),
    .cell_enable (cell_enable), .cell_carrier (cell_carrier), .cell_kf (cell_kf),
    .cell_pci (cell_pci), .cell_step (cell_step), .cell_restart (cell_restart),
    .preload (observed[0]), .preload_cell (observed[4:1]),
    .read_full (read_full), .read_carrier (read_carrier), .read_slot (read_slot),
    .read_symbol (read_symbol), .read_rssi (read_rssi), .read_rssi_sat (read_rssi_sat),
    .free (observed[5]), .symbol_retired (symbol_retired),
    .re_valid (observed[6]), .re_k (observed[15:7]), .re_step (observed[31:16]),
    .re_chip_a (observed[32]), .re_chip_b (observed[33]), .re_first (observed[34]),
    .re_pair_addr (observed[44:35]), .re_kf (observed[47:45]), .re_restart (observed[48]),
    .re_cell_last (observed[49]), .re_symbol_last (observed[50]), .re_symbol_first (observed[51]),
    .re_cell (observed[55:52]), .re_carrier (observed[57:56]), .re_slot (observed[62:58]),
    .re_symbol (observed[66:63]), .re_rssi (observed[106:67]), .re_rssi_sat (observed[107])
  );

  ncm_seq_mutant u_mutant (
    .clk (clk), .rst_sync_n (rst_sync_n), .stage_en (1'b1), .scan_en (1'b0),
    .cell_enable (cell_enable), .cell_carrier (cell_carrier), .cell_kf (cell_kf),
    .cell_pci (cell_pci), .cell_step (cell_step), .cell_restart (cell_restart),
    .preload (observed_mutant[0]), .preload_cell (observed_mutant[4:1]),
    .read_full (read_full), .read_carrier (read_carrier), .read_slot (read_slot),
    .read_symbol (read_symbol), .read_rssi (read_rssi), .read_rssi_sat (read_rssi_sat),
    .free (observed_mutant[5]), .symbol_retired (symbol_retired),
    .re_valid (observed_mutant[6]), .re_k (observed_mutant[15:7]), .re_step (observed_mutant[31:16]),
    .re_chip_a (observed_mutant[32]), .re_chip_b (observed_mutant[33]), .re_first (observed_mutant[34]),
    .re_pair_addr (observed_mutant[44:35]), .re_kf (observed_mutant[47:45]), .re_restart (observed_mutant[48]),
    .re_cell_last (observed_mutant[49]), .re_symbol_last (observed_mutant[50]), .re_symbol_first (observed_mutant[51]),
    .re_cell (observed_mutant[55:52]), .re_carrier (observed_mutant[57:56]), .re_slot (observed_mutant[62:58]),
    .re_symbol (observed_mutant[66:63]), .re_rssi (observed_mutant[106:67]), .re_rssi_sat (observed_mutant[107])
  );

  // A search that found no entry in the previous tick
  logic missed;
  logic started;

  initial begin
    missed  = 1'b0;
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    missed  <= rst_sync_n && u_design.phase == 2'd1 && !u_design.found;
    started <= 1'b1;
  end

  always_comb begin
    // The first cycle is a reset, as after power-up
    if (!started) assume (!rst_sync_n);

    // The buffer after a missed symbol is never full in the next tick: it was
    // freed by the last RE read of the symbol before, and its 300 beats take
    // longer to capture than that symbol takes to drain
    if (missed) assume (!read_full);

    assert (observed == observed_mutant);
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // The mutant loads entry 0 into the next-cell register and starts the
  // Gold generator on it after a miss. Both are loaded again by the next
  // search that finds an entry, ahead of any use.
  logic        waiting;
  logic        running_next;
  logic [32:0] next_state;
  logic [32:0] next_state_mutant;

  assign waiting           = u_design.phase == 2'd2;
  assign running_next      = u_design.phase == 2'd3 && u_design.next_found;
  assign next_state        = {u_design.next_cell, u_design.next_pci, u_design.next_step, u_design.next_kf, u_design.next_restart};
  assign next_state_mutant = {u_mutant.next_cell, u_mutant.next_pci, u_mutant.next_step, u_mutant.next_kf, u_mutant.next_restart};

  always_comb begin
    assert (u_design.phase == u_mutant.phase);
    assert (u_design.count == u_mutant.count);
    assert (u_design.next_found == u_mutant.next_found);
    assert (u_design.first_cell == u_mutant.first_cell);
    assert (u_design.re_valid == u_mutant.re_valid);
    assert (u_design.draining == u_mutant.draining);
    assert (u_design.cur_cell == u_mutant.cur_cell);
    assert (u_design.cur_offset0 == u_mutant.cur_offset0);
    assert (u_design.cur_offset1 == u_mutant.cur_offset1);
    assert (u_design.cur_base == u_mutant.cur_base);
    assert (u_design.u_rsgen.x1 == u_mutant.u_rsgen.x1);
    assert (u_design.u_rsgen.x2 == u_mutant.u_rsgen.x2);
    if (u_design.phase == 2'd3) assert (u_design.count <= 7'd103);
    if (u_design.phase == 2'd3 && !u_design.next_found) assert (u_design.count <= 7'd99);
    if (waiting || running_next) assert (next_state == next_state_mutant);
    if (waiting || (running_next && u_design.count >= 7'd1)) begin
      assert (u_design.u_rsgen.slot_factor_q == u_mutant.u_rsgen.slot_factor_q);
      assert (u_design.u_rsgen.cell_factor_q == u_mutant.u_rsgen.cell_factor_q);
    end
    if ((waiting && !u_design.u_rsgen.factor_valid) || (running_next && u_design.count >= 7'd2))
      assert (u_design.u_rsgen.c_init_q == u_mutant.u_rsgen.c_init_q);
    if ((waiting && u_design.u_rsgen.ready) || (running_next && u_design.count >= 7'd3))
      assert (u_design.u_rsgen.x2_pending == u_mutant.u_rsgen.x2_pending);
    if (waiting) begin
      assert (u_design.u_rsgen.factor_valid == u_mutant.u_rsgen.factor_valid);
      assert (u_design.u_rsgen.c_init_valid == u_mutant.u_rsgen.c_init_valid);
      assert (u_design.u_rsgen.ready == u_mutant.u_rsgen.ready);
    end
  end

endmodule
