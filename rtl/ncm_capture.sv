// ============================================================================
// ncm_capture.sv : stream framing, RSSI and serving-cell CRS removal
// ============================================================================

module ncm_capture (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             stage_en,
  input  logic             pipe_en,
  input  logic             scan_en,
  input  logic [127:0]     sym_tdata,
  input  logic [12:0]      sym_tuser,
  input  logic             sym_tlast,
  input  logic             sym_tvalid,
  output logic             sym_tready,
  input  logic [127:0]     est_tdata,
  input  logic [1:0]       est_tuser,
  input  logic             est_tlast,
  input  logic             est_tvalid,
  output logic             est_tready,
  input  logic [3:0][8:0]  serv_pci,
  input  logic [1:0]       full,
  output logic             meta_write,
  output logic             meta_buffer,
  output logic [1:0]       meta_carrier,
  output logic [4:0]       meta_slot,
  output logic [3:0]       meta_symbol,
  output logic             write,
  output logic             write_buffer,
  output logic [8:0]       write_k,
  output logic [127:0]     write_data,
  output logic             commit,
  output logic             commit_buffer,
  output logic [39:0]      commit_rssi,
  output logic             commit_rssi_sat,
  output logic             frame_error,
  output logic             align_error
);

  typedef enum logic [1:0] {
    WAIT,
    SETUP,
    RUN
  } phase_t;

  localparam int LAST_BEAT = 299;

  // ---------------------------------------------------------------------------
  // Skid buffers
  // ---------------------------------------------------------------------------

  logic         sym_valid;
  logic         sym_take;
  logic [127:0] sym_data;
  logic [12:0]  sym_user;
  logic         sym_last;
  logic         est_valid;
  logic         est_take;
  logic [127:0] est_data;
  logic [1:0]   est_tag;
  logic         est_last;

  ncm_skid #(
    .WIDTH (142)
  ) u_sym_skid (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (sym_tvalid),
    .in_ready   (sym_tready),
    .in_data    ({sym_tdata, sym_tuser, sym_tlast}),
    .out_valid  (sym_valid),
    .out_ready  (sym_take),
    .out_data   ({sym_data, sym_user, sym_last})
  );

  ncm_skid #(
    .WIDTH (131)
  ) u_est_skid (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (est_tvalid),
    .in_ready   (est_tready),
    .in_data    ({est_tdata, est_tuser, est_tlast}),
    .out_valid  (est_valid),
    .out_ready  (est_take),
    .out_data   ({est_data, est_tag, est_last})
  );

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  phase_t     phase;
  logic [8:0] beat;
  logic [3:0] beat_phase;
  logic       fill_buffer;
  logic       sym_drop;
  logic       est_drop;

  logic       both_valid;
  logic       ready_to_start;
  logic [1:0] tag_diff;
  logic       setup_start;
  logic       gold_ready;
  logic       joined;
  logic       ends_well;
  logic       misframed;
  logic [8:0] pci;

  assign both_valid     = sym_valid & est_valid;
  assign ready_to_start = (phase == WAIT) & both_valid & ~sym_drop & ~est_drop;
  assign tag_diff       = sym_user[12:11] - est_tag;
  assign setup_start    = ready_to_start & (tag_diff == 2'd0) & ~full[fill_buffer];

  // A joined beat checks both tlast flags against the beat count
  assign joined    = (phase == RUN) & both_valid;
  assign ends_well = sym_last & est_last & (beat == 9'(LAST_BEAT));
  assign misframed = (sym_last | est_last | (beat == 9'(LAST_BEAT))) & ~ends_well;

  // The front registers and the status flags run on the tick clock and take
  // the events without pipe_en. Only the skid handshakes carry it.
  logic sym_want;
  logic est_want;

  assign sym_want = sym_valid & (sym_drop | joined);
  assign est_want = est_valid & (est_drop | joined);

  assign sym_take = pipe_en & sym_want;
  assign est_take = pipe_en & est_want;

  // Tag difference 1 or 2 puts the estimates behind, 3 the symbols
  assign align_error = ready_to_start & (tag_diff != 2'd0);
  assign frame_error = joined & misframed;

  logic   front_clk;
  phase_t phase_next;

  ncm_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_comb begin
    phase_next = phase;
    case (phase)
      WAIT: begin
        if (setup_start) begin
          phase_next = SETUP;
        end
      end
      SETUP: begin
        if (gold_ready) begin
          phase_next = RUN;
        end
      end
      default: begin
        if (joined && (sym_last || est_last || beat == 9'(LAST_BEAT))) begin
          phase_next = WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge front_clk) begin
    if (!rst_sync_n) begin
      phase       <= WAIT;
      beat        <= 9'd0;
      beat_phase  <= 4'd0;
      fill_buffer <= 1'b0;
      sym_drop    <= 1'b1;
      est_drop    <= 1'b1;
    end else begin
      phase <= phase_next;
      if (phase_next != RUN) begin
        beat       <= 9'd0;
        beat_phase <= 4'd0;
      end else if (joined) begin
        beat       <= beat + 9'd1;
        beat_phase <= (beat_phase == 4'd11) ? 4'd0 : beat_phase + 4'd1;
      end
      if (joined && ends_well) begin
        fill_buffer <= ~fill_buffer;
      end
      if (sym_want && sym_drop && sym_last) begin
        sym_drop <= 1'b0;
      end else if ((align_error && tag_diff == 2'd3) || (frame_error && !sym_last)) begin
        sym_drop <= 1'b1;
      end
      if (est_want && est_drop && est_last) begin
        est_drop <= 1'b0;
      end else if ((align_error && tag_diff != 2'd3) || (frame_error && !est_last)) begin
        est_drop <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol start
  // ---------------------------------------------------------------------------

  logic [1:0] serving_shift;

  assign pci = serv_pci[sym_user[10:9]];

  // Symbol store takes meta_write and commit on its tick clock
  assign meta_write   = setup_start;
  assign meta_buffer  = fill_buffer;
  assign meta_carrier = sym_user[10:9];
  assign meta_slot    = sym_user[8:4];
  assign meta_symbol  = sym_user[3:0];

  // Serving-cell CRS lies on the subcarriers with k mod 3 = N_ID mod 3. The
  // residue is taken of every carrier's entry, ahead of the carrier select.
  logic [3:0][1:0] pci_residue;

  for (genvar c = 0; c < 4; c++) begin : g_residue
    assign pci_residue[c] = 2'(serv_pci[c] % 9'd3);
  end

  ncm_pipe_reg #(
    .WIDTH (2)
  ) u_serving_shift (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (setup_start ? pci_residue[sym_user[10:9]] : serving_shift),
    .q           (serving_shift)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: joined beat
  // ---------------------------------------------------------------------------

  logic         beat_accept;
  logic [1:0]   beat_mod3;
  logic         c1_valid;
  logic         c1_first;
  logic         c1_last;
  logic [127:0] c1_sym;
  logic [135:0] c1_est;
  logic [8:0]   c1_k;
  logic         c1_crs;
  logic         c1_second;
  logic         c1_rb_end;
  logic         c1_buffer;

  assign beat_accept = joined & ~misframed;
  assign beat_mod3   = 2'(beat_phase % 4'd3);

  // Estimate sum and difference
  // The chips only pick and negate one of e_I + e_Q and e_I - e_Q, so both
  // are formed ahead of the chips and stage 2 keeps a single add.
  logic [135:0] est_pair;

  for (genvar a = 0; a < 4; a++) begin : g_est_pair
    logic signed [16:0] est_i;
    logic signed [16:0] est_q;

    assign est_i = 17'(signed'(est_data[32*a+16 +: 16]));
    assign est_q = 17'(signed'(est_data[32*a +: 16]));

    assign est_pair[34*a+17 +: 17] = est_i + est_q;
    assign est_pair[34*a +: 17]    = est_i - est_q;
  end

  // Beat and RSSI registers load valid beats only. Beats come far less often
  // than ticks, so the pipeline enable alone would clock them for nothing.
  ncm_pipe_reg #(
    .WIDTH (277)
  ) u_c1 (
    .clk         (clk),
    .enable      (stage_en & beat_accept),
    .test_enable (scan_en),
    .d           ({sym_data,
                   est_pair,
                   beat,
                   beat_mod3 == serving_shift,
                   beat_phase >= 4'd6,
                   beat_phase == 4'd11,
                   fill_buffer}),
    .q           ({c1_sym,
                   c1_est,
                   c1_k,
                   c1_crs,
                   c1_second,
                   c1_rb_end,
                   c1_buffer})
  );

  // ---------------------------------------------------------------------------
  // Serving-cell chips
  // ---------------------------------------------------------------------------

  logic [3:0] chips;

  ncm_rsgen u_rsgen (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .stage_en   (stage_en),
    .scan_en    (scan_en),
    .start      (setup_start),
    .pci        (pci),
    .slot       (sym_user[8:4]),
    .symbol     (sym_user[3:0]),
    .load       (joined & (beat == 9'd0)),
    .advance    (c1_valid & c1_rb_end),
    .ready      (gold_ready),
    .chips      (chips)
  );

  // ---------------------------------------------------------------------------
  // Stage 2: CRS subtraction and store write
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] saturate(logic signed [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic signed [17:0] widen(logic [15:0] value);
    return 18'(signed'(value));
  endfunction

  logic         chip_a;
  logic         chip_b;
  logic [127:0] clean;
  logic         c2_valid;

  assign chip_a = c1_second ? chips[2] : chips[0];
  assign chip_b = c1_second ? chips[3] : chips[1];

  // Term selection
  // clean_I = y_I - a e_I + b e_Q takes +-(e_I + e_Q) where the chips differ
  // and +-(e_I - e_Q) where they are equal, clean_Q the other one. A negated
  // term enters inverted with a carry in.
  logic difference_i;
  logic difference_q;
  logic negate_i;
  logic negate_q;

  assign difference_i = ~(chip_a ^ chip_b);
  assign difference_q = chip_a ^ chip_b;
  assign negate_i     = ~chip_a;
  assign negate_q     = ~chip_b;

  for (genvar a = 0; a < 4; a++) begin : g_clean
    logic signed [17:0] y_i;
    logic signed [17:0] y_q;
    logic signed [16:0] est_sum;
    logic signed [16:0] est_difference;
    logic signed [17:0] term_i;
    logic signed [17:0] term_q;
    logic signed [17:0] sum_i;
    logic signed [17:0] sum_q;

    assign y_i            = widen(c1_sym[32*a+16 +: 16]);
    assign y_q            = widen(c1_sym[32*a +: 16]);
    assign est_sum        = c1_est[34*a+17 +: 17];
    assign est_difference = c1_est[34*a +: 17];

    assign term_i = 18'(difference_i ? est_difference : est_sum);
    assign term_q = 18'(difference_q ? est_difference : est_sum);

    assign sum_i = y_i + (term_i ^ {18{negate_i}}) + 18'(negate_i);
    assign sum_q = y_q + (term_q ^ {18{negate_q}}) + 18'(negate_q);

    assign clean[32*a+16 +: 16] = c1_crs ? saturate(sum_i) : c1_sym[32*a+16 +: 16];
    assign clean[32*a +: 16]    = c1_crs ? saturate(sum_q) : c1_sym[32*a +: 16];
  end

  ncm_pipe_reg #(
    .WIDTH (138)
  ) u_c2 (
    .clk         (clk),
    .enable      (stage_en & c1_valid),
    .test_enable (scan_en),
    .d           ({clean, c1_k, c1_buffer}),
    .q           ({write_data, write_k, write_buffer})
  );

  // Rewriting the same word during a stall is harmless
  assign write = c2_valid;

  // ---------------------------------------------------------------------------
  // RSSI stage 2: partial squares
  // ---------------------------------------------------------------------------

  // Each component y = 256 h + l squares to 2^16 h^2 + 2^9 h l + l^2
  logic [3:0][15:0] high_sum;
  logic [3:0][17:0] cross_sum;
  logic [3:0][16:0] low_sum;
  logic [3:0][15:0] r2_high;
  logic [3:0][17:0] r2_cross;
  logic [3:0][16:0] r2_low;

  for (genvar a = 0; a < 4; a++) begin : g_square
    logic signed [7:0]  high_i;
    logic signed [7:0]  high_q;
    logic        [7:0]  low_i;
    logic        [7:0]  low_q;
    logic signed [15:0] high_sq_i;
    logic signed [15:0] high_sq_q;
    logic signed [16:0] cross_i;
    logic signed [16:0] cross_q;
    logic        [15:0] low_sq_i;
    logic        [15:0] low_sq_q;

    assign high_i = c1_sym[32*a+24 +: 8];
    assign high_q = c1_sym[32*a+8 +: 8];
    assign low_i  = c1_sym[32*a+16 +: 8];
    assign low_q  = c1_sym[32*a +: 8];

    assign high_sq_i = high_i * high_i;
    assign high_sq_q = high_q * high_q;
    assign cross_i   = high_i * signed'({1'b0, low_i});
    assign cross_q   = high_q * signed'({1'b0, low_q});
    assign low_sq_i  = low_i * low_i;
    assign low_sq_q  = low_q * low_q;

    assign high_sum[a]  = high_sq_i + high_sq_q;
    assign cross_sum[a] = 18'(cross_i) + 18'(cross_q);
    assign low_sum[a]   = {1'b0, low_sq_i} + {1'b0, low_sq_q};
  end

  ncm_pipe_reg #(
    .WIDTH (204)
  ) u_r2 (
    .clk         (clk),
    .enable      (stage_en & c1_valid),
    .test_enable (scan_en),
    .d           ({high_sum, cross_sum, low_sum}),
    .q           ({r2_high, r2_cross, r2_low})
  );

  // ---------------------------------------------------------------------------
  // RSSI stage 3: power per antenna
  // ---------------------------------------------------------------------------

  logic [3:0][31:0] antenna_power;
  logic [3:0][31:0] r3_power;

  for (genvar a = 0; a < 4; a++) begin : g_power
    assign antenna_power[a] = ({r2_high[a], 16'd0}
                               + {{5{r2_cross[a][17]}}, r2_cross[a], 9'd0}
                               + {15'd0, r2_low[a]});
  end

  ncm_pipe_reg #(
    .WIDTH (128)
  ) u_r3 (
    .clk         (clk),
    .enable      (stage_en & c2_valid),
    .test_enable (scan_en),
    .d           (antenna_power),
    .q           (r3_power)
  );

  // ---------------------------------------------------------------------------
  // RSSI stage 4: term of the beat
  // ---------------------------------------------------------------------------

  logic [33:0] beat_term;
  logic [33:0] r4_term;
  logic        r3_valid;

  assign beat_term = ({2'b00, r3_power[0]} + {2'b00, r3_power[1]})
                   + ({2'b00, r3_power[2]} + {2'b00, r3_power[3]});

  ncm_pipe_reg #(
    .WIDTH (34)
  ) u_r4 (
    .clk         (clk),
    .enable      (stage_en & r3_valid),
    .test_enable (scan_en),
    .d           (beat_term),
    .q           (r4_term)
  );

  // ---------------------------------------------------------------------------
  // RSSI accumulator
  // ---------------------------------------------------------------------------

  logic        r4_valid;
  logic        r4_first;
  logic        r4_last;
  logic        r4_buffer;
  logic [39:0] rssi;
  logic        rssi_sat;
  logic [40:0] rssi_sum;
  logic [39:0] rssi_next;
  logic        rssi_sat_next;

  assign rssi_sum      = {1'b0, r4_first ? 40'd0 : rssi} + {7'd0, r4_term};
  assign rssi_next     = rssi_sum[40] ? '1 : rssi_sum[39:0];
  assign rssi_sat_next = rssi_sum[40] | (rssi_sat & ~r4_first);

  ncm_pipe_reg #(
    .WIDTH (41)
  ) u_rssi (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (!rst_sync_n ? 41'd0 : r4_valid ? {rssi_next, rssi_sat_next} : {rssi, rssi_sat}),
    .q           ({rssi, rssi_sat})
  );

  // The buffer becomes full once its last beat is in the accumulator
  assign commit          = r4_valid & r4_last;
  assign commit_buffer   = r4_buffer;
  assign commit_rssi     = rssi_next;
  assign commit_rssi_sat = rssi_sat_next;

  // ---------------------------------------------------------------------------
  // Stage valid bits
  // ---------------------------------------------------------------------------

  logic pipe_clk;
  logic r2_first;
  logic r2_last;
  logic r2_buffer;
  logic r3_first;
  logic r3_last;
  logic r3_buffer;

  ncm_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_sync_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
    end else begin
      c1_valid <= beat_accept;
      c2_valid <= c1_valid;

      // RSSI stage 2 runs beside the store write and shares its valid bit
      r3_valid <= c2_valid;
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    c1_first  <= beat == 9'd0;
    c1_last   <= ends_well;
    r2_first  <= c1_first;
    r2_last   <= c1_last;
    r2_buffer <= c1_buffer;
    r3_first  <= r2_first;
    r3_last   <= r2_last;
    r3_buffer <= r2_buffer;
    r4_first  <= r3_first;
    r4_last   <= r3_last;
    r4_buffer <= r3_buffer;
  end

endmodule
