// ============================================================================
// ncm_symstore.sv : two-buffer symbol store with metadata
// ============================================================================

module ncm_symstore (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         stage_en,
  input  logic         pipe_en,
  input  logic         scan_en,
  input  logic         meta_write,
  input  logic         meta_buffer,
  input  logic [1:0]   meta_carrier,
  input  logic [4:0]   meta_slot,
  input  logic [3:0]   meta_symbol,
  input  logic         write,
  input  logic         write_buffer,
  input  logic [8:0]   write_k,
  input  logic [127:0] write_data,
  input  logic         commit,
  input  logic         commit_buffer,
  input  logic [39:0]  commit_rssi,
  input  logic         commit_rssi_sat,
  output logic [1:0]   full,
  input  logic         re_valid,
  input  logic [8:0]   re_k,
  input  logic         free,
  output logic         read_full,
  output logic [1:0]   read_carrier,
  output logic [4:0]   read_slot,
  output logic [3:0]   read_symbol,
  output logic [39:0]  read_rssi,
  output logic         read_rssi_sat,
  output logic [127:0] sample_data
);

  // ---------------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------------

  // commit and free are events of a tick, so the state runs on the tick
  // clock and pipe_en stays off its data pins.
  logic read_buffer;
  logic state_clk;

  ncm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_sync_n) begin
      full        <= 2'b00;
      read_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (commit && commit_buffer == 1'(b)) begin
          full[b] <= 1'b1;
        end else if (free && read_buffer == 1'(b)) begin
          full[b] <= 1'b0;
        end
      end
      if (free) begin
        read_buffer <= ~read_buffer;
      end
    end
  end

  assign read_full = full[read_buffer];

  // ---------------------------------------------------------------------------
  // Metadata
  // ---------------------------------------------------------------------------

  logic [1:0][1:0]  carrier;
  logic [1:0][4:0]  slot;
  logic [1:0][3:0]  symbol;
  logic [1:0][39:0] rssi;
  logic [1:0]       rssi_sat;

  // Tags are written at the first beat, while the buffer is still free
  for (genvar b = 0; b < 2; b++) begin : g_meta
    logic tag_load;
    logic rssi_load;

    assign tag_load  = meta_write & (meta_buffer == 1'(b));
    assign rssi_load = commit & (commit_buffer == 1'(b));

    ncm_pipe_reg #(
      .WIDTH (11)
    ) u_tag (
      .clk         (clk),
      .enable      (stage_en),
      .test_enable (scan_en),
      .d           (tag_load ? {meta_carrier, meta_slot, meta_symbol} : {carrier[b], slot[b], symbol[b]}),
      .q           ({carrier[b], slot[b], symbol[b]})
    );

    ncm_pipe_reg #(
      .WIDTH (41)
    ) u_rssi (
      .clk         (clk),
      .enable      (stage_en),
      .test_enable (scan_en),
      .d           (rssi_load ? {commit_rssi, commit_rssi_sat} : {rssi[b], rssi_sat[b]}),
      .q           ({rssi[b], rssi_sat[b]})
    );
  end

  assign read_carrier  = carrier[read_buffer];
  assign read_slot     = slot[read_buffer];
  assign read_symbol   = symbol[read_buffer];
  assign read_rssi     = rssi[read_buffer];
  assign read_rssi_sat = rssi_sat[read_buffer];

  // ---------------------------------------------------------------------------
  // Macros S0 to S3
  // ---------------------------------------------------------------------------

  logic [3:0][127:0] macro_data;

  for (genvar s = 0; s < 4; s++) begin : g_macro
    localparam logic BUFFER = 1'(s / 2);
    localparam logic ODD    = 1'(s % 2);

    logic macro_write;
    logic macro_read;

    assign macro_write = write & (write_buffer == BUFFER) & (write_k[0] == ODD);
    assign macro_read  = pipe_en & re_valid & (read_buffer == BUFFER) & (re_k[0] == ODD);

    ncm_sram u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .read        (macro_read),
      .write       (macro_write),
      .address     (macro_write ? write_k[8:1] : re_k[8:1]),
      .write_data  (write_data),
      .read_data   (macro_data[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Read path
  // ---------------------------------------------------------------------------

  logic [1:0] macro_select;

  ncm_pipe_reg #(
    .WIDTH (2)
  ) u_select (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           ({read_buffer, re_k[0]}),
    .q           (macro_select)
  );

  // Sampled at the end of tick T+1, so the data is steady during tick T+2
  ncm_pipe_reg #(
    .WIDTH (128)
  ) u_sample (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (macro_data[macro_select]),
    .q           (sample_data)
  );

endmodule
