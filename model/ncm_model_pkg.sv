// ============================================================================
// ncm_model_pkg.sv : bit-exact transaction model of the engine
// ============================================================================

package ncm_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SUBCARRIERS  = 300;
  localparam int ANTENNAS     = 4;
  localparam int CELLS        = 16;
  localparam int PAIRS        = 50;
  localparam int CRS_RES      = 100;
  localparam int CARRIERS     = 4;
  localparam int STAGES       = 18;
  localparam int CHIP_OFFSET  = 170;
  localparam int CHIPS        = 272;

  localparam longint RSSI_MAX = (64'sd1 <<< 40) - 1;

  localparam int TWO_PI_Q13   = 51472;
  localparam int ATAN_Q16 [5] = '{51472, 30386, 16055, 8150, 4091};

  localparam int CELL_TICKS   = 104;
  localparam int CELL_CYCLES  = 107;
  localparam int LAST_CELL    = 117;
  localparam int BOUNDARY_CONFLICTS = 3;

  localparam logic [31:0] ID_VALUE = 32'h4E43_4D01;

  // Register addresses
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_SERV_PCI    = 12'h010;
  localparam logic [11:0] ADDR_SYM_CYCLES  = 12'h020;
  localparam logic [11:0] ADDR_CYCLES_MAX  = 12'h024;
  localparam logic [11:0] ADDR_CONFLICTS   = 12'h028;
  localparam logic [11:0] ADDR_SYMBOLS     = 12'h02C;
  localparam logic [11:0] ADDR_CELL_CFG    = 12'h100;
  localparam logic [11:0] ADDR_CELL_STEP   = 12'h104;

  localparam logic [31:0] CELL_CFG_MASK    = 32'h01FF_0077;
  localparam logic [31:0] CELL_STEP_MASK   = 32'h0000_FFFF;
  localparam logic [31:0] SERV_PCI_MASK    = 32'h0000_01FF;

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  function automatic int sat16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int lane_i(logic [127:0] word, int ant);
    return int'($signed(word[32*ant+16 +: 16]));
  endfunction

  function automatic int lane_q(logic [127:0] word, int ant);
    return int'($signed(word[32*ant +: 16]));
  endfunction

  function automatic logic [127:0] pack_lanes(int i_val [ANTENNAS], int q_val [ANTENNAS]);
    logic [127:0] word;
    for (int ant = 0; ant < ANTENNAS; ant++) begin
      word[32*ant+16 +: 16] = 16'(i_val[ant]);
      word[32*ant +: 16]    = 16'(q_val[ant]);
    end
    return word;
  endfunction

  // Round half up, arithmetic shift
  function automatic int round_shift(int value, int shift);
    if (shift == 0) return value;
    return (value + (1 <<< (shift - 1))) >>> shift;
  endfunction

  // ==========================================================================
  // Gold sequence and CRS positions
  // ==========================================================================

  function automatic int unsigned crs_c_init(int slot, int symbol, int pci);
    return 1024 * (7 * (slot + 1) + symbol + 1) * (2 * pci + 1) + 2 * pci + 1;
  endfunction

  // Chips c(0) to c(CHIPS-1), bit n of the result holds c(n)
  function automatic logic [CHIPS-1:0] gold_chips(int unsigned c_init);
    logic [30:0]       x1;
    logic [30:0]       x2;
    logic [CHIPS-1:0]  chips;
    logic              new1;
    logic              new2;

    x1 = 31'd1;
    x2 = c_init[30:0];
    for (int n = 0; n < 1600 + CHIPS; n++) begin
      if (n >= 1600) chips[n - 1600] = x1[0] ^ x2[0];
      new1 = x1[3] ^ x1[0];
      new2 = x2[3] ^ x2[2] ^ x2[1] ^ x2[0];
      x1 = {new1, x1[30:1]};
      x2 = {new2, x2[30:1]};
    end
    return chips;
  endfunction

  // Sign of chip c(n): +1 for 0, -1 for 1
  function automatic int chip_sign(logic [CHIPS-1:0] chips, int n);
    return chips[n] ? -1 : 1;
  endfunction

  function automatic int crs_v(int symbol, int port);
    if (symbol == 0) return (port == 0) ? 0 : 3;
    return (port == 0) ? 3 : 0;
  endfunction

  function automatic int crs_k(int pci, int symbol, int port, int m);
    return 6 * m + ((crs_v(symbol, port) + pci % 6) % 6);
  endfunction

  // RE number n (0 to 99) in processing order to subcarrier
  function automatic int re_subcarrier(int pci, int symbol, int n);
    int rb   = n / 4;
    int port = (n / 2) % 2;
    int m    = 2 * rb + n % 2;
    return crs_k(pci, symbol, port, m);
  endfunction

  function automatic int re_m(int n);
    return 2 * (n / 4) + n % 2;
  endfunction

  // ==========================================================================
  // Rotator
  // ==========================================================================

  // Directions s_0 to s_17 of one RE, bit i set for +1
  function automatic logic [STAGES-1:0] rotation_directions(int residual);
    logic [STAGES-1:0] dirs;
    int                z;
    int                b;

    z = (residual * TWO_PI_Q13 + 4096) >>> 13;
    for (int i = 0; i < 5; i++) begin
      dirs[i] = (z >= 0);
      z = dirs[i] ? z - ATAN_Q16[i] : z + ATAN_Q16[i];
    end
    b = z + 4096;
    for (int i = 5; i < STAGES; i++) dirs[i] = b[17 - i];
    return dirs;
  endfunction

  // Rotate (x, y) by exp(+j 2 pi theta / 2^16) with the CORDIC gain
  function automatic void rotate(input int x_in, input int y_in, input int theta,
                                 output int x_out, output int y_out);
    int                angle;
    int                quadrant;
    int                residual;
    int                x;
    int                y;
    int                x_next;
    int                sx;
    int                sy;
    logic [STAGES-1:0] dirs;

    angle    = (theta & 16'hFFFF) + 8192;
    quadrant = (angle >> 14) & 3;
    residual = (angle & 16383) - 8192;

    case (quadrant)
      0: begin x =  x_in; y =  y_in; end
      1: begin x = -y_in; y =  x_in; end
      2: begin x = -x_in; y = -y_in; end
      default: begin x =  y_in; y = -x_in; end
    endcase

    dirs = rotation_directions(residual);
    for (int i = 0; i < STAGES; i++) begin
      sy = round_shift(y, i);
      sx = round_shift(x, i);
      if (dirs[i]) begin
        x_next = x - sy;
        y      = y + sx;
      end else begin
        x_next = x + sy;
        y      = y - sx;
      end
      x = x_next;
    end
    x_out = x;
    y_out = y;
  endfunction

  // ==========================================================================
  // Report beats
  // ==========================================================================

  function automatic int rsrq_quotient(longint rsrp, longint rssi);
    longint quotient;
    if (rssi == 0 || rsrp >= rssi) return 65535;
    quotient = (((rsrp <<< 17) / rssi) + 1) >>> 1;
    return (quotient > 65535) ? 65535 : int'(quotient);
  endfunction

  function automatic logic [63:0] report_beat0(int entry, int carrier, int slot, int symbol,
                                               bit rssi_sat, bit restart, longint rssi);
    return {4'(entry), 2'(carrier), 5'(slot), 4'(symbol), rssi_sat, restart, 7'd0, 40'(rssi)};
  endfunction

  function automatic logic [63:0] report_beat1(int rsrq, longint rsrp);
    return {8'd0, 16'(rsrq), 40'(rsrp)};
  endfunction

  // Symbol cycles and conflicts without backpressure
  function automatic int symbol_cycles(int cells);
    return (cells == 0) ? 0 : CELL_CYCLES * (cells - 1) + LAST_CELL;
  endfunction

  // Lower bound with any backpressure
  function automatic int symbol_ticks(int cells);
    return (cells == 0) ? 0 : CELL_TICKS * (cells - 1) + LAST_CELL;
  endfunction

  function automatic int symbol_conflicts(int cells);
    return (cells == 0) ? 0 : BOUNDARY_CONFLICTS * (cells - 1);
  endfunction

  // ==========================================================================
  // Stream frames
  // ==========================================================================

  // One stream's beats up to and including tlast
  class ncm_frame;
    logic [127:0] data [$];
    logic [12:0]  user [$];

    function int length();
      return data.size();
    endfunction

    function void add(logic [127:0] beat_data, logic [12:0] beat_user);
      data.push_back(beat_data);
      user.push_back(beat_user);
    endfunction
  endclass

  // A joined symbol as capture sees it
  class ncm_symbol;
    int           tag;
    int           carrier;
    int           slot;
    int           symbol;
    logic [127:0] sym_data [SUBCARRIERS];
    logic [127:0] est_data [SUBCARRIERS];
  endclass

  // One expected report beat
  typedef struct packed {
    logic        last;
    logic [63:0] data;
  } report_beat_t;

  // ==========================================================================
  // Engine model
  // ==========================================================================

  class ncm_model;

    // Registers and cell table
    logic [31:0] cell_cfg  [CELLS];
    logic [31:0] cell_step [CELLS];
    logic [8:0]  serv_pci  [CARRIERS];
    bit          restart   [CELLS];
    bit          status_frame;
    bit          status_align;

    // Counters as predicted without backpressure, and the lower bounds
    int          last_cycles;
    int          max_cycles;
    int          last_ticks;
    int          max_ticks;
    longint      conflicts;
    longint      symbols;

    // Filter state per entry, pair and antenna
    int          state_i [CELLS][PAIRS][ANTENNAS];
    int          state_q [CELLS][PAIRS][ANTENNAS];

    // Output of the last capture
    longint      rssi;
    bit          rssi_sat;
    int          clean_i [SUBCARRIERS][ANTENNAS];
    int          clean_q [SUBCARRIERS][ANTENNAS];

    // Expected report beats
    report_beat_t expected [$];
    int           errors;

    // Corner cases reached, so that a test can prove it hit its target
    int           clipped_samples;
    int           saturated_symbols;
    int           silent_symbols;
    int           full_quotients;
    int           odd_kf_cells;
    longint       largest_rssi;

    function new();
      errors            = 0;
      clipped_samples   = 0;
      saturated_symbols = 0;
      silent_symbols    = 0;
      full_quotients    = 0;
      odd_kf_cells      = 0;
      largest_rssi      = 0;
      for (int c = 0; c < CELLS; c++)
        for (int j = 0; j < PAIRS; j++)
          for (int ant = 0; ant < ANTENNAS; ant++) begin
            state_i[c][j][ant] = 0;
            state_q[c][j][ant] = 0;
          end
      reset_core();
    endfunction

    function void reset_core();
      for (int c = 0; c < CELLS; c++) begin
        cell_cfg[c]  = '0;
        cell_step[c] = '0;
        restart[c]   = 1'b1;
      end
      for (int c = 0; c < CARRIERS; c++) serv_pci[c] = '0;
      status_frame = 1'b0;
      status_align = 1'b0;
      clear_counters();
      last_cycles  = 0;
      last_ticks   = 0;
      expected.delete();
    endfunction

    function void clear_counters();
      max_cycles = 0;
      max_ticks  = 0;
      conflicts  = 0;
      symbols    = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    function logic [31:0] read(logic [11:0] addr);
      int entry;
      if (addr == ADDR_ID) return ID_VALUE;
      if (addr == ADDR_STATUS) return {30'd0, status_align, status_frame};
      if (addr >= ADDR_SERV_PCI && addr < ADDR_SERV_PCI + 16 && addr[1:0] == 0)
        return {23'd0, serv_pci[(addr - ADDR_SERV_PCI) >> 2]};
      if (addr == ADDR_SYM_CYCLES) return 32'((last_cycles > 65535) ? 65535 : last_cycles);
      if (addr == ADDR_CYCLES_MAX) return 32'((max_cycles > 65535) ? 65535 : max_cycles);
      if (addr == ADDR_CONFLICTS) return 32'(conflicts);
      if (addr == ADDR_SYMBOLS) return 32'(symbols);
      if (addr >= ADDR_CELL_CFG && addr < ADDR_CELL_CFG + 8 * CELLS && addr[1:0] == 0) begin
        entry = (addr - ADDR_CELL_CFG) >> 3;
        return addr[2] ? cell_step[entry] : cell_cfg[entry];
      end
      return 32'd0;
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data);
      int entry;
      if (addr == ADDR_STATUS) begin
        if (data[0]) status_frame = 1'b0;
        if (data[1]) status_align = 1'b0;
      end else if (addr >= ADDR_SERV_PCI && addr < ADDR_SERV_PCI + 16 && addr[1:0] == 0) begin
        serv_pci[(addr - ADDR_SERV_PCI) >> 2] = data[8:0];
      end else if (addr == ADDR_CYCLES_MAX) begin
        max_cycles = 0;
        max_ticks  = 0;
      end else if (addr == ADDR_CONFLICTS) begin
        conflicts = 0;
      end else if (addr == ADDR_SYMBOLS) begin
        symbols = 0;
      end else if (addr >= ADDR_CELL_CFG && addr < ADDR_CELL_CFG + 8 * CELLS && addr[1:0] == 0) begin
        entry = (addr - ADDR_CELL_CFG) >> 3;
        if (addr[2]) cell_step[entry] = data & CELL_STEP_MASK;
        else         cell_cfg[entry]  = data & CELL_CFG_MASK;
        restart[entry] = 1'b1;
      end
    endfunction

    function bit cell_enabled(int entry);
      return cell_cfg[entry][0];
    endfunction

    function int cell_carrier(int entry);
      return int'(cell_cfg[entry][2:1]);
    endfunction

    function int cell_kf(int entry);
      int kf = int'(cell_cfg[entry][6:4]);
      return (kf > 4) ? 4 : kf;
    endfunction

    function int cell_pci(int entry);
      return int'(cell_cfg[entry][24:16]);
    endfunction

    // ------------------------------------------------------------------------
    // Capture: RSSI and serving-cell subtraction
    // ------------------------------------------------------------------------

    function void capture(ncm_symbol sym);
      logic [CHIPS-1:0] chips;
      int               pci;
      int               k;
      int               a;
      int               b;
      int               y_i;
      int               y_q;
      int               e_i;
      int               e_q;
      bit               serving [SUBCARRIERS];
      int               serv_a [SUBCARRIERS];
      int               serv_b [SUBCARRIERS];

      rssi     = 0;
      rssi_sat = 1'b0;
      for (int sc = 0; sc < SUBCARRIERS; sc++)
        for (int ant = 0; ant < ANTENNAS; ant++) begin
          y_i = lane_i(sym.sym_data[sc], ant);
          y_q = lane_q(sym.sym_data[sc], ant);
          rssi += longint'(y_i) * y_i + longint'(y_q) * y_q;
          if (rssi > RSSI_MAX) begin
            rssi     = RSSI_MAX;
            rssi_sat = 1'b1;
          end
        end

      pci   = int'(serv_pci[sym.carrier]);
      chips = gold_chips(crs_c_init(sym.slot, sym.symbol, pci));
      for (int sc = 0; sc < SUBCARRIERS; sc++) serving[sc] = 1'b0;
      for (int port = 0; port < 2; port++)
        for (int m = 0; m < PAIRS; m++) begin
          k = crs_k(pci, sym.symbol, port, m);
          serving[k] = 1'b1;
          serv_a[k]  = chip_sign(chips, 2 * m + CHIP_OFFSET);
          serv_b[k]  = chip_sign(chips, 2 * m + CHIP_OFFSET + 1);
        end

      for (int sc = 0; sc < SUBCARRIERS; sc++)
        for (int ant = 0; ant < ANTENNAS; ant++) begin
          y_i = lane_i(sym.sym_data[sc], ant);
          y_q = lane_q(sym.sym_data[sc], ant);
          if (serving[sc]) begin
            a   = serv_a[sc];
            b   = serv_b[sc];
            e_i = lane_i(sym.est_data[sc], ant);
            e_q = lane_q(sym.est_data[sc], ant);
            clean_i[sc][ant] = sat16(y_i - (a * e_i - b * e_q));
            clean_q[sc][ant] = sat16(y_q - (a * e_q + b * e_i));
            if (clean_i[sc][ant] != y_i - (a * e_i - b * e_q)) clipped_samples++;
            if (clean_q[sc][ant] != y_q - (a * e_q + b * e_i)) clipped_samples++;
          end else begin
            clean_i[sc][ant] = y_i;
            clean_q[sc][ant] = y_q;
          end
        end
    endfunction

    // ------------------------------------------------------------------------
    // One cell of one symbol
    // ------------------------------------------------------------------------

    function void process_cell(ncm_symbol sym, int entry, logic [31:0] cfg, logic [31:0] step,
                               bit restart_copy, output longint rsrp);
      logic [CHIPS-1:0] chips;
      int               pci;
      int               kf;
      int               k;
      int               m;
      int               a;
      int               b;
      int               theta;
      int               x;
      int               y;
      int               u_i [2][ANTENNAS];
      int               u_q [2][ANTENNAS];
      int               avg_i;
      int               avg_q;
      int               s_i;
      int               s_q;

      pci   = int'(cfg[24:16]);
      kf    = (int'(cfg[6:4]) > 4) ? 4 : int'(cfg[6:4]);
      chips = gold_chips(crs_c_init(sym.slot, sym.symbol, pci));
      rsrp  = 0;

      for (int n = 0; n < CRS_RES; n++) begin
        k     = re_subcarrier(pci, sym.symbol, n);
        m     = re_m(n);
        a     = chip_sign(chips, 2 * m + CHIP_OFFSET);
        b     = chip_sign(chips, 2 * m + CHIP_OFFSET + 1);
        theta = (k * int'(step[15:0])) & 16'hFFFF;
        for (int ant = 0; ant < ANTENNAS; ant++) begin
          x = a * clean_i[k][ant] + b * clean_q[k][ant];
          y = a * clean_q[k][ant] - b * clean_i[k][ant];
          rotate(x, y, theta, u_i[n % 2][ant], u_q[n % 2][ant]);
          if (u_i[n % 2][ant] > 131071 || u_i[n % 2][ant] < -131072 ||
              u_q[n % 2][ant] > 131071 || u_q[n % 2][ant] < -131072) begin
            $display("MODEL ERROR: rotator output outside 18 bits, cell %0d RE %0d", entry, n);
            errors++;
          end
        end
        if (n % 2 == 1) begin
          for (int ant = 0; ant < ANTENNAS; ant++) begin
            avg_i = (u_i[0][ant] + u_i[1][ant] + 4) >>> 3;
            avg_q = (u_q[0][ant] + u_q[1][ant] + 4) >>> 3;
            if (restart_copy || kf == 0) begin
              s_i = avg_i;
              s_q = avg_q;
            end else begin
              s_i = state_i[entry][n / 2][ant] + round_shift(avg_i - state_i[entry][n / 2][ant], kf);
              s_q = state_q[entry][n / 2][ant] + round_shift(avg_q - state_q[entry][n / 2][ant], kf);
            end
            if (s_i > 32767 || s_i < -32768 || s_q > 32767 || s_q < -32768) begin
              $display("MODEL ERROR: filter state outside 16 bits, cell %0d pair %0d", entry, n / 2);
              errors++;
            end
            state_i[entry][n / 2][ant] = s_i;
            state_q[entry][n / 2][ant] = s_q;
            rsrp += longint'(s_i) * s_i + longint'(s_q) * s_q;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // One symbol: capture, table walk and reports
    // ------------------------------------------------------------------------

    function int process_symbol(ncm_symbol sym);
      int     cells;
      longint rsrp;
      bit     restart_copy;

      capture(sym);
      if (rssi_sat) saturated_symbols++;
      if (rssi == 0) silent_symbols++;
      if (!rssi_sat && rssi > largest_rssi) largest_rssi = rssi;
      cells = 0;
      for (int entry = 0; entry < CELLS; entry++) begin
        if (!cell_enabled(entry) || cell_carrier(entry) != sym.carrier) continue;
        restart_copy   = restart[entry];
        restart[entry] = 1'b0;
        process_cell(sym, entry, cell_cfg[entry], cell_step[entry], restart_copy, rsrp);
        if (rsrp >= rssi && rssi != 0) full_quotients++;
        if (cell_cfg[entry][6:4] > 4) odd_kf_cells++;
        expected.push_back('{last: 1'b0,
                             data: report_beat0(entry, sym.carrier, sym.slot, sym.symbol,
                                                rssi_sat, restart_copy, rssi)});
        expected.push_back('{last: 1'b1,
                             data: report_beat1(rsrq_quotient(rsrp, rssi), rsrp)});
        cells++;
      end

      if (cells > 0) begin
        last_cycles = symbol_cycles(cells);
        last_ticks  = symbol_ticks(cells);
        if (last_cycles > max_cycles) max_cycles = last_cycles;
        if (last_ticks > max_ticks) max_ticks = last_ticks;
        conflicts += symbol_conflicts(cells);
        symbols++;
      end
      return cells;
    endfunction

  endclass

  // ==========================================================================
  // Stream framing and alignment
  // ==========================================================================

  class ncm_joiner;
    ncm_model model;
    ncm_frame sym_frames [$];
    ncm_frame est_frames [$];
    bit       sym_skip;
    bit       est_skip;

    // Outcome counts
    int       joined;
    int       frame_errors;
    int       sym_discards;
    int       est_discards;

    function new(ncm_model engine);
      model        = engine;
      joined       = 0;
      frame_errors = 0;
      sym_discards = 0;
      est_discards = 0;
      sym_skip     = 1'b0;
      est_skip     = 1'b0;
    endfunction

    // Core reset: pending frames are lost and each stream is discarded up to its next tlast
    function void reset_core();
      sym_frames.delete();
      est_frames.delete();
      sym_skip = 1'b1;
      est_skip = 1'b1;
    endfunction

    function void push_sym(ncm_frame frame);
      if (sym_skip) begin
        sym_skip = 1'b0;
        return;
      end
      sym_frames.push_back(frame);
      join_frames();
    endfunction

    function void push_est(ncm_frame frame);
      if (est_skip) begin
        est_skip = 1'b0;
        return;
      end
      est_frames.push_back(frame);
      join_frames();
    endfunction

    function void join_frames();
      ncm_frame  sym_frame;
      ncm_frame  est_frame;
      ncm_symbol sym;
      int        lag;

      while (sym_frames.size() > 0 && est_frames.size() > 0) begin
        sym_frame = sym_frames[0];
        est_frame = est_frames[0];
        lag = int'(sym_frame.user[0][12:11] - est_frame.user[0][1:0]) & 3;
        if (lag == 1 || lag == 2) begin
          void'(est_frames.pop_front());
          model.status_align = 1'b1;
          est_discards++;
          continue;
        end
        if (lag == 3) begin
          void'(sym_frames.pop_front());
          model.status_align = 1'b1;
          sym_discards++;
          continue;
        end

        void'(sym_frames.pop_front());
        void'(est_frames.pop_front());
        if (sym_frame.length() != SUBCARRIERS || est_frame.length() != SUBCARRIERS) begin
          model.status_frame = 1'b1;
          frame_errors++;
          continue;
        end

        sym = new();
        sym.tag     = int'(sym_frame.user[0][12:11]);
        sym.carrier = int'(sym_frame.user[0][10:9]);
        sym.slot    = int'(sym_frame.user[0][8:4]);
        sym.symbol  = int'(sym_frame.user[0][3:0]);
        for (int sc = 0; sc < SUBCARRIERS; sc++) begin
          sym.sym_data[sc] = sym_frame.data[sc];
          sym.est_data[sc] = est_frame.data[sc];
        end
        void'(model.process_symbol(sym));
        joined++;
      end
    endfunction
  endclass

endpackage
