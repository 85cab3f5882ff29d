// ============================================================================
// ncm_seq.sv : cell-table walk and RE sequencer
// ============================================================================

module ncm_seq (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              stage_en,
  input  logic              scan_en,
  input  logic [15:0]       cell_enable,
  input  logic [15:0][1:0]  cell_carrier,
  input  logic [15:0][2:0]  cell_kf,
  input  logic [15:0][8:0]  cell_pci,
  input  logic [15:0][15:0] cell_step,
  input  logic [15:0]       cell_restart,
  output logic              preload,
  output logic [3:0]        preload_cell,
  input  logic              read_full,
  input  logic [1:0]        read_carrier,
  input  logic [4:0]        read_slot,
  input  logic [3:0]        read_symbol,
  input  logic [39:0]       read_rssi,
  input  logic              read_rssi_sat,
  output logic              free,
  input  logic              symbol_retired,
  output logic              re_valid,
  output logic [8:0]        re_k,
  output logic [15:0]       re_step,
  output logic              re_chip_a,
  output logic              re_chip_b,
  output logic              re_first,
  output logic [9:0]        re_pair_addr,
  output logic [2:0]        re_kf,
  output logic              re_restart,
  output logic              re_cell_last,
  output logic              re_symbol_last,
  output logic              re_symbol_first,
  output logic [3:0]        re_cell,
  output logic [1:0]        re_carrier,
  output logic [4:0]        re_slot,
  output logic [3:0]        re_symbol,
  output logic [39:0]       re_rssi,
  output logic              re_rssi_sat
);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    WAIT_GOLD,
    RUN
  } phase_t;

  // RE ticks of a cell, then the gap before the next cell
  localparam int CELL_RES   = 100;
  localparam int CELL_TICKS = 104;

  phase_t     phase;
  logic [6:0] count;
  logic       next_found;
  logic       first_cell;
  logic       draining;

  // ---------------------------------------------------------------------------
  // Cell search and preload
  // ---------------------------------------------------------------------------

  logic       searching;
  logic [4:0] search_base;
  logic       found;
  logic [3:0] found_cell;
  logic [3:0] cur_cell;

  // The first search of a symbol starts at entry 0, later ones after the
  // current cell in the tick that its first RE is registered
  assign searching   = (phase == SEARCH) | (phase == RUN && count == 7'd0);
  assign search_base = (phase == SEARCH) ? 5'd0 : {1'b0, cur_cell} + 5'd1;

  always_comb begin
    found      = 1'b0;
    found_cell = 4'd0;
    for (int e = 15; e >= 0; e--) begin
      if (cell_enable[e] && cell_carrier[e] == read_carrier && 5'(e) >= search_base) begin
        found      = 1'b1;
        found_cell = 4'(e);
      end
    end
  end

  // The cell table takes the preload on its tick clock
  assign preload      = searching & found;
  assign preload_cell = found_cell;

  logic        next_load;
  logic [3:0]  next_cell;
  logic [8:0]  next_pci;
  logic [15:0] next_step;
  logic [2:0]  next_kf;
  logic        next_restart;
  logic [2:0]  entry_kf;

  assign next_load = searching & found;

  // kf of 5 to 7 acts as 4
  assign entry_kf = cell_kf[found_cell][2] ? 3'd4 : cell_kf[found_cell];

  ncm_pipe_reg #(
    .WIDTH (33)
  ) u_next (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (next_load ? {found_cell, cell_pci[found_cell], cell_step[found_cell], entry_kf, cell_restart[found_cell]}
                            : {next_cell, next_pci, next_step, next_kf, next_restart}),
    .q           ({next_cell, next_pci, next_step, next_kf, next_restart})
  );

  // ---------------------------------------------------------------------------
  // Neighbor-cell chips
  // ---------------------------------------------------------------------------

  logic       switch_cell;
  logic       gold_ready;
  logic       gold_advance;
  logic [3:0] chips;

  assign gold_advance = (phase == RUN) && count < 7'(CELL_RES) && count[1:0] == 2'd3;

  ncm_rsgen u_rsgen (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .stage_en   (stage_en),
    .scan_en    (scan_en),
    .start      (next_load),
    .pci        (cell_pci[found_cell]),
    .slot       (read_slot),
    .symbol     (read_symbol),
    .load       (switch_cell),
    .advance    (gold_advance),
    .ready      (gold_ready),
    .chips      (chips)
  );

  // ---------------------------------------------------------------------------
  // Current cell
  // ---------------------------------------------------------------------------

  logic [3:0] shift;
  logic [2:0] shift_far;
  logic [2:0] offset_near;
  logic [2:0] offset_far;
  logic [2:0] offset0;
  logic [2:0] offset1;
  logic [7:0] cell_base;
  logic [2:0] cur_offset0;
  logic [2:0] cur_offset1;
  logic [7:0] cur_base;

  // v_shift and v_shift + 3, both mod 6
  assign shift     = 4'(next_pci % 9'd6);
  assign shift_far = (shift >= 4'd3) ? 3'(shift - 4'd3) : 3'(shift + 4'd3);

  // Port 0 has v = 0 in symbol 0 and v = 3 elsewhere, port 1 the other one
  assign offset_near = shift[2:0];
  assign offset_far  = shift_far;
  assign offset0     = (read_symbol == 4'd0) ? offset_near : offset_far;
  assign offset1     = (read_symbol == 4'd0) ? offset_far : offset_near;

  // Thirteen filter-state words per entry
  assign cell_base = ({4'd0, next_cell} << 3) + ({4'd0, next_cell} << 2) + {4'd0, next_cell};

  ncm_pipe_reg #(
    .WIDTH (38)
  ) u_current (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (switch_cell ? {next_cell, next_step, next_kf, next_restart, offset0, offset1, cell_base}
                              : {cur_cell, re_step, re_kf, re_restart, cur_offset0, cur_offset1, cur_base}),
    .q           ({cur_cell, re_step, re_kf, re_restart, cur_offset0, cur_offset1, cur_base})
  );

  assign re_cell = cur_cell;

  // ---------------------------------------------------------------------------
  // Phase and RE counter
  // ---------------------------------------------------------------------------

  phase_t     phase_next;
  logic [6:0] count_next;
  logic       first_cell_next;
  logic       last_cell;

  assign last_cell = ~next_found;

  always_comb begin
    phase_next      = phase;
    count_next      = count + 7'd1;
    first_cell_next = first_cell;
    switch_cell     = 1'b0;
    case (phase)
      IDLE: begin
        if (read_full && !draining) begin
          phase_next = SEARCH;
        end
      end
      SEARCH: begin
        phase_next = found ? WAIT_GOLD : IDLE;
      end
      WAIT_GOLD: begin
        if (gold_ready) begin
          phase_next      = RUN;
          first_cell_next = 1'b1;
          switch_cell     = 1'b1;
        end
      end
      default: begin
        if (count == 7'(CELL_TICKS - 1)) begin
          first_cell_next = 1'b0;
          switch_cell     = 1'b1;
        end else if (count == 7'(CELL_RES - 1) && last_cell) begin
          phase_next = IDLE;
        end
      end
    endcase
    if (switch_cell) begin
      count_next = 7'd0;
    end
  end

  logic control_clk;

  ncm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_sync_n) begin
      phase      <= IDLE;
      count      <= 7'd0;
      next_found <= 1'b0;
      first_cell <= 1'b0;
      re_valid   <= 1'b0;
    end else begin
      phase      <= phase_next;
      count      <= count_next;
      first_cell <= first_cell_next;
      re_valid   <= (phase == RUN) && count < 7'(CELL_RES);
      if (searching) begin
        next_found <= found;
      end
    end
  end

  // Cleared by the filter-state write of the last pair, which may retire in a
  // stall cycle, so this flag is clocked in ticks and in that cycle. The
  // clear wins, so the set needs no pipe_en.
  logic drain_clk;

  ncm_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (stage_en | symbol_retired),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_sync_n) begin
      draining <= 1'b0;
    end else if (symbol_retired) begin
      draining <= 1'b0;
    end else if (phase == WAIT_GOLD && gold_ready) begin
      draining <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // RE registers
  // ---------------------------------------------------------------------------

  logic [4:0] rb;
  logic       port;
  logic       second;
  logic [3:0] offset;
  logic [8:0] k;
  logic [1:0] bank;
  logic [7:0] address;

  assign rb     = count[6:2];
  assign port   = count[1];
  assign second = count[0];

  // k = 12 rb + 6 i + ((v + v_shift) mod 6)
  assign offset  = {1'b0, port ? cur_offset1 : cur_offset0} + (second ? 4'd6 : 4'd0);
  assign k       = ({4'd0, rb} << 3) + ({4'd0, rb} << 2) + {5'd0, offset};

  // bank = (rb + 2 port) mod 4, address = 13 c + (rb div 2)
  assign bank    = {rb[1] ^ port, rb[0]};
  assign address = cur_base + {4'd0, rb[4:1]};

  ncm_pipe_reg #(
    .WIDTH (25)
  ) u_re (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({k,
                   second ? chips[2] : chips[0],
                   second ? chips[3] : chips[1],
                   ~second,
                   bank,
                   address,
                   count == 7'(CELL_RES - 1),
                   count == 7'(CELL_RES - 1) && last_cell,
                   count == 7'd0 && first_cell}),
    .q           ({re_k,
                   re_chip_a,
                   re_chip_b,
                   re_first,
                   re_pair_addr,
                   re_cell_last,
                   re_symbol_last,
                   re_symbol_first})
  );

  // ---------------------------------------------------------------------------
  // Symbol context and buffer release
  // ---------------------------------------------------------------------------

  assign re_carrier  = read_carrier;
  assign re_slot     = read_slot;
  assign re_symbol   = read_symbol;
  assign re_rssi     = read_rssi;
  assign re_rssi_sat = read_rssi_sat;

  // Freed after its last RE read, or at once when no entry matches. The
  // symbol store takes it on its tick clock.
  assign free = (re_valid & re_symbol_last) | (phase == SEARCH && !found);

endmodule
