// ============================================================================
// ncm_regs.sv : core-domain registers and cell table
// ============================================================================

module ncm_regs (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              stage_en,
  input  logic              scan_en,
  input  logic              bridge_req,
  input  logic [9:0]        bridge_addr,
  input  logic              bridge_write,
  input  logic [31:0]       bridge_wdata,
  output logic              bridge_ack_n,
  output logic [31:0]       bridge_rdata,
  input  logic              frame_error,
  input  logic              align_error,
  input  logic              conflict,
  input  logic              symbol_started,
  input  logic              symbol_retired,
  input  logic [15:0]       symbol_cycles,
  input  logic              preload,
  input  logic [3:0]        preload_cell,
  output logic [3:0][8:0]   serv_pci,
  output logic [15:0]       cell_enable,
  output logic [15:0][1:0]  cell_carrier,
  output logic [15:0][2:0]  cell_kf,
  output logic [15:0][8:0]  cell_pci,
  output logic [15:0][15:0] cell_step,
  output logic [15:0]       cell_restart
);

  // ---------------------------------------------------------------------------
  // Register map, word addresses
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE       = 32'h4E434D01;
  localparam logic [9:0]  ID             = 10'h000;
  localparam logic [9:0]  STATUS         = 10'h002;
  localparam logic [9:0]  SYM_CYCLES     = 10'h008;
  localparam logic [9:0]  SYM_CYCLES_MAX = 10'h009;
  localparam logic [9:0]  CONFLICTS      = 10'h00A;
  localparam logic [9:0]  SYMBOLS        = 10'h00B;

  // SERV_PCI at words 4 to 7, the cell table at words 64 to 95
  localparam logic [7:0]  SERV_PCI_WORDS = 8'h01;
  localparam logic [4:0]  CELL_WORDS     = 5'b00010;

  // ---------------------------------------------------------------------------
  // Bridge, core side
  // ---------------------------------------------------------------------------

  logic request;
  logic access;
  logic write;

  ncm_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (bridge_req),
    .q     (request)
  );

  // One access per request, with address and data stable since it rose
  assign access = request & bridge_ack_n;
  assign write  = access & bridge_write;

  // The acknowledge is sent active low, so that the fabric side reads it
  // as still high while its synchronizer comes out of reset
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bridge_ack_n <= 1'b1;
    end else begin
      bridge_ack_n <= ~request;
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic        write_status;
  logic        write_serv;
  logic        write_max;
  logic        write_conflicts;
  logic        write_symbols;
  logic        write_cell;
  logic [3:0]  entry;

  assign write_status    = write & (bridge_addr == STATUS);
  assign write_serv      = write & (bridge_addr[9:2] == SERV_PCI_WORDS);
  assign write_max       = write & (bridge_addr == SYM_CYCLES_MAX);
  assign write_conflicts = write & (bridge_addr == CONFLICTS);
  assign write_symbols   = write & (bridge_addr == SYMBOLS);
  assign write_cell      = write & (bridge_addr[9:5] == CELL_WORDS);
  assign entry           = bridge_addr[4:1];

  // ---------------------------------------------------------------------------
  // Status and counters
  // ---------------------------------------------------------------------------

  logic        status_frame;
  logic        status_align;
  logic [15:0] cycles;
  logic [15:0] cycles_max;
  logic [31:0] conflicts;
  logic [31:0] symbols;

  // A clear wins over a count
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cycles     <= '0;
      cycles_max <= '0;
      conflicts  <= '0;
    end else begin
      if (symbol_retired) begin
        cycles <= symbol_cycles;
      end
      if (write_max) begin
        cycles_max <= '0;
      end else if (symbol_retired && symbol_cycles > cycles_max) begin
        cycles_max <= symbol_cycles;
      end
      if (write_conflicts) begin
        conflicts <= '0;
      end else if (conflict) begin
        conflicts <= conflicts + 32'd1;
      end
    end
  end

  // Status flags
  // The error events hold in a tick, and pipe_en is kept off the data pins.
  // Each flag is the difference of an event bit on the tick clock and a
  // clear bit on the free clock. An event in the cycle of a clear still
  // wins, because it then inverts the event bit.
  logic [1:0] status_event;
  logic [1:0] status_clear;
  logic [1:0] status_hit;
  logic [1:0] status_wipe;
  logic       tick_clk;

  assign status_hit  = {align_error, frame_error};
  assign status_wipe = {2{write_status}} & bridge_wdata[1:0];

  ncm_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (!rst_sync_n) begin
      status_event <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (status_hit[f]) begin
          status_event[f] <= status_wipe[f] ? ~status_event[f] : ~status_clear[f];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status_clear <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (status_wipe[f]) begin
          status_clear[f] <= status_event[f];
        end
      end
    end
  end

  assign {status_align, status_frame} = status_event ^ status_clear;

  // Symbol count
  // symbol_started holds in a tick, so the count runs on the tick clock.
  // The clear wins and opens the gate for itself.
  logic symbols_clk;

  ncm_clock_gate u_symbols_gate (
    .clk         (clk),
    .enable      (stage_en | write_symbols),
    .test_enable (scan_en),
    .gated_clk   (symbols_clk)
  );

  always_ff @(posedge symbols_clk) begin
    if (!rst_sync_n) begin
      symbols <= '0;
    end else if (write_symbols) begin
      symbols <= '0;
    end else if (symbol_started) begin
      symbols <= symbols + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Serving cells and cell table
  // ---------------------------------------------------------------------------

  // These registers load from AHB writes alone, so each word has a clock
  // gate of its own that the word's write strobe opens. A reset opens every
  // gate, as it does stage_en, so that the registers see it.
  for (genvar c = 0; c < 4; c++) begin : g_serv
    logic serv_load;
    logic serv_clk;

    assign serv_load = write_serv & (bridge_addr[1:0] == 2'(c));

    ncm_clock_gate u_gate (
      .clk         (clk),
      .enable      (serv_load | ~rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (serv_clk)
    );

    always_ff @(posedge serv_clk) begin
      if (!rst_sync_n) begin
        serv_pci[c] <= '0;
      end else begin
        serv_pci[c] <= bridge_wdata[8:0];
      end
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_cell
    logic cfg_load;
    logic step_load;
    logic cfg_clk;
    logic step_clk;

    assign cfg_load  = write_cell & (entry == 4'(e)) & ~bridge_addr[0];
    assign step_load = write_cell & (entry == 4'(e)) & bridge_addr[0];

    ncm_clock_gate u_cfg_gate (
      .clk         (clk),
      .enable      (cfg_load | ~rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk)
    );

    ncm_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (step_load | ~rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge cfg_clk) begin
      if (!rst_sync_n) begin
        cell_enable[e]  <= 1'b0;
        cell_carrier[e] <= '0;
        cell_kf[e]      <= '0;
        cell_pci[e]     <= '0;
      end else begin
        cell_enable[e]  <= bridge_wdata[0];
        cell_carrier[e] <= bridge_wdata[2:1];
        cell_kf[e]      <= bridge_wdata[6:4];
        cell_pci[e]     <= bridge_wdata[24:16];
      end
    end

    always_ff @(posedge step_clk) begin
      if (!rst_sync_n) begin
        cell_step[e] <= '0;
      end else begin
        cell_step[e] <= bridge_wdata[15:0];
      end
    end
  end

  // Restart flags
  // As with the status flags, a flag is the difference of a write bit and a
  // preload bit on the tick clock. A write in the preload cycle holds the
  // preload bit, which keeps the flag for the next pass. The write bits share
  // one clock gate, which any cell-table write opens, and the entry selects
  // the bit on the data pins.
  logic [15:0] restart_written;
  logic [15:0] restart_taken;
  logic        written_clk;

  ncm_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (write_cell | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (!rst_sync_n) begin
      restart_written <= '1;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (entry == 4'(e)) begin
          restart_written[e] <= ~restart_taken[e];
        end
      end
    end
  end

  always_ff @(posedge tick_clk) begin
    if (!rst_sync_n) begin
      restart_taken <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (preload && preload_cell == 4'(e) && !(write_cell && entry == 4'(e))) begin
          restart_taken[e] <= restart_written[e];
        end
      end
    end
  end

  assign cell_restart = restart_written ^ restart_taken;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (bridge_addr[9:5] == CELL_WORDS) begin
      if (bridge_addr[0]) begin
        read_value[15:0] = cell_step[entry];
      end else begin
        read_value[0]     = cell_enable[entry];
        read_value[2:1]   = cell_carrier[entry];
        read_value[6:4]   = cell_kf[entry];
        read_value[24:16] = cell_pci[entry];
      end
    end else if (bridge_addr[9:2] == SERV_PCI_WORDS) begin
      read_value[8:0] = serv_pci[bridge_addr[1:0]];
    end else begin
      case (bridge_addr)
        ID:             read_value = ID_VALUE;
        STATUS:         read_value[1:0] = {status_align, status_frame};
        SYM_CYCLES:     read_value[15:0] = cycles;
        SYM_CYCLES_MAX: read_value[15:0] = cycles_max;
        CONFLICTS:      read_value = conflicts;
        SYMBOLS:        read_value = symbols;
        default:        read_value = 32'd0;
      endcase
    end
  end

  // Held while the acknowledge is high, so the fabric side can sample it
  always_ff @(posedge clk) begin
    if (access) begin
      bridge_rdata <= read_value;
    end
  end

endmodule
