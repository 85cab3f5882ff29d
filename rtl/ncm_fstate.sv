// ============================================================================
// ncm_fstate.sv : filter-state memory, write buffer and conflicts
// ============================================================================

module ncm_fstate (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         stage_en,
  input  logic         pipe_en,
  input  logic         scan_en,
  input  logic         re_valid,
  input  logic         re_first,
  input  logic         re_symbol_first,
  input  logic [9:0]   re_pair_addr,
  input  logic         upd_valid,
  input  logic [9:0]   upd_pair_addr,
  input  logic [127:0] upd_data,
  input  logic         upd_symbol_last,
  output logic [127:0] state_data,
  output logic         conflict,
  output logic         symbol_started,
  output logic         symbol_retired,
  output logic [15:0]  symbol_cycles
);

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  logic         buffer_load;
  logic         buffer_valid;
  logic         buffer_last;
  logic [9:0]   buffer_addr;
  logic [127:0] buffer_data;

  // Loaded in a tick and written in the next cycle, stall or not
  assign buffer_load = pipe_en & upd_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      buffer_valid <= 1'b0;
      buffer_last  <= 1'b0;
    end else begin
      buffer_valid <= buffer_load;
      buffer_last  <= buffer_load & upd_symbol_last;
    end
  end

  ncm_pipe_reg #(
    .WIDTH (138)
  ) u_buffer (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .d           ({upd_pair_addr, upd_data}),
    .q           ({buffer_addr, buffer_data})
  );

  // ---------------------------------------------------------------------------
  // Conflict
  // ---------------------------------------------------------------------------

  logic state_read;

  assign state_read = re_valid & re_first;

  assign conflict = buffer_valid & state_read & (buffer_addr[9:8] == re_pair_addr[9:8]);

  // ---------------------------------------------------------------------------
  // Macros F0 to F3
  // ---------------------------------------------------------------------------

  logic [3:0][127:0] macro_data;

  for (genvar b = 0; b < 4; b++) begin : g_macro
    localparam logic [1:0] BANK = 2'(b);

    logic macro_write;
    logic macro_read;

    assign macro_write = buffer_valid & (buffer_addr[9:8] == BANK);
    assign macro_read  = pipe_en & state_read & (re_pair_addr[9:8] == BANK);

    ncm_sram u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .read        (macro_read),
      .write       (macro_write),
      .address     (macro_write ? buffer_addr[7:0] : re_pair_addr[7:0]),
      .write_data  (buffer_data),
      .read_data   (macro_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read path
  // ---------------------------------------------------------------------------

  logic [1:0] bank_select;

  ncm_pipe_reg #(
    .WIDTH (2)
  ) u_select (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (re_pair_addr[9:8]),
    .q           (bank_select)
  );

  ncm_pipe_reg #(
    .WIDTH (128)
  ) u_state (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (macro_data[bank_select]),
    .q           (state_data)
  );

  // ---------------------------------------------------------------------------
  // Symbol cycles
  // ---------------------------------------------------------------------------

  logic        measuring;
  logic [15:0] cycle_count;
  logic        count_clk;

  assign symbol_started = re_valid & re_symbol_first;
  assign symbol_retired = buffer_last;
  assign symbol_cycles  = (&cycle_count) ? cycle_count : cycle_count + 16'd1;

  // The count runs on every cycle while measuring and waits for a tick
  // otherwise. A symbol never starts while the previous one is measured, so
  // the start needs no pipe_en.
  ncm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (stage_en | measuring),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // The count includes both the first read and the last write
  always_ff @(posedge count_clk) begin
    if (!rst_sync_n) begin
      measuring   <= 1'b0;
      cycle_count <= '0;
    end else if (!measuring) begin
      if (symbol_started) begin
        measuring   <= 1'b1;
        cycle_count <= 16'd1;
      end
    end else begin
      measuring   <= ~symbol_retired;
      cycle_count <= symbol_cycles;
    end
  end

endmodule
