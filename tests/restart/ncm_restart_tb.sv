// ============================================================================
// ncm_restart_tb.sv : restart flags with the last write held
// ============================================================================

module ncm_restart_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ncm_model_pkg::*;

  localparam int ROUND_CELLS   = 3;
  localparam int ROUND_SYMBOLS = 3;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  class restart_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction
  endclass

  // ==========================================================================
  // Stream source
  // ==========================================================================

  class restart_source;
    ncm_frame frames [$];
    int       beat = 0;

    function bit busy();
      return frames.size() > 0;
    endfunction

    function logic [127:0] data();
      return frames[0].data[beat];
    endfunction

    function logic [12:0] user();
      return frames[0].user[beat];
    endfunction

    function bit last();
      return beat == frames[0].length() - 1;
    endfunction

    function void accept();
      beat++;
      if (beat == frames[0].length()) begin
        void'(frames.pop_front());
        beat = 0;
      end
    endfunction
  endclass

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real          clk_period  = 0.888;
  real          hclk_period = 2.5;
  logic         clk         = 1'b0;
  logic         hclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         hresetn     = 1'b0;

  logic [127:0] sym_tdata   = '0;
  logic [12:0]  sym_tuser   = '0;
  logic         sym_tlast   = 1'b0;
  logic         sym_tvalid  = 1'b0;
  logic         sym_tready;
  logic [127:0] est_tdata   = '0;
  logic [1:0]   est_tuser   = '0;
  logic         est_tlast   = 1'b0;
  logic         est_tvalid  = 1'b0;
  logic         est_tready;
  logic [63:0]  rpt_tdata;
  logic         rpt_tlast;
  logic         rpt_tvalid;
  logic         rpt_tready  = 1'b1;

  logic         hsel        = 1'b0;
  logic [11:0]  haddr       = '0;
  logic [1:0]   htrans      = 2'b00;
  logic         hwrite      = 1'b0;
  logic [2:0]   hsize       = 3'd2;
  logic [31:0]  hwdata      = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  ncm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .sym_tdata  (sym_tdata),
    .sym_tuser  (sym_tuser),
    .sym_tlast  (sym_tlast),
    .sym_tvalid (sym_tvalid),
    .sym_tready (sym_tready),
    .est_tdata  (est_tdata),
    .est_tuser  (est_tuser),
    .est_tlast  (est_tlast),
    .est_tvalid (est_tvalid),
    .est_tready (est_tready),
    .rpt_tdata  (rpt_tdata),
    .rpt_tlast  (rpt_tlast),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tready (rpt_tready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string         last_word;
  int            seed;
  restart_random rng;
  ncm_model      model;
  ncm_joiner     joiner;
  restart_source sym_src;
  restart_source est_src;
  ncm_frame      sym_monitor;
  ncm_frame      est_monitor;

  int            errors         = 0;
  longint        cycle          = 0;
  longint        beats_received = 0;
  int            sym_tag        = 0;
  int            est_tag        = 0;
  int            rounds_done    = 0;
  real           watchdog_us    = 100.0;

  // Neighbor amplitude of each entry, and the passes each cell made this round
  real           neighbor [CELLS];
  int            passes   [CELLS];

  function automatic void fail(string message);
    errors++;
    if (errors <= 100) $display("ERROR [%0t ps, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  function automatic void finish_run();
    errors += model.errors;
    $display("INFO last write %s seed %0d: %0d rounds, %0d report beats, %0d symbols joined, %0d clk cycles",
             last_word, seed, rounds_done, beats_received, joiner.joined, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Symbol generator
  // ==========================================================================

  function automatic int round_real(real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic logic [31:0] cell_cfg_word(bit enable, int carrier, int kf, int pci);
    return {7'd0, 9'(pci), 9'd0, 3'(kf), 1'b0, 2'(carrier), enable};
  endfunction

  // Noise, the serving cell rebuilt exactly from its estimate, and every
  // enabled neighbor of the carrier with its phase slope
  task automatic send_symbol(int carrier, int slot, int symbol);
    real              y_re   [SUBCARRIERS][ANTENNAS];
    real              y_im   [SUBCARRIERS][ANTENNAS];
    int               serv_i [SUBCARRIERS][ANTENNAS];
    int               serv_q [SUBCARRIERS][ANTENNAS];
    int               est_i  [SUBCARRIERS][ANTENNAS];
    int               est_q  [SUBCARRIERS][ANTENNAS];
    int               base_i [ANTENNAS];
    int               base_q [ANTENNAS];
    int               lane_i_val [ANTENNAS];
    int               lane_q_val [ANTENNAS];
    real              phase  [ANTENNAS];
    logic [CHIPS-1:0] chips;
    ncm_frame         sym_frame;
    ncm_frame         est_frame;
    int               pci;
    int               step;
    int               k;
    int               a;
    int               b;
    real              angle;
    real              amplitude;

    for (int sc = 0; sc < SUBCARRIERS; sc++)
      for (int ant = 0; ant < ANTENNAS; ant++) begin
        y_re[sc][ant]   = 300.0 * (2.0 * rng.uniform() - 1.0);
        y_im[sc][ant]   = 300.0 * (2.0 * rng.uniform() - 1.0);
        serv_i[sc][ant] = 0;
        serv_q[sc][ant] = 0;
        est_i[sc][ant]  = rng.range(-32768, 32767);
        est_q[sc][ant]  = rng.range(-32768, 32767);
      end

    // Serving cell
    pci   = int'(model.serv_pci[carrier]);
    chips = gold_chips(crs_c_init(slot, symbol, pci));
    for (int ant = 0; ant < ANTENNAS; ant++) begin
      angle       = 6.283185307179586 * rng.uniform();
      base_i[ant] = round_real(4000.0 * $cos(angle));
      base_q[ant] = round_real(4000.0 * $sin(angle));
    end
    for (int port = 0; port < 2; port++)
      for (int m = 0; m < PAIRS; m++) begin
        k = crs_k(pci, symbol, port, m);
        a = chip_sign(chips, 2 * m + CHIP_OFFSET);
        b = chip_sign(chips, 2 * m + CHIP_OFFSET + 1);
        for (int ant = 0; ant < ANTENNAS; ant++) begin
          est_i[k][ant]  = sat16(base_i[ant] + rng.range(-40, 40));
          est_q[k][ant]  = sat16(base_q[ant] + rng.range(-40, 40));
          serv_i[k][ant] = a * est_i[k][ant] - b * est_q[k][ant];
          serv_q[k][ant] = a * est_q[k][ant] + b * est_i[k][ant];
        end
      end

    // Neighbor cells
    for (int entry = 0; entry < CELLS; entry++) begin
      if (!model.cell_enabled(entry) || model.cell_carrier(entry) != carrier) continue;
      pci       = model.cell_pci(entry);
      step      = int'(model.cell_step[entry][15:0]);
      chips     = gold_chips(crs_c_init(slot, symbol, pci));
      amplitude = neighbor[entry] / $sqrt(2.0);
      for (int ant = 0; ant < ANTENNAS; ant++) phase[ant] = 6.283185307179586 * rng.uniform();
      for (int port = 0; port < 2; port++)
        for (int m = 0; m < PAIRS; m++) begin
          k = crs_k(pci, symbol, port, m);
          a = chip_sign(chips, 2 * m + CHIP_OFFSET);
          b = chip_sign(chips, 2 * m + CHIP_OFFSET + 1);
          for (int ant = 0; ant < ANTENNAS; ant++) begin
            angle = phase[ant] - 6.283185307179586 * real'((k * step) & 16'hFFFF) / 65536.0;
            y_re[k][ant] += amplitude * (a * $cos(angle) - b * $sin(angle));
            y_im[k][ant] += amplitude * (a * $sin(angle) + b * $cos(angle));
          end
        end
    end

    sym_frame = new();
    est_frame = new();
    for (int sc = 0; sc < SUBCARRIERS; sc++) begin
      for (int ant = 0; ant < ANTENNAS; ant++) begin
        lane_i_val[ant] = sat16(round_real(y_re[sc][ant]) + serv_i[sc][ant]);
        lane_q_val[ant] = sat16(round_real(y_im[sc][ant]) + serv_q[sc][ant]);
      end
      sym_frame.add(pack_lanes(lane_i_val, lane_q_val), {2'(sym_tag), 2'(carrier), 5'(slot), 4'(symbol)});
      for (int ant = 0; ant < ANTENNAS; ant++) begin
        lane_i_val[ant] = est_i[sc][ant];
        lane_q_val[ant] = est_q[sc][ant];
      end
      est_frame.add(pack_lanes(lane_i_val, lane_q_val), 13'(est_tag));
    end
    sym_src.frames.push_back(sym_frame);
    est_src.frames.push_back(est_frame);
    sym_tag = (sym_tag + 1) % 4;
    est_tag = (est_tag + 1) % 4;
  endtask

  // One-beat frame on each stream, discarded after the core reset
  task automatic send_primer();
    ncm_frame frame;
    frame = new();
    frame.add('0, {2'(sym_tag), 11'd0});
    sym_src.frames.push_back(frame);
    frame = new();
    frame.add('0, 13'(est_tag));
    est_src.frames.push_back(frame);
    sym_tag = (sym_tag + 1) % 4;
    est_tag = (est_tag + 1) % 4;
  endtask

  // ==========================================================================
  // Streams and reports
  // ==========================================================================

  always @(negedge clk) begin
    sym_tvalid = rst_n && sym_src.busy();
    if (sym_tvalid) begin
      sym_tdata = sym_src.data();
      sym_tuser = sym_src.user();
      sym_tlast = sym_src.last();
    end
    est_tvalid = rst_n && est_src.busy();
    if (est_tvalid) begin
      est_tdata = est_src.data();
      est_tuser = est_src.user()[1:0];
      est_tlast = est_src.last();
    end
  end

  // Model comparison, and the restart bit of each pass as the specification
  // gives it: set on the first pass after the entry is written, clear after
  function automatic void check_beat(logic [63:0] data, logic last);
    report_beat_t expect_beat;
    int           entry;

    beats_received++;
    if (!last) begin
      entry = int'(data[63:60]);
      if (data[47] !== (passes[entry] == 0))
        fail($sformatf("cell %0d pass %0d of the round has restart %0d, expected %0d",
                       entry, passes[entry], data[47], passes[entry] == 0));
      passes[entry]++;
    end
    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected report beat %h last %0d", data, last));
      return;
    end
    expect_beat = model.expected.pop_front();
    if (expect_beat.data !== data || expect_beat.last !== last)
      fail($sformatf("report beat %0d: expected %h last %0d, got %h last %0d",
                     beats_received - 1, expect_beat.data, expect_beat.last, data, last));
  endfunction

  always @(posedge clk) begin
    ncm_frame frame;
    cycle++;
    if (rst_n) begin
      if (sym_tvalid && sym_tready) begin
        sym_monitor.add(sym_tdata, sym_tuser);
        sym_src.accept();
        if (sym_tlast) begin
          frame       = sym_monitor;
          sym_monitor = new();
          joiner.push_sym(frame);
        end
      end
      if (est_tvalid && est_tready) begin
        est_monitor.add(est_tdata, {11'd0, est_tuser});
        est_src.accept();
        if (est_tlast) begin
          frame       = est_monitor;
          est_monitor = new();
          joiner.push_est(frame);
        end
      end
      if (rpt_tvalid && rpt_tready) check_beat(rpt_tdata, rpt_tlast);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (sym_src.busy() || est_src.busy() || model.expected.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("timeout with %0d report beats missing", model.expected.size()));
        model.expected.delete();
        break;
      end
    end
    wait_cycles(200);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Single transfers only, and haddr keeps its last value between them
  task automatic ahb_access(logic [11:0] addr, bit write, logic [31:0] wdata, output logic [31:0] rdata);
    int waits;

    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'd2;
    do @(posedge hclk); while (!hreadyout);

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : '0;
    waits  = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB access to %h got no response", addr));
        break;
      end
    end
    rdata = hrdata;
    if (hresp) fail($sformatf("AHB %s of %h answered ERROR", write ? "write" : "read", addr));
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    ahb_access(addr, 1'b1, data, rdata);
    model.write(addr, data);
  endtask

  task automatic check_register(logic [11:0] addr);
    logic [31:0] value;
    ahb_access(addr, 1'b0, '0, value);
    if (value !== model.read(addr))
      fail($sformatf("register %h reads %h, expected %h", addr, value, model.read(addr)));
  endtask

  // ==========================================================================
  // Rounds
  // ==========================================================================

  function automatic bit in_round(int entry, int cells [ROUND_CELLS]);
    foreach (cells[i]) if (cells[i] == entry) return 1'b1;
    return 1'b0;
  endfunction

  // Three cells on one carrier, the target entry written last. With
  // +last=other a disabled entry is written after the target.
  task automatic run_round(int target);
    int carrier;
    int cells [ROUND_CELLS];
    int spare;
    int kf;

    carrier = target % CARRIERS;
    cells   = '{(target + 1) % CELLS, (target + 9) % CELLS, target};
    spare   = (target + 4) % CELLS;

    // Previous cells off
    for (int entry = 0; entry < CELLS; entry++)
      if (model.cell_enabled(entry) && !in_round(entry, cells))
        write_register(12'(ADDR_CELL_CFG + 8 * entry), model.cell_cfg[entry] & ~32'h1);

    // Round cells, target last
    for (int i = 0; i < ROUND_CELLS; i++) begin
      logic [31:0] cfg;
      logic [31:0] step;
      kf   = (cells[i] == target) ? rng.range(1, 7) : rng.range(0, 7);
      cfg  = cell_cfg_word(1'b1, carrier, kf, 6 * rng.range(0, 83) + (target + i) % 6);
      step = 32'(rng.range(0, 65535));
      neighbor[cells[i]] = real'(rng.range(1000, 4000));
      if (cells[i] == target && last_word == "cfg") begin
        write_register(12'(ADDR_CELL_STEP + 8 * cells[i]), step);
        write_register(12'(ADDR_CELL_CFG + 8 * cells[i]), cfg);
      end else begin
        write_register(12'(ADDR_CELL_CFG + 8 * cells[i]), cfg);
        write_register(12'(ADDR_CELL_STEP + 8 * cells[i]), step);
      end
    end
    if (last_word == "other")
      write_register(12'(ADDR_CELL_STEP + 8 * spare), 32'(rng.range(0, 65535)));

    // No AHB access until the reports are in, so that the core still holds
    // the last write's address when it preloads the cells
    for (int entry = 0; entry < CELLS; entry++) passes[entry] = 0;
    for (int s = 0; s < ROUND_SYMBOLS; s++) send_symbol(carrier, rng.range(0, 19), 4 * (s % 2));
    wait_idle();

    for (int entry = 0; entry < CELLS; entry++) begin
      int wanted;
      wanted = in_round(entry, cells) ? ROUND_SYMBOLS : 0;
      if (passes[entry] != wanted)
        fail($sformatf("round %0d: cell %0d made %0d passes, expected %0d", target, entry, passes[entry], wanted));
    end
    rounds_done++;
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    while ($realtime < watchdog_us * 1000.0) #1000.0;
    fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
    finish_run();
  end

  initial begin
    int offset;

    if (!$value$plusargs("last=%s", last_word)) last_word = "step";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    offset = 0;
    for (int i = 0; i < last_word.len(); i++) offset = offset * 31 + int'(last_word[i]);
    rng         = new(longint'(seed) * 1000003 + longint'(offset));
    model       = new();
    joiner      = new(model);
    sym_src     = new();
    est_src     = new();
    sym_monitor = new();
    est_monitor = new();
    for (int entry = 0; entry < CELLS; entry++) neighbor[entry] = 0.0;
    $display("INFO last write %s seed %0d clk period %0.3f ns", last_word, seed, clk_period);
    if (last_word != "step" && last_word != "cfg" && last_word != "other") begin
      fail($sformatf("unknown +last=%s", last_word));
      finish_run();
    end

    // Resets
    joiner.reset_core();
    model.reset_core();
    wait_cycles(12);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(20);
    send_primer();

    for (int c = 0; c < CARRIERS; c++)
      write_register(12'(ADDR_SERV_PCI + 4 * c), 32'(rng.range(0, 503)));
    for (int target = 0; target < CELLS; target++) run_round(target);

    for (int entry = 0; entry < CELLS; entry++) begin
      check_register(12'(ADDR_CELL_CFG + 8 * entry));
      check_register(12'(ADDR_CELL_STEP + 8 * entry));
    end
    check_register(ADDR_SYMBOLS);
    check_register(ADDR_CONFLICTS);
    finish_run();
  end

endmodule
