// ============================================================================
// ncm_tb.sv : self-checking testbench of the measurement engine
// ============================================================================

// ============================================================================
// AHB-Lite bus between the master and the design
// ============================================================================

interface ncm_ahb_bus (input logic hclk, input logic hresetn);
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
endinterface

module ncm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ncm_model_pkg::*;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench keeps its own generator, so a run repeats whatever the simulator seeds
  class tb_random;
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

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction
  endclass

  // ==========================================================================
  // Cell entries
  // ==========================================================================

  function automatic logic [31:0] cell_cfg_word(bit enable, int carrier, int kf, int pci);
    return {7'd0, 9'(pci), 9'd0, 3'(kf), 1'b0, 2'(carrier), enable};
  endfunction

  // ==========================================================================
  // Stream source
  // ==========================================================================

  class tb_source;
    ncm_frame frames [$];
    int       beat;
    bit       presenting;
    int       gap_percent;
    bit       paused;
    longint   accepted;
    longint   stop_at;

    function new();
      beat        = 0;
      presenting  = 1'b0;
      gap_percent = 0;
      paused      = 1'b0;
      accepted    = 0;
      stop_at     = -1;
    endfunction

    function bit idle();
      return frames.size() == 0 && !presenting;
    endfunction

    function void offer(tb_random rng);
      if (presenting || paused || frames.size() == 0) return;
      if (stop_at >= 0 && accepted >= stop_at) return;
      if (gap_percent > 0 && rng.chance(gap_percent)) return;
      presenting = 1'b1;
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
      presenting = 1'b0;
      accepted++;
      beat++;
      if (beat == frames[0].length()) begin
        void'(frames.pop_front());
        beat = 0;
      end
    endfunction
  endclass

  // ==========================================================================
  // Signal generator
  // ==========================================================================

  // Signal kinds: 0 natural cells and noise, 1 uniform samples, 2 a fixed level,
  // 3 full-scale extremes
  class tb_generator;
    tb_random rng;
    ncm_model model;
    int       kind;
    int       est_kind;
    real      noise;
    real      serving;
    real      neighbor [CELLS];
    int       level;
    bit       level_signs;
    bit       user_junk;
    tb_source sym_src;
    tb_source est_src;
    int       sym_tag;
    int       est_tag;

    function new(tb_random source, ncm_model engine, tb_source sym_source, tb_source est_source);
      rng         = source;
      model       = engine;
      sym_src     = sym_source;
      est_src     = est_source;
      sym_tag     = 0;
      est_tag     = 0;
      kind        = 0;
      est_kind    = 0;
      noise       = 300.0;
      serving     = 4000.0;
      level       = 0;
      level_signs = 1'b0;
      user_junk   = 1'b0;
      for (int e = 0; e < CELLS; e++) neighbor[e] = 0.0;
    endfunction

    function int round_real(real value);
      return int'($floor(value + 0.5));
    endfunction

    function int extreme_value();
      case (rng.range(0, 3))
        0: return 32767;
        1: return -32768;
        2: return rng.range(-32768, 32767);
        default: return rng.chance(50) ? 32767 : -32768;
      endcase
    endfunction

    function void make_frames(int sym_tag, int est_tag, int carrier, int slot, int symbol,
                              int sym_length, int est_length,
                              output ncm_frame sym_frame, output ncm_frame est_frame);
      real              y_re [SUBCARRIERS][ANTENNAS];
      real              y_im [SUBCARRIERS][ANTENNAS];
      int               serv_i [SUBCARRIERS][ANTENNAS];
      int               serv_q [SUBCARRIERS][ANTENNAS];
      int               e_i [SUBCARRIERS][ANTENNAS];
      int               e_q [SUBCARRIERS][ANTENNAS];
      int               base_i [ANTENNAS];
      int               base_q [ANTENNAS];
      int               lane_i_val [ANTENNAS];
      int               lane_q_val [ANTENNAS];
      real              phase [ANTENNAS];
      logic [CHIPS-1:0] chips;
      logic [12:0]      user;
      int               pci;
      int               k;
      int               a;
      int               b;
      int               step;
      real              angle;
      real              amplitude;
      real              c_re;
      real              c_im;

      for (int sc = 0; sc < SUBCARRIERS; sc++)
        for (int ant = 0; ant < ANTENNAS; ant++) begin
          serv_i[sc][ant] = 0;
          serv_q[sc][ant] = 0;
          e_i[sc][ant]    = rng.range(-32768, 32767);
          e_q[sc][ant]    = rng.range(-32768, 32767);
          case (kind)
            0: begin
              y_re[sc][ant] = noise * (2.0 * rng.uniform() - 1.0);
              y_im[sc][ant] = noise * (2.0 * rng.uniform() - 1.0);
            end
            1: begin
              y_re[sc][ant] = real'(rng.range(-32768, 32767));
              y_im[sc][ant] = real'(rng.range(-32768, 32767));
            end
            2: begin
              y_re[sc][ant] = real'((level_signs && rng.chance(50)) ? -level : level);
              y_im[sc][ant] = real'((level_signs && rng.chance(50)) ? -level : level);
            end
            default: begin
              y_re[sc][ant] = real'(extreme_value());
              y_im[sc][ant] = real'(extreme_value());
            end
          endcase
        end

      // Serving cell: exact regenerated value from the estimate
      pci   = int'(model.serv_pci[carrier]);
      chips = gold_chips(crs_c_init(slot, symbol, pci));
      for (int ant = 0; ant < ANTENNAS; ant++) begin
        angle       = 6.283185307179586 * rng.uniform();
        base_i[ant] = round_real(serving * $cos(angle));
        base_q[ant] = round_real(serving * $sin(angle));
      end
      for (int port = 0; port < 2; port++)
        for (int m = 0; m < PAIRS; m++) begin
          k = crs_k(pci, symbol, port, m);
          a = chip_sign(chips, 2 * m + CHIP_OFFSET);
          b = chip_sign(chips, 2 * m + CHIP_OFFSET + 1);
          for (int ant = 0; ant < ANTENNAS; ant++) begin
            if (est_kind == 0) begin
              e_i[k][ant] = sat16(base_i[ant] + rng.range(-40, 40));
              e_q[k][ant] = sat16(base_q[ant] + rng.range(-40, 40));
              if (kind == 0) begin
                serv_i[k][ant] = a * e_i[k][ant] - b * e_q[k][ant];
                serv_q[k][ant] = a * e_q[k][ant] + b * e_i[k][ant];
              end
            end else begin
              e_i[k][ant] = extreme_value();
              e_q[k][ant] = extreme_value();
            end
          end
        end

      // Neighbor cells with their phase slope
      if (kind == 0) begin
        for (int entry = 0; entry < CELLS; entry++) begin
          if (!model.cell_enabled(entry) || model.cell_carrier(entry) != carrier) continue;
          if (neighbor[entry] <= 0.0) continue;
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
                c_re  = $cos(angle);
                c_im  = $sin(angle);
                y_re[k][ant] += amplitude * (a * c_re - b * c_im);
                y_im[k][ant] += amplitude * (a * c_im + b * c_re);
              end
            end
        end
      end

      user = {2'(sym_tag), 2'(carrier), 5'(slot), 4'(symbol)};
      sym_frame = new();
      for (int sc = 0; sc < sym_length; sc++) begin
        for (int ant = 0; ant < ANTENNAS; ant++) begin
          if (sc < SUBCARRIERS) begin
            lane_i_val[ant] = sat16(round_real(y_re[sc][ant]) + serv_i[sc][ant]);
            lane_q_val[ant] = sat16(round_real(y_im[sc][ant]) + serv_q[sc][ant]);
          end else begin
            lane_i_val[ant] = rng.range(-32768, 32767);
            lane_q_val[ant] = rng.range(-32768, 32767);
          end
        end
        sym_frame.add(pack_lanes(lane_i_val, lane_q_val),
                      (sc == 0 || !user_junk) ? user : 13'(rng.next()));
      end

      est_frame = new();
      for (int sc = 0; sc < est_length; sc++) begin
        for (int ant = 0; ant < ANTENNAS; ant++) begin
          lane_i_val[ant] = (sc < SUBCARRIERS) ? e_i[sc][ant] : rng.range(-32768, 32767);
          lane_q_val[ant] = (sc < SUBCARRIERS) ? e_q[sc][ant] : rng.range(-32768, 32767);
        end
        est_frame.add(pack_lanes(lane_i_val, lane_q_val),
                      (sc == 0 || !user_junk) ? 13'(est_tag) : 13'(rng.next() & 3));
      end
    endfunction

    // Queues one symbol on both streams with the current tags
    task send_symbol(int carrier, int slot, int symbol, int sym_length = SUBCARRIERS,
                               int est_length = SUBCARRIERS);
      ncm_frame sym_frame;
      ncm_frame est_frame;
      make_frames(sym_tag, est_tag, carrier, slot, symbol, sym_length, est_length, sym_frame, est_frame);
      sym_src.frames.push_back(sym_frame);
      est_src.frames.push_back(est_frame);
      sym_tag = (sym_tag + 1) % 4;
      est_tag = (est_tag + 1) % 4;
    endtask

    task advance_tags();
      sym_tag = (sym_tag + 1) % 4;
      est_tag = (est_tag + 1) % 4;
    endtask

    // Frames of any length on both streams, for framing errors
    task send_frames(int carrier, int slot, int symbol, int sym_length, int est_length,
                               int drop_est_beat = -1);
      ncm_frame sym_frame;
      ncm_frame est_frame;
      make_frames(sym_tag, est_tag, carrier, slot, symbol, sym_length, est_length, sym_frame, est_frame);
      if (drop_est_beat >= 0) begin
        est_frame.data.delete(drop_est_beat);
        est_frame.user.delete(drop_est_beat);
      end
      sym_src.frames.push_back(sym_frame);
      est_src.frames.push_back(est_frame);
      advance_tags();
    endtask

    // A symbol on one stream only, for tag errors
    task send_one_stream(bit on_sym, int carrier, int slot, int symbol);
      ncm_frame sym_frame;
      ncm_frame est_frame;
      make_frames(sym_tag, est_tag, carrier, slot, symbol, SUBCARRIERS, SUBCARRIERS, sym_frame, est_frame);
      if (on_sym) begin
        sym_src.frames.push_back(sym_frame);
        sym_tag = (sym_tag + 1) % 4;
      end else begin
        est_src.frames.push_back(est_frame);
        est_tag = (est_tag + 1) % 4;
      end
    endtask

    task skip_tag(bit on_sym);
      if (on_sym) sym_tag = (sym_tag + 1) % 4;
      else        est_tag = (est_tag + 1) % 4;
    endtask

    // One-beat frame on each stream, discarded after a core reset
    task send_primer();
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
  endclass

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        sel;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        error;
    logic        done;
    int          waits;
  } ahb_xfer_t;

  // Runs a queue of transfers with pipelined address and data phases
  class tb_ahb_master;
    virtual ncm_ahb_bus bus;
    tb_random           rng;
    ahb_xfer_t          queue [$];
    bit                 data_phase;
    int                 errors;

    function new(virtual ncm_ahb_bus ahb_bus, tb_random source);
      bus        = ahb_bus;
      rng        = source;
      data_phase = 1'b0;
      errors     = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR [%0t ps, AHB] %s", $realtime, message);
    endfunction

    function void add(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size = 3'd2,
                      logic [1:0] trans = 2'b10, bit sel = 1'b1);
      ahb_xfer_t xfer;
      xfer.addr  = addr;
      xfer.write = write;
      xfer.size  = size;
      xfer.trans = trans;
      xfer.sel   = sel;
      xfer.wdata = wdata;
      xfer.rdata = '0;
      xfer.error = 1'b0;
      xfer.done  = 1'b0;
      xfer.waits = 0;
      queue.push_back(xfer);
    endfunction

    function void drive_idle();
      bus.hsel   = 1'b0;
      bus.htrans = 2'b00;
      bus.hwrite = 1'b0;
      bus.haddr  = 12'(rng.next());
      bus.hsize  = 3'd2;
    endfunction

    function void drive_address(int index);
      bus.hsel   = queue[index].sel;
      bus.haddr  = queue[index].addr;
      bus.htrans = queue[index].trans;
      bus.hwrite = queue[index].write;
      bus.hsize  = queue[index].size;
    endfunction

    // With at_once the first address phase starts without waiting for a falling edge
    task execute(bit at_once = 1'b0);
      int address_index;
      int data_index;
      bit error_first;

      if (queue.size() == 0) return;
      address_index = 0;
      data_index    = -1;
      error_first   = 1'b0;
      if (!at_once) @(negedge bus.hclk);
      drive_address(0);

      forever begin
        @(posedge bus.hclk);
        if (!bus.hresetn) begin
          data_phase = 1'b0;
          @(negedge bus.hclk);
          drive_idle();
          return;
        end

        if (data_index >= 0 && !bus.hreadyout) begin
          if (bus.hresp) error_first = 1'b1;
          queue[data_index].waits++;
          if (queue[data_index].waits > 400) begin
            fail($sformatf("AHB access to %h got no response", queue[data_index].addr));
            data_phase = 1'b0;
            @(negedge bus.hclk);
            drive_idle();
            return;
          end
          continue;
        end
        if (data_index < 0 && !bus.hreadyout) continue;

        if (data_index >= 0) begin
          queue[data_index].rdata = bus.hrdata;
          queue[data_index].error = bus.hresp;
          queue[data_index].done  = 1'b1;
          if (bus.hresp && !error_first)
            fail($sformatf("AHB ERROR response to %h without its first cycle", queue[data_index].addr));
          if (!bus.hresp && error_first)
            fail($sformatf("AHB first ERROR cycle to %h ended OKAY", queue[data_index].addr));
        end
        error_first = 1'b0;

        data_index    = address_index;
        address_index = (address_index >= 0 && address_index + 1 < queue.size()) ? address_index + 1 : -1;

        @(negedge bus.hclk);
        data_phase = (data_index >= 0);
        if (address_index >= 0) drive_address(address_index);
        else                    drive_idle();
        if (data_index >= 0) bus.hwdata = queue[data_index].write ? queue[data_index].wdata : rng.next();
        if (data_index < 0) return;
      end
    endtask

    task single(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size,
                output logic [31:0] rdata, output bit error, output bit done, input bit at_once = 1'b0);
      queue.delete();
      add(addr, write, wdata, size);
      execute(at_once);
      rdata = queue[0].rdata;
      error = queue[0].error;
      done  = queue[0].done;
    endtask
  endclass

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Accesses that must end OKAY, with the model following every write
  class tb_registers;
    tb_ahb_master ahb;
    ncm_model     model;
    int           errors;

    function new(tb_ahb_master master, ncm_model engine);
      ahb    = master;
      model  = engine;
      errors = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR [%0t ps, registers] %s", $realtime, message);
    endfunction

    function string name(logic [11:0] addr);
      if (addr == ADDR_ID) return "ID";
      if (addr == ADDR_STATUS) return "STATUS";
      if (addr >= 12'h010 && addr < 12'h020) return $sformatf("SERV_PCI[%0d]", (addr - 12'h010) >> 2);
      if (addr == ADDR_SYM_CYCLES) return "SYM_CYCLES";
      if (addr == ADDR_CYCLES_MAX) return "SYM_CYCLES_MAX";
      if (addr == ADDR_CONFLICTS) return "CONFLICTS";
      if (addr == ADDR_SYMBOLS) return "SYMBOLS";
      if (addr >= 12'h100 && addr < 12'h180)
        return $sformatf("%s[%0d]", addr[2] ? "CELL_STEP" : "CELL_CFG", (addr - 12'h100) >> 3);
      return $sformatf("0x%03h", addr);
    endfunction

    task write(logic [11:0] addr, logic [31:0] data);
      logic [31:0] rdata;
      bit          error;
      bit          done;
      ahb.single(addr, 1'b1, data, 3'd2, rdata, error, done);
      if (!done)      fail($sformatf("write to %s did not complete", name(addr)));
      else if (error) fail($sformatf("write to %s answered ERROR", name(addr)));
      else            model.write(addr, data);
    endtask

    task read(logic [11:0] addr, output logic [31:0] data);
      bit error;
      bit done;
      ahb.single(addr, 1'b0, '0, 3'd2, data, error, done);
      if (!done)      fail($sformatf("read of %s did not complete", name(addr)));
      else if (error) fail($sformatf("read of %s answered ERROR", name(addr)));
    endtask

    task check(logic [11:0] addr);
      logic [31:0] value;
      logic [31:0] expect_value;
      read(addr, value);
      expect_value = model.read(addr);
      if (value !== expect_value)
        fail($sformatf("%s reads %h, expected %h", name(addr), value, expect_value));
    endtask

    task check_all();
      check(ADDR_ID);
      check(ADDR_STATUS);
      for (int c = 0; c < CARRIERS; c++) check(12'(ADDR_SERV_PCI + 4 * c));
      check(ADDR_SYM_CYCLES);
      check(ADDR_CYCLES_MAX);
      check(ADDR_CONFLICTS);
      check(ADDR_SYMBOLS);
      for (int e = 0; e < CELLS; e++) begin
        check(12'(ADDR_CELL_CFG + 8 * e));
        check(12'(ADDR_CELL_STEP + 8 * e));
      end
    endtask

    task write_cell(int entry, bit enable, int carrier, int kf, int pci, int step);
      write(12'(ADDR_CELL_CFG + 8 * entry), cell_cfg_word(enable, carrier, kf, pci));
      write(12'(ADDR_CELL_STEP + 8 * entry), 32'(step));
    endtask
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

  ncm_ahb_bus   bus (.hclk(hclk), .hresetn(hresetn));

  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  initial begin
    bus.hsel   = 1'b0;
    bus.haddr  = '0;
    bus.htrans = '0;
    bus.hwrite = 1'b0;
    bus.hsize  = 3'd2;
    bus.hwdata = '0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Fabric clock starts with an odd offset to keep the two clocks apart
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
    .hsel       (bus.hsel),
    .haddr      (bus.haddr),
    .htrans     (bus.htrans),
    .hwrite     (bus.hwrite),
    .hsize      (bus.hsize),
    .hwdata     (bus.hwdata),
    .hready     (bus.hreadyout),
    .hreadyout  (bus.hreadyout),
    .hresp      (bus.hresp),
    .hrdata     (bus.hrdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_name;
  int           seed;
  tb_random     rng;
  ncm_model     model;
  ncm_joiner    joiner;
  tb_generator  gen;
  tb_source     sym_src;
  tb_source     est_src;
  tb_ahb_master ahb;
  tb_registers  regs;
  ncm_frame     sym_monitor;
  ncm_frame     est_monitor;

  int         errors          = 0;
  longint     cycle           = 0;
  longint     hcycle          = 0;
  longint     beats_received  = 0;
  longint     sym_last_cycle  = 0;
  longint     est_last_cycle  = 0;
  bit         checks_on       = 1'b0;
  bit         junk_idle_data  = 1'b0;

  // Report sink: 0 always ready, 1 random, 2 long low and high stretches,
  // 3 ready for sink_credit beats
  int         sink_mode       = 0;
  int         sink_credit     = 0;
  int         sink_percent    = 100;
  int         sink_low_min    = 200;
  int         sink_low_max    = 600;
  int         sink_count      = 0;
  bit         sink_state      = 1'b1;
  longint     stall_cycles    = 0;

  // Held report beat for the stability check
  bit          rpt_waiting    = 1'b0;
  logic [63:0] rpt_held_data  = '0;
  logic        rpt_held_last  = 1'b0;

  // Core reset release: clk edges since rst_n rose, and each stream's first transfer
  int          release_edges  = 0;
  int          sym_first_edge = 0;
  int          est_first_edge = 0;

  // Cells whose report beat 0 carried the restart bit
  logic [15:0] restart_cells  = '0;

  // Report data at the previous edge, and clk edges since the core reset was asserted
  logic [63:0] rpt_last_data  = '0;
  int          reset_edges    = 0;

  real         watchdog_us    = 60.0;



  // ==========================================================================
  // Reporting
  // ==========================================================================

  int mismatches = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 200) $display("ERROR [%0t ps, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  function automatic string decode_beat(logic [63:0] data, logic last);
    if (!last)
      return $sformatf("cell %0d carrier %0d slot %0d symbol %0d rssi_sat %0d restart %0d rsvd %h rssi %0d",
                       data[63:60], data[59:58], data[57:53], data[52:49], data[48], data[47],
                       data[46:40], data[39:0]);
    return $sformatf("rsvd %h rsrq %0d rsrp %0d", data[63:56], data[55:40], data[39:0]);
  endfunction

  function automatic void finish_run();
    errors += model.errors + ahb.errors + regs.errors;
    $display("INFO test %s seed %0d: %0d report beats, %0d mismatched, %0d symbols joined, %0d stall cycles, %0d clk cycles",
             test_name, seed, beats_received, mismatches, joiner.joined, stall_cycles, cycle);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // ==========================================================================
  // Stream drivers and monitors
  // ==========================================================================

  function automatic bit sink_ready();
    case (sink_mode)
      0: return 1'b1;
      1: return rng.chance(sink_percent);
      3: return sink_credit > 0;
      default: begin
        if (sink_count == 0) begin
          sink_state = !sink_state;
          sink_count = sink_state ? rng.range(20, 300) : rng.range(sink_low_min, sink_low_max);
        end
        sink_count--;
        return sink_state;
      end
    endcase
  endfunction

  // Inputs change on the falling edge, away from the sampling edge
  always @(negedge clk) begin
    if (rst_n) begin
      sym_src.offer(rng);
      est_src.offer(rng);
    end

    sym_tvalid = rst_n && sym_src.presenting;
    if (sym_tvalid) begin
      sym_tdata = sym_src.data();
      sym_tuser = sym_src.user();
      sym_tlast = sym_src.last();
    end else if (junk_idle_data) begin
      sym_tdata = {rng.next(), rng.next(), rng.next(), rng.next()};
      sym_tuser = 13'(rng.next());
      sym_tlast = rng.chance(50);
    end

    est_tvalid = rst_n && est_src.presenting;
    if (est_tvalid) begin
      est_tdata = est_src.data();
      est_tuser = est_src.user()[1:0];
      est_tlast = est_src.last();
    end else if (junk_idle_data) begin
      est_tdata = {rng.next(), rng.next(), rng.next(), rng.next()};
      est_tuser = 2'(rng.next());
      est_tlast = rng.chance(50);
    end

    rpt_tready = sink_ready();
  end

  function automatic void check_beat(logic [63:0] data, logic last);
    report_beat_t expect_beat;
    beats_received++;
    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected report beat %h last %0d (%s)", data, last, decode_beat(data, last)));
      return;
    end
    if (!last && data[47]) restart_cells[data[63:60]] = 1'b1;
    expect_beat = model.expected.pop_front();
    if (expect_beat.data !== data || expect_beat.last !== last) begin
      mismatches++;
      if (mismatches > 12) begin
        errors++;
        return;
      end
      fail($sformatf("report beat %0d mismatch\n  expected %h last %0d: %s\n  actual   %h last %0d: %s",
                     beats_received - 1, expect_beat.data, expect_beat.last,
                     decode_beat(expect_beat.data, expect_beat.last),
                     data, last, decode_beat(data, last)));
    end
  endfunction

  always @(posedge clk) begin
    ncm_frame frame;
    cycle++;

    // The head register loads only with rpt_tvalid, except at the first edge
    // of a core reset, where the reset clears a beat that is pushed.
    if (checks_on && !rpt_tvalid && rpt_tdata !== rpt_last_data && reset_edges != 1)
      fail($sformatf("rpt_tdata changed from %h to %h with rpt_tvalid low", rpt_last_data, rpt_tdata));
    rpt_last_data = rpt_tdata;
    reset_edges   = rst_n ? 0 : reset_edges + 1;

    if (!rst_n) begin
      if (checks_on && (sym_tready || est_tready || rpt_tvalid))
        fail($sformatf("ready/valid high during core reset: sym_tready %0d est_tready %0d rpt_tvalid %0d",
                       sym_tready, est_tready, rpt_tvalid));
      rpt_waiting    = 1'b0;
      release_edges  = 0;
      sym_first_edge = 0;
      est_first_edge = 0;
    end else begin
      // The reset synchronizer lets the readies rise only for the third edge
      if (release_edges < 1000) release_edges++;
      if (checks_on && release_edges <= 2 && (sym_tready || est_tready))
        fail($sformatf("ready at clk edge %0d after the core reset release: sym_tready %0d est_tready %0d",
                       release_edges, sym_tready, est_tready));
      if (checks_on && release_edges == 3 && !(sym_tready && est_tready))
        fail($sformatf("ready low at the third clk edge after the core reset release: sym_tready %0d est_tready %0d",
                       sym_tready, est_tready));
      if (sym_tvalid && sym_tready && sym_first_edge == 0) sym_first_edge = release_edges;
      if (est_tvalid && est_tready && est_first_edge == 0) est_first_edge = release_edges;

      if (sym_tvalid && sym_tready) begin
        sym_monitor.add(sym_tdata, sym_tuser);
        sym_src.accept();
        if (sym_tlast) begin
          frame          = sym_monitor;
          sym_monitor    = new();
          sym_last_cycle = cycle;
          joiner.push_sym(frame);
        end
      end

      if (est_tvalid && est_tready) begin
        est_monitor.add(est_tdata, {11'd0, est_tuser});
        est_src.accept();
        if (est_tlast) begin
          frame          = est_monitor;
          est_monitor    = new();
          est_last_cycle = cycle;
          joiner.push_est(frame);
        end
      end

      if (rpt_waiting && (!rpt_tvalid || rpt_tdata !== rpt_held_data || rpt_tlast !== rpt_held_last))
        fail($sformatf("report beat changed before it was accepted: held %h, now valid %0d data %h",
                       rpt_held_data, rpt_tvalid, rpt_tdata));
      if (rpt_tvalid && rpt_tready) begin
        check_beat(rpt_tdata, rpt_tlast);
        if (sink_credit > 0) sink_credit--;
      end
      if (rpt_tvalid && !rpt_tready) stall_cycles++;
      rpt_waiting   = rpt_tvalid && !rpt_tready;
      rpt_held_data = rpt_tdata;
      rpt_held_last = rpt_tlast;
    end
  end

  // ==========================================================================
  // Bus protocol checks
  // ==========================================================================

  bit     ahb_err_seen = 1'b0;
  longint hreset_edges = 0;
  longint hrelease_edges = 0;

  always @(posedge hclk) begin
    hcycle++;
    if (!hresetn) begin
      hreset_edges++;
      hrelease_edges = 0;
      if (checks_on && hreset_edges > 1 && (!bus.hreadyout || bus.hresp))
        fail($sformatf("hreadyout %0d hresp %0d during fabric reset", bus.hreadyout, bus.hresp));
      ahb_err_seen = 1'b0;
    end else if (hreset_edges > 0 && hrelease_edges < 2) begin
      // Interface, Section 4: not ready for two hclk cycles after hresetn rises
      hrelease_edges++;
      if (checks_on && (bus.hreadyout || bus.hresp))
        fail($sformatf("hreadyout %0d hresp %0d in cycle %0d after the fabric reset", bus.hreadyout, bus.hresp, hrelease_edges));
    end else begin
      hreset_edges = 0;
      if (checks_on && !ahb.data_phase && (!bus.hreadyout || bus.hresp))
        fail($sformatf("hreadyout %0d hresp %0d with no transfer in its data phase", bus.hreadyout, bus.hresp));
      if (checks_on && bus.hresp && bus.hreadyout && !ahb_err_seen)
        fail("ERROR response whose first cycle had hreadyout high");
      ahb_err_seen = bus.hresp && !bus.hreadyout;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until every queued beat is sent and every expected report has arrived
  task automatic wait_idle(int timeout = 20000);
    int waited;
    waited = 0;
    while (!(sym_src.idle() && est_src.idle() && model.expected.size() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("timeout: %0d sym frames, %0d est frames queued, %0d report beats missing",
                       sym_src.frames.size(), est_src.frames.size(), model.expected.size()));
        model.expected.delete();
        break;
      end
    end
    wait_cycles(200);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n              = 1'b0;
    sym_tvalid         = 1'b0;
    est_tvalid         = 1'b0;
    sym_src.presenting = 1'b0;
    est_src.presenting = 1'b0;
    #(clk_period * 0.05);
    if (checks_on && (sym_tready || est_tready || rpt_tvalid))
      fail($sformatf("ready/valid did not fall with the core reset: sym_tready %0d est_tready %0d rpt_tvalid %0d",
                     sym_tready, est_tready, rpt_tvalid));
    sym_monitor = new();
    est_monitor = new();
    joiner.reset_core();
    model.reset_core();
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic initial_resets();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    joiner.reset_core();
    model.reset_core();
    wait_cycles(12);
    checks_on = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    core_reset_release();
    wait_cycles(12);
    gen.send_primer();
  endtask

  // ==========================================================================
  // Table set-up helpers
  // ==========================================================================

  function automatic int pci_with_shift(int shift);
    return 6 * rng.range(0, 83) + shift;
  endfunction

  task automatic set_serving(int carrier, int pci);
    regs.write(12'(ADDR_SERV_PCI + 4 * carrier), 32'(pci));
  endtask

  task automatic clear_counters();
    regs.write(ADDR_CYCLES_MAX, rng.next());
    regs.write(ADDR_CONFLICTS, rng.next());
    regs.write(ADDR_SYMBOLS, rng.next());
  endtask

  task automatic check_counters_exact();
    regs.check(ADDR_SYM_CYCLES);
    regs.check(ADDR_CYCLES_MAX);
    regs.check(ADDR_CONFLICTS);
    regs.check(ADDR_SYMBOLS);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    logic [31:0] worst;

    initial_resets();
    set_serving(0, rng.range(0, 503));
    for (int e = 0; e < CELLS; e++) begin
      regs.write_cell(e, 1'b1, 0, e % 8, pci_with_shift(e % 6), rng.range(0, 65535));
      gen.neighbor[e] = real'(rng.range(300, 6000));
    end

    for (int s = 0; s < 6; s++) gen.send_symbol(0, 2 + s / 2, 4 * (s % 2));
    wait_idle();

    check_counters_exact();
    regs.check(ADDR_STATUS);
    if (model.odd_kf_cells != 36) fail($sformatf("%0d passes with kf of 5 to 7, expected 36", model.odd_kf_cells));
    regs.read(ADDR_CYCLES_MAX, worst);
    $display("FIGURE symbol_cycles %0d", worst[15:0]);
    if (worst[15:0] > 1800) fail($sformatf("worst symbol takes %0d cycles, above 1800", worst[15:0]));
  endtask

  // ==========================================================================
  // Test: stress
  // ==========================================================================

  task automatic check_counters_bounded();
    logic [31:0] value;

    regs.check(ADDR_SYMBOLS);
    regs.read(ADDR_CONFLICTS, value);
    if (longint'(value) > model.conflicts)
      fail($sformatf("CONFLICTS %0d above the predicted %0d", value, model.conflicts));
    regs.read(ADDR_CYCLES_MAX, value);
    if (int'(value) < model.max_ticks)
      fail($sformatf("SYM_CYCLES_MAX %0d below the %0d ticks of the longest symbol", value, model.max_ticks));
    regs.read(ADDR_SYM_CYCLES, value);
    if (int'(value) < model.last_ticks)
      fail($sformatf("SYM_CYCLES %0d below the %0d ticks of the last symbol", value, model.last_ticks));
  endtask

  task automatic stress_round(int symbols);
    int carrier;
    for (int s = 0; s < symbols; s++) begin
      carrier = rng.range(0, 3);
      gen.send_symbol(carrier, rng.range(0, 19), rng.chance(50) ? 0 : 4);
    end
  endtask

  task automatic test_stress();
    int carriers [CELLS] = '{0, 0, 1, 0, 3, 0, 0, 1, 0, 3, 0, 0, 1, 0, 0, 3};

    initial_resets();
    for (int c = 0; c < CARRIERS; c++) set_serving(c, rng.range(0, 503));
    for (int e = 0; e < CELLS; e++) begin
      regs.write_cell(e, rng.chance(80), carriers[e], rng.range(0, 7), rng.range(0, 503), rng.range(0, 65535));
      gen.neighbor[e] = real'(rng.range(100, 8000));
    end

    junk_idle_data      = 1'b1;
    gen.user_junk       = 1'b1;
    sym_src.gap_percent = rng.range(5, 40);
    est_src.gap_percent = rng.range(5, 40);

    // Random backpressure
    sink_mode    = 1;
    sink_percent = 50;
    stress_round(5);
    wait_idle();
    check_counters_bounded();

    // Long stretches with rpt_tready low
    clear_counters();
    for (int e = 0; e < 6; e++)
      regs.write_cell(e, 1'b1, carriers[e], rng.range(0, 7), rng.range(0, 503), rng.range(0, 65535));
    sink_mode    = 2;
    sink_low_min = 150;
    sink_low_max = 700;
    stress_round(5);
    wait_idle();
    check_counters_bounded();

    // Mostly ready, uniform data
    clear_counters();
    gen.kind     = 1;
    sink_mode    = 1;
    sink_percent = 85;
    stress_round(4);
    wait_idle();
    check_counters_bounded();
    regs.check(ADDR_STATUS);
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Access in the first fabric cycle after a core reset: ERROR with no effect or OKAY with effect
  task automatic access_after_core_reset();
    logic [31:0] rdata;
    bit          error;
    bit          done;
    logic [31:0] value;

    value = 32'(rng.range(1, 503));
    @(posedge hclk);
    ahb.single(12'h014, 1'b1, value, 3'd2, rdata, error, done);
    if (!done) fail("access in the first cycle after the core reset did not complete");
    else if (!error) model.write(12'h014, value);
    if (error) $display("INFO first access after the core reset answered ERROR");
    else       $display("INFO first access after the core reset answered OKAY");
    regs.check(12'h014);
  endtask

  task automatic reconfigure_after_reset(int serving_pci, int count);
    set_serving(0, serving_pci);
    for (int e = 0; e < count; e++)
      regs.write_cell(e, 1'b1, 0, e % 5, pci_with_shift(e % 6), rng.range(0, 65535));
  endtask

  task automatic fabric_reset_during_write(int delay, int target, int other);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    bit          write_done;

    old_value = model.read(12'(ADDR_CELL_CFG + 8 * target));
    new_value = cell_cfg_word(1'b0, rng.range(0, 3), rng.range(0, 7), rng.range(0, 503));
    if (new_value == old_value) new_value ^= 32'h0001_0000;

    fork
      begin
        ahb.single(12'(ADDR_CELL_CFG + 8 * target), 1'b1, new_value, 3'd2, rdata, error, done);
        write_done = done && !error;
      end
      begin
        @(negedge hclk);
        repeat (delay) @(posedge hclk);
        #(hclk_period * 0.3);
        hresetn = 1'b0;
      end
    join
    if (done && error) fail($sformatf("write cut by a fabric reset answered ERROR"));
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;

    // First access after the fabric reset goes to another entry, in its first cycle
    ahb.single(12'(ADDR_CELL_CFG + 8 * other), 1'b1, cell_cfg_word(1'b0, 1, 3, 100 + delay), 3'd2,
               rdata, error, done, 1'b1);
    if (!done || error) fail($sformatf("first write after the fabric reset: done %0d error %0d", done, error));
    else model.write(12'(ADDR_CELL_CFG + 8 * other), cell_cfg_word(1'b0, 1, 3, 100 + delay));

    regs.read(12'(ADDR_CELL_CFG + 8 * target), value);
    if (write_done && value != new_value)
      fail($sformatf("CELL_CFG[%0d] write completed OKAY before the fabric reset but reads %h", target, value));
    if (value == new_value) model.write(12'(ADDR_CELL_CFG + 8 * target), new_value);
    else if (value != old_value)
      fail($sformatf("CELL_CFG[%0d] reads %h after a fabric reset in its write, neither old %h nor new %h",
                     target, value, old_value, new_value));
    if (value == new_value) $display("INFO fabric reset %0d cycles into a write: the write landed", delay);
    else                    $display("INFO fabric reset %0d cycles into a write: the write was dropped", delay);
    for (int e = 0; e < CELLS; e++) begin
      regs.check(12'(ADDR_CELL_CFG + 8 * e));
      regs.check(12'(ADDR_CELL_STEP + 8 * e));
    end
  endtask

  task automatic test_resets();
    int          serving_pci;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    logic [31:0] status;

    initial_resets();
    serving_pci = rng.range(0, 503);
    reconfigure_after_reset(serving_pci, 4);
    for (int e = 0; e < 4; e++) gen.neighbor[e] = 3000.0;

    // Core reset with sym's tlast accepted and est's last beat waiting
    wait_idle();
    est_src.stop_at = est_src.accepted + 2 * SUBCARRIERS - 1;
    for (int s = 0; s < 5; s++) gen.send_symbol(0, 6, 4 * (s % 2));
    begin
      int waited;
      waited = 0;
      while (!(sym_src.accepted >= est_src.stop_at + 1 && est_src.accepted == est_src.stop_at)) begin
        @(posedge clk);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("sym tlast not accepted while est waits: sym %0d est %0d beats",
                         sym_src.accepted, est_src.accepted));
          break;
        end
      end
    end
    wait_cycles(3);
    sym_src.paused = 1'b1;
    est_src.paused = 1'b1;
    core_reset_assert();

    // Accesses during the core reset
    repeat (6) @(posedge hclk);
    ahb.single(12'h010, 1'b1, 32'h55, 3'd2, rdata, error, done);
    if (!done || !error) fail($sformatf("write during core reset: done %0d error %0d, expected ERROR", done, error));
    ahb.single(ADDR_ID, 1'b0, '0, 3'd2, rdata, error, done);
    if (!done || !error) fail($sformatf("read during core reset: done %0d error %0d, expected ERROR", done, error));
    wait_cycles(10);
    core_reset_release();
    access_after_core_reset();
    wait_cycles(10);
    regs.check_all();

    reconfigure_after_reset(serving_pci, 4);
    est_src.stop_at = -1;
    sym_src.paused  = 1'b0;
    est_src.paused  = 1'b0;
    wait_idle();
    if (joiner.est_discards != 1) fail($sformatf("expected one est symbol discarded for its tag, model saw %0d",
                                                  joiner.est_discards));
    regs.check(ADDR_STATUS);

    // Core reset mid-symbol while reports wait in the FIFO
    sink_mode    = 1;
    sink_percent = 0;
    for (int s = 0; s < 4; s++) gen.send_symbol(0, 7, 4 * (s % 2));
    begin
      int waited;
      longint target;
      target  = sym_src.accepted + SUBCARRIERS + 137;
      waited  = 0;
      while (!(sym_src.accepted >= target && rpt_tvalid)) begin
        @(posedge clk);
        waited++;
        if (waited > 20000) begin
          fail("no report waiting before the mid-symbol reset");
          break;
        end
      end
    end
    sym_src.paused = 1'b1;
    est_src.paused = 1'b1;
    core_reset_assert();
    wait_cycles(5);
    core_reset_release();
    sink_mode = 0;
    wait_cycles(20);
    reconfigure_after_reset(serving_pci, 6);
    sym_src.paused = 1'b0;
    est_src.paused = 1'b0;
    gen.send_symbol(0, 8, 0);
    wait_idle();
    regs.check(ADDR_STATUS);
    check_counters_exact();

    // Fabric resets during writes while symbols keep flowing
    sink_mode    = 1;
    sink_percent = 70;
    for (int s = 0; s < 3; s++) gen.send_symbol(0, 9, 4 * (s % 2));
    for (int delay = 0; delay < 6; delay++) fabric_reset_during_write(delay, 8 + delay % 4, 12 + delay % 4);
    wait_idle();

    // Fabric reset with no access, then an access in its first cycle
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb.single(ADDR_ID, 1'b0, '0, 3'd2, rdata, error, done, 1'b1);
    if (!done || error || rdata !== ID_VALUE)
      fail($sformatf("first read after the fabric reset: done %0d error %0d data %h", done, error, rdata));

    // Core reset while a write is in flight
    fork
      begin
        ahb.single(12'h018, 1'b1, 32'h1A5, 3'd2, rdata, error, done);
      end
      begin
        repeat (2) @(posedge hclk);
        #(hclk_period * 0.4);
        rst_n = 1'b0;
      end
    join
    if (!done) fail("write in flight at the core reset did not complete");
    sym_monitor = new();
    est_monitor = new();
    joiner.reset_core();
    model.reset_core();
    wait_cycles(10);
    core_reset_release();
    wait_cycles(20);
    regs.read(12'h018, status);
    if (error && status != 0)
      fail($sformatf("write answered ERROR at the core reset but SERV_PCI[2] reads %h", status));
    if (!error && status != 0 && status != 32'h1A5)
      fail($sformatf("SERV_PCI[2] reads %h after a write cut by the core reset", status));
    $display("INFO write in flight at the core reset answered %0s, SERV_PCI[2] reads %h",
             error ? "ERROR" : "OKAY", status);
    model.serv_pci[2] = status[8:0];
    sink_mode = 0;
    reconfigure_after_reset(serving_pci, 3);
    gen.send_primer();
    gen.send_symbol(0, 10, 4);
    wait_idle();
    regs.check(ADDR_STATUS);

    // Streams waiting at the core reset release
    core_reset_assert();
    wait_cycles(6);
    gen.send_primer();
    core_reset_release();
    wait_cycles(20);
    if (sym_first_edge != 3 || est_first_edge != 3)
      fail($sformatf("first beats after the core reset release taken at clk edges %0d (sym) and %0d (est), expected 3",
                     sym_first_edge, est_first_edge));
    reconfigure_after_reset(serving_pci, 3);
    gen.send_symbol(0, 11, 0);
    wait_idle();
    check_counters_exact();

    // Core reset while beat 1 of a cell waits for the full FIFO. The sink
    // takes one beat of the first cell, so the second cell's beat 0 fills the
    // FIFO again and its beat 1 is pending at the reset.
    sink_mode    = 1;
    sink_percent = 0;
    gen.send_symbol(0, 12, 4);
    while (!rpt_tvalid) @(posedge clk);
    wait_cycles(60);
    sink_credit = 1;
    sink_mode   = 3;
    wait_cycles(400);
    core_reset_assert();
    wait_cycles(5);
    core_reset_release();
    sink_mode = 0;
    wait_cycles(20);
    reconfigure_after_reset(serving_pci, 3);
    gen.send_primer();
    gen.send_symbol(0, 13, 0);
    wait_idle();
    check_counters_exact();
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================

  task automatic expect_status(bit frame, bit align);
    if (model.status_frame != frame || model.status_align != align)
      fail($sformatf("model STATUS frame %0d align %0d, test expects %0d %0d",
                     model.status_frame, model.status_align, frame, align));
    regs.check(ADDR_STATUS);
  endtask

  task automatic test_errors();
    initial_resets();
    set_serving(0, rng.range(0, 503));
    for (int e = 0; e < 4; e++) begin
      regs.write_cell(e, 1'b1, 0, 2, pci_with_shift(e), rng.range(0, 65535));
      gen.neighbor[e] = 2500.0;
    end
    sym_src.gap_percent = 10;
    est_src.gap_percent = 20;

    gen.send_symbol(0, 1, 0);
    wait_idle();
    expect_status(0, 0);

    // Missing estimate beat
    gen.send_frames(0, 1, 4, SUBCARRIERS, SUBCARRIERS, 150);
    gen.send_symbol(0, 2, 0);
    wait_idle();
    expect_status(1, 0);
    regs.write(ADDR_STATUS, 32'h1);
    expect_status(0, 0);

    // Early tlast on both streams
    gen.send_frames(0, 2, 4, 200, 200);
    gen.send_symbol(0, 3, 0);

    // tlast on sym only, then neither tlast on beat 299
    gen.send_frames(0, 3, 4, SUBCARRIERS, SUBCARRIERS + 1);
    gen.send_frames(0, 3, 4, SUBCARRIERS + 5, SUBCARRIERS + 3);
    gen.send_symbol(0, 4, 0);

    // Missing symbol beat
    gen.send_frames(0, 4, 4, SUBCARRIERS - 1, SUBCARRIERS);
    gen.send_symbol(0, 5, 0);
    wait_idle();
    if (joiner.frame_errors != 5) fail($sformatf("model counted %0d framing errors, expected 5", joiner.frame_errors));
    expect_status(1, 0);
    regs.write(ADDR_STATUS, 32'h0);
    expect_status(1, 0);
    regs.write(ADDR_STATUS, 32'h2);
    expect_status(1, 0);
    regs.write(ADDR_STATUS, 32'h1);
    expect_status(0, 0);

    // Estimate stream one symbol ahead, so sym discards one
    gen.send_one_stream(1'b1, 0, 5, 4);
    gen.skip_tag(1'b0);
    gen.send_symbol(0, 6, 0);
    wait_idle();
    expect_status(0, 1);
    regs.write(ADDR_STATUS, 32'h2);
    expect_status(0, 0);

    // Symbol stream ahead by one and by two, so est discards
    gen.send_one_stream(1'b0, 0, 6, 4);
    gen.skip_tag(1'b1);
    gen.send_symbol(0, 7, 0);
    gen.send_one_stream(1'b0, 0, 7, 4);
    gen.send_one_stream(1'b0, 0, 8, 0);
    gen.skip_tag(1'b1);
    gen.skip_tag(1'b1);
    gen.send_symbol(0, 8, 4);
    wait_idle();
    $display("INFO alignment: sym discarded %0d, est discarded %0d", joiner.sym_discards, joiner.est_discards);
    if (joiner.sym_discards != 1 || joiner.est_discards != 3)
      fail("alignment scenario did not give the planned discards");
    expect_status(0, 1);

    // Both errors, then clear both
    gen.send_frames(0, 9, 0, 10, 10);
    gen.send_one_stream(1'b0, 0, 9, 4);
    gen.skip_tag(1'b1);
    gen.send_symbol(0, 10, 0);
    wait_idle();
    expect_status(1, 1);
    regs.write(ADDR_STATUS, 32'h3);
    expect_status(0, 0);
    check_counters_exact();
  endtask

  // ==========================================================================
  // Test: carriers
  // ==========================================================================

  task automatic test_carriers();
    initial_resets();
    set_serving(0, pci_with_shift(1));
    set_serving(2, pci_with_shift(4));
    set_serving(1, pci_with_shift(3));
    for (int e = 0; e < CELLS; e++) begin
      regs.write_cell(e, 1'b1, (e % 2) ? 2 : 0, rng.range(0, 7), pci_with_shift(rng.range(0, 5)), rng.range(0, 65535));
      gen.neighbor[e] = real'(rng.range(500, 5000));
    end

    gen.send_symbol(0, 4, 0);
    gen.send_symbol(2, 11, 0);
    gen.send_symbol(0, 4, 4);
    gen.send_symbol(2, 11, 4);
    gen.send_symbol(1, 0, 0);
    gen.send_symbol(0, 5, 0);
    gen.send_symbol(2, 12, 0);
    wait_idle();
    check_counters_exact();
    regs.check(ADDR_STATUS);

    // Walks that skip entries: carrier 3 matches the last entry alone, carrier
    // 0 ends with disabled and other-carrier entries, and carrier 1 has only a
    // disabled entry.
    set_serving(3, pci_with_shift(2));
    regs.write_cell(15, 1'b1, 3, 2, pci_with_shift(5), rng.range(0, 65535));
    regs.write_cell(13, 1'b1, 2, 3, pci_with_shift(0), rng.range(0, 65535));
    regs.write_cell(12, 1'b0, 0, 1, pci_with_shift(4), rng.range(0, 65535));
    regs.write_cell(14, 1'b0, 0, 1, pci_with_shift(3), rng.range(0, 65535));
    regs.write_cell(11, 1'b0, 1, 2, pci_with_shift(1), rng.range(0, 65535));
    gen.send_symbol(3, 1, 0);
    gen.send_symbol(1, 1, 4);
    gen.send_symbol(0, 2, 0);
    gen.send_symbol(1, 2, 4);
    gen.send_symbol(3, 3, 0);
    gen.send_symbol(0, 3, 4);
    wait_idle();
    check_counters_exact();

    // SYM_CYCLES saturates under a report stall of more than 65,535 cycles
    sink_mode    = 1;
    sink_percent = 0;
    stall_cycles = 0;
    watchdog_us  = watchdog_us + 70.0;
    gen.send_symbol(0, 4, 0);
    while (stall_cycles < 66000) @(posedge clk);
    sink_mode = 0;
    wait_idle();
    model.last_cycles = 65536;
    model.max_cycles  = 65536;
    regs.check(ADDR_SYM_CYCLES);
    regs.check(ADDR_CYCLES_MAX);
    gen.send_symbol(0, 4, 4);
    wait_idle();
    check_counters_exact();
  endtask

  // ==========================================================================
  // Test: tablewrite
  // ==========================================================================

  task automatic test_tablewrite();
    longint      last_cycle;
    logic [31:0] cfg3;
    logic [31:0] step3;
    logic [31:0] cfg5;
    logic [31:0] step5;

    initial_resets();
    set_serving(0, rng.range(0, 503));
    for (int e = 0; e < 6; e++) begin
      regs.write_cell(e, 1'b1, 0, 2, pci_with_shift(e), rng.range(0, 65535));
      gen.neighbor[e] = 3000.0;
    end

    gen.send_symbol(0, 0, 0);
    wait_idle();

    // Entry 5 is written before its preload and entry 3 while it is processed
    cfg3  = cell_cfg_word(1'b1, 0, 1, pci_with_shift(2));
    step3 = 32'(rng.range(0, 65535));
    cfg5  = cell_cfg_word(1'b1, 0, 3, pci_with_shift(1));
    step5 = 32'(rng.range(0, 65535));
    model.write(12'(ADDR_CELL_CFG + 40), cfg5);
    model.write(12'(ADDR_CELL_STEP + 40), step5);
    gen.send_symbol(0, 0, 4);
    while (!(sym_src.idle() && est_src.idle())) @(posedge clk);
    last_cycle = (sym_last_cycle > est_last_cycle) ? sym_last_cycle : est_last_cycle;

    ahb.queue.delete();
    ahb.add(12'(ADDR_CELL_CFG + 40), 1'b1, cfg5);
    ahb.add(12'(ADDR_CELL_STEP + 40), 1'b1, step5);
    ahb.execute();
    if (ahb.queue[0].error || ahb.queue[1].error) fail("entry 5 write answered ERROR");

    // Cell 3 starts about 3 * 107 cycles after the symbol's first RE read
    while (cycle < last_cycle + 3 * CELL_CYCLES + 25) @(posedge clk);
    $display("INFO entry 3 write issued %0d cycles after the last input beat", cycle - last_cycle);
    ahb.queue.delete();
    ahb.add(12'(ADDR_CELL_CFG + 24), 1'b1, cfg3);
    ahb.add(12'(ADDR_CELL_STEP + 24), 1'b1, step3);
    ahb.execute();
    $display("INFO entry 3 write done %0d cycles after the last input beat", cycle - last_cycle);
    if (ahb.queue[0].error || ahb.queue[1].error) fail("entry 3 write answered ERROR");
    model.write(12'(ADDR_CELL_CFG + 24), cfg3);
    model.write(12'(ADDR_CELL_STEP + 24), step3);
    wait_idle();

    // Next pass takes the new entry 3 with a restart
    gen.send_symbol(0, 1, 0);
    wait_idle();

    // Writes with no symbol running, one of them with unchanged content
    regs.write_cell(1, 1'b1, 0, 4, pci_with_shift(5), rng.range(0, 65535));
    regs.write(12'(ADDR_CELL_STEP + 16), model.cell_step[2]);
    gen.send_symbol(0, 1, 4);
    gen.send_symbol(0, 2, 0);
    wait_idle();
    for (int e = 0; e < 6; e++) begin
      regs.check(12'(ADDR_CELL_CFG + 8 * e));
      regs.check(12'(ADDR_CELL_STEP + 8 * e));
    end
    check_counters_exact();

    // A write to one entry restarts that entry alone
    for (int e = 0; e < CELLS; e++) begin
      regs.write_cell(e, 1'b1, 0, 1 + e % 4, pci_with_shift(e % 6), rng.range(0, 65535));
      gen.neighbor[e] = 3000.0;
    end
    gen.send_symbol(0, 3, 0);
    wait_idle();
    for (int round = 0; round < 3; round++) begin
      int target;
      target = (round == 0) ? 0 : (round == 1) ? CELLS - 1 : rng.range(1, CELLS - 2);
      if (round == 1) regs.write(12'(ADDR_CELL_CFG + 8 * target), model.cell_cfg[target]);
      else            regs.write(12'(ADDR_CELL_STEP + 8 * target), model.cell_step[target]);
      restart_cells = '0;
      gen.send_symbol(0, 4 + round, 4 * (round % 2));
      wait_idle();
      if (restart_cells != 16'(1) << target)
        fail($sformatf("after a write to entry %0d the restart bit was set for cells %b", target, restart_cells));
    end
    check_counters_exact();
  endtask

  // ==========================================================================
  // Test: fullscale
  // ==========================================================================

  task automatic test_fullscale();
    int serving_pci;

    initial_resets();
    serving_pci = pci_with_shift(2);
    set_serving(0, serving_pci);
    for (int e = 0; e < 6; e++)
      regs.write_cell(e, 1'b1, 0, e, pci_with_shift(e), rng.range(0, 65535));
    gen.est_kind = 1;

    // Every sample at -1 and at the top of the range
    gen.kind = 2;
    gen.level = -32768;
    gen.send_symbol(0, 3, 0);
    gen.level = 32767;
    gen.send_symbol(0, 3, 4);

    // Just below and just above RSSI saturation
    gen.level_signs = 1'b1;
    gen.level = 21400;
    gen.send_symbol(0, 4, 0);
    gen.level = 21410;
    gen.send_symbol(0, 4, 4);

    // No input power, then almost none with full-scale estimates
    gen.level_signs = 1'b0;
    gen.level = 0;
    gen.send_symbol(0, 5, 0);
    gen.level_signs = 1'b1;
    gen.level = 1;
    gen.send_symbol(0, 5, 4);

    // Extremes everywhere
    gen.kind = 3;
    gen.send_symbol(0, 6, 0);
    gen.send_symbol(0, 6, 4);
    wait_idle();
    check_counters_exact();

    if (model.saturated_symbols < 3 || model.silent_symbols != 1 || model.clipped_samples == 0 ||
        model.full_quotients == 0 || model.largest_rssi < 64'd1_099_000_000_000)
      fail($sformatf("full-scale targets missed: %0d saturated, %0d silent, %0d clipped, %0d full RSRQ, largest RSSI %0d",
                     model.saturated_symbols, model.silent_symbols, model.clipped_samples,
                     model.full_quotients, model.largest_rssi));
  endtask

  // ==========================================================================
  // Test: phase
  // ==========================================================================

  task automatic test_phase();
    int steps [] = '{0, 1, 16'h1FFF, 16'h2000, 16'h4000, 16'h6000, 16'h8000, 16'hA000,
                     16'hC000, 16'hE000, 16'hFFFF, 16'h7FFF, 16'h2001, 16'h5555, 16'hDFFF};
    int index;

    initial_resets();
    set_serving(0, rng.range(0, 503));
    index = 0;
    for (int round = 0; round < 3; round++) begin
      for (int e = 0; e < 12; e++) begin
        regs.write_cell(e, 1'b1, 0, rng.range(0, 7), pci_with_shift(e % 6),
                   (index < steps.size()) ? steps[index] : rng.range(0, 65535));
        gen.neighbor[e] = real'(rng.range(1000, 9000));
        index++;
      end
      gen.kind = (round == 2) ? 1 : 0;
      gen.send_symbol(0, rng.range(0, 19), 0);
      gen.send_symbol(0, rng.range(0, 19), 4);
      wait_idle();
    end
    check_counters_exact();
  endtask

  // ==========================================================================
  // Test: ahb
  // ==========================================================================

  task automatic expect_error(logic [11:0] addr, bit write, logic [2:0] size, string what);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    ahb.single(addr, write, rng.next(), size, rdata, error, done);
    if (!done || !error)
      fail($sformatf("%s at %h size %0d: done %0d error %0d, expected ERROR", what, addr, size, done, error));
  endtask

  task automatic test_ahb();
    logic [11:0] unmapped [] = '{12'h004, 12'h00C, 12'h030, 12'h0FC, 12'h180, 12'h1FC, 12'h200,
                                 12'h7FC, 12'h900, 12'hFFC};
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] rdata;
    bit          error;
    bit          done;

    initial_resets();
    regs.check_all();

    // Read-back of every writable register with ones, zeros and random data
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int c = 0; c < CARRIERS; c++)
        regs.write(12'(ADDR_SERV_PCI + 4 * c), (pattern == 0) ? '1 : (pattern == 1) ? '0 : rng.next());
      for (int e = 0; e < CELLS; e++) begin
        regs.write(12'(ADDR_CELL_CFG + 8 * e), (pattern == 0) ? '1 : (pattern == 1) ? '0 : rng.next());
        regs.write(12'(ADDR_CELL_STEP + 8 * e), (pattern == 0) ? '1 : (pattern == 1) ? '0 : rng.next());
      end
      regs.write(ADDR_ID, '1);
      regs.write(ADDR_SYM_CYCLES, '1);
      regs.check_all();
    end

    // Unmapped addresses read 0 and ignore writes
    for (int i = 0; i < unmapped.size(); i++) begin
      regs.write(unmapped[i], '1);
      regs.check(unmapped[i]);
    end
    regs.check_all();

    // Bad sizes and unaligned addresses
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(12'h010, 1'b1, 3'(size), "bad hsize write");
      expect_error(ADDR_ID, 1'b0, 3'(size), "bad hsize read");
      expect_error(12'h108, 1'b1, 3'(size), "bad hsize write");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(12'(12'h010 + offset), 1'b1, 3'd2, "unaligned write");
      expect_error(12'(ADDR_ID + offset), 1'b0, 3'd2, "unaligned read");
      expect_error(12'(12'h108 + offset), 1'b1, 3'd2, "unaligned write");
    end
    regs.check_all();

    // Idle and unselected transfers have no effect
    ahb.queue.delete();
    ahb.add(12'h014, 1'b1, 32'h0AB, 3'd2, 2'b00, 1'b1);
    ahb.add(12'h014, 1'b1, 32'h0AC, 3'd2, 2'b10, 1'b0);
    ahb.execute();
    foreach (ahb.queue[i])
      if (ahb.queue[i].error || ahb.queue[i].waits != 0)
        fail($sformatf("idle or unselected transfer %0d: error %0d waits %0d", i, ahb.queue[i].error,
                       ahb.queue[i].waits));
    regs.check(12'h014);

    // Pipelined transfers, one of them an error in the middle
    ahb.queue.delete();
    ahb.add(12'h010, 1'b1, 32'h111);
    ahb.add(12'h014, 1'b1, 32'h122);
    ahb.add(12'h016, 1'b1, 32'h133);
    ahb.add(12'h018, 1'b1, 32'h144, 3'd1);
    ahb.add(12'h01C, 1'b1, 32'h155);
    ahb.add(12'h010, 1'b0, '0);
    ahb.add(12'h01C, 1'b0, '0);
    ahb.execute();
    for (int i = 0; i < 7; i++) begin
      if (!ahb.queue[i].done) fail($sformatf("pipelined transfer %0d did not complete", i));
      if (ahb.queue[i].error != (i == 2 || i == 3))
        fail($sformatf("pipelined transfer %0d error %0d", i, ahb.queue[i].error));
      if (ahb.queue[i].write && !ahb.queue[i].error) model.write(ahb.queue[i].addr, ahb.queue[i].wdata);
    end
    if (ahb.queue[5].rdata !== 32'h111 || ahb.queue[6].rdata !== 32'h155)
      fail($sformatf("pipelined reads %h %h, expected 111 155", ahb.queue[5].rdata, ahb.queue[6].rdata));
    regs.check_all();

    // A symbol to make the counters count, then RC, RO and W1C behaviour
    set_serving(0, rng.range(0, 503));
    for (int e = 0; e < CELLS; e++)
      regs.write_cell(e, e < 5, 0, 2, pci_with_shift(e % 6), rng.range(0, 65535));
    for (int e = 0; e < 5; e++) gen.neighbor[e] = 2000.0;
    gen.send_symbol(0, 1, 0);
    wait_idle();
    check_counters_exact();
    regs.read(ADDR_CONFLICTS, first);
    regs.read(ADDR_CONFLICTS, value);
    if (value != first || value == 0) fail($sformatf("CONFLICTS read twice gives %0d then %0d", first, value));
    regs.write(ADDR_SYM_CYCLES, '0);
    regs.check(ADDR_SYM_CYCLES);
    regs.write(ADDR_CYCLES_MAX, '0);
    regs.write(ADDR_CONFLICTS, 32'h1234);
    regs.write(ADDR_SYMBOLS, '1);
    check_counters_exact();

    // Rejected writes to a cell entry must not restart its filter
    expect_error(12'h108, 1'b1, 3'd1, "half-word write");
    expect_error(12'h10D, 1'b1, 3'd2, "unaligned write");
    expect_error(12'h104, 1'b1, 3'd0, "byte write");
    regs.write(12'h188, '1);
    gen.send_symbol(0, 1, 4);
    wait_idle();

    // Accepted write with the same content restarts it
    regs.write(12'h118, model.cell_cfg[3]);
    gen.send_symbol(0, 2, 0);
    wait_idle();

    // STATUS: bits set by framing and tag errors, cleared by ones only
    gen.send_frames(0, 2, 4, 20, 20);
    gen.send_one_stream(1'b0, 0, 3, 0);
    gen.skip_tag(1'b1);
    gen.send_symbol(0, 3, 4);
    wait_idle();
    regs.check(ADDR_STATUS);
    regs.write(ADDR_STATUS, 32'hFFFF_FFFC);
    regs.check(ADDR_STATUS);
    regs.write(ADDR_STATUS, 32'h2);
    regs.check(ADDR_STATUS);
    regs.write(ADDR_STATUS, 32'h1);
    regs.check(ADDR_STATUS);
    regs.check_all();
    ahb.single(ADDR_ID, 1'b0, '0, 3'd2, rdata, error, done);
    if (rdata !== ID_VALUE || error) fail($sformatf("ID reads %h", rdata));
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  // A test with a long stall raises watchdog_us while it runs
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    while ($realtime < watchdog_us * 1000.0) #1000.0;
    fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
    finish_run();
  end

  initial begin
    int offset;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    offset = 0;
    for (int i = 0; i < test_name.len(); i++) offset = offset * 31 + int'(test_name[i]);
    rng         = new(longint'(seed) * 1000003 + longint'(offset));
    model       = new();
    joiner      = new(model);
    sym_src     = new();
    est_src     = new();
    sym_monitor = new();
    est_monitor = new();
    gen         = new(rng, model, sym_src, est_src);
    ahb         = new(bus, rng);
    regs        = new(ahb, model);
    $display("INFO test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period);

    case (test_name)
      "workload":   test_workload();
      "stress":     test_stress();
      "resets":     test_resets();
      "errors":     test_errors();
      "carriers":   test_carriers();
      "tablewrite": test_tablewrite();
      "fullscale":  test_fullscale();
      "phase":      test_phase();
      "ahb":        test_ahb();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    finish_run();
  end

endmodule
