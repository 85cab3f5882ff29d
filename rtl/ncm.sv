// ============================================================================
// ncm.sv : neighbor-cell measurement engine, top level
// ============================================================================

module ncm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [127:0] sym_tdata,
  input  logic [12:0]  sym_tuser,
  input  logic         sym_tlast,
  input  logic         sym_tvalid,
  output logic         sym_tready,
  input  logic [127:0] est_tdata,
  input  logic [1:0]   est_tuser,
  input  logic         est_tlast,
  input  logic         est_tvalid,
  output logic         est_tready,
  output logic [63:0]  rpt_tdata,
  output logic         rpt_tlast,
  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets and enable
  // ---------------------------------------------------------------------------

  logic rst_sync_n;
  logic hrst_sync_n;
  logic pipe_en;
  logic stage_en;
  logic conflict;
  logic report_full;

  ncm_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  ncm_reset_sync u_fabric_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (hrst_sync_n)
  );

  ncm_enable u_enable (
    .rst_sync_n  (rst_sync_n),
    .conflict    (conflict),
    .report_full (report_full),
    .rpt_tready  (rpt_tready),
    .pipe_en     (pipe_en),
    .stage_en    (stage_en)
  );

  // ---------------------------------------------------------------------------
  // Register interface
  // ---------------------------------------------------------------------------

  logic              bridge_req;
  logic [9:0]        bridge_addr;
  logic              bridge_write;
  logic [31:0]       bridge_wdata;
  logic              bridge_ack_n;
  logic [31:0]       bridge_rdata;
  logic              frame_error;
  logic              align_error;
  logic              symbol_started;
  logic              symbol_retired;
  logic [15:0]       symbol_cycles;
  logic              preload;
  logic [3:0]        preload_cell;
  logic [3:0][8:0]   serv_pci;
  logic [15:0]       cell_enable;
  logic [15:0][1:0]  cell_carrier;
  logic [15:0][2:0]  cell_kf;
  logic [15:0][8:0]  cell_pci;
  logic [15:0][15:0] cell_step;
  logic [15:0]       cell_restart;

  ncm_ahb u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hrst_sync_n     (hrst_sync_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .core_rst_sync_n (rst_sync_n),
    .bridge_req      (bridge_req),
    .bridge_addr     (bridge_addr),
    .bridge_write    (bridge_write),
    .bridge_wdata    (bridge_wdata),
    .bridge_ack_n    (bridge_ack_n),
    .bridge_rdata    (bridge_rdata)
  );

  ncm_regs u_regs (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .stage_en       (stage_en),
    .scan_en        (scan_en),
    .bridge_req     (bridge_req),
    .bridge_addr    (bridge_addr),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack_n   (bridge_ack_n),
    .bridge_rdata   (bridge_rdata),
    .frame_error    (frame_error),
    .align_error    (align_error),
    .conflict       (conflict),
    .symbol_started (symbol_started),
    .symbol_retired (symbol_retired),
    .symbol_cycles  (symbol_cycles),
    .preload        (preload),
    .preload_cell   (preload_cell),
    .serv_pci       (serv_pci),
    .cell_enable    (cell_enable),
    .cell_carrier   (cell_carrier),
    .cell_kf        (cell_kf),
    .cell_pci       (cell_pci),
    .cell_step      (cell_step),
    .cell_restart   (cell_restart)
  );

  // ---------------------------------------------------------------------------
  // Capture and symbol store
  // ---------------------------------------------------------------------------

  logic [1:0]   full;
  logic         meta_write;
  logic         meta_buffer;
  logic [1:0]   meta_carrier;
  logic [4:0]   meta_slot;
  logic [3:0]   meta_symbol;
  logic         store_write;
  logic         store_buffer;
  logic [8:0]   store_k;
  logic [127:0] store_data;
  logic         commit;
  logic         commit_buffer;
  logic [39:0]  commit_rssi;
  logic         commit_rssi_sat;

  ncm_capture u_capture (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .stage_en        (stage_en),
    .pipe_en         (pipe_en),
    .scan_en         (scan_en),
    .sym_tdata       (sym_tdata),
    .sym_tuser       (sym_tuser),
    .sym_tlast       (sym_tlast),
    .sym_tvalid      (sym_tvalid),
    .sym_tready      (sym_tready),
    .est_tdata       (est_tdata),
    .est_tuser       (est_tuser),
    .est_tlast       (est_tlast),
    .est_tvalid      (est_tvalid),
    .est_tready      (est_tready),
    .serv_pci        (serv_pci),
    .full            (full),
    .meta_write      (meta_write),
    .meta_buffer     (meta_buffer),
    .meta_carrier    (meta_carrier),
    .meta_slot       (meta_slot),
    .meta_symbol     (meta_symbol),
    .write           (store_write),
    .write_buffer    (store_buffer),
    .write_k         (store_k),
    .write_data      (store_data),
    .commit          (commit),
    .commit_buffer   (commit_buffer),
    .commit_rssi     (commit_rssi),
    .commit_rssi_sat (commit_rssi_sat),
    .frame_error     (frame_error),
    .align_error     (align_error)
  );

  logic         read_full;
  logic [1:0]   read_carrier;
  logic [4:0]   read_slot;
  logic [3:0]   read_symbol;
  logic [39:0]  read_rssi;
  logic         read_rssi_sat;
  logic         free;
  logic [127:0] sample_data;

  logic         re_valid;
  logic [8:0]   re_k;
  logic [15:0]  re_step;
  logic         re_chip_a;
  logic         re_chip_b;
  logic         re_first;
  logic [9:0]   re_pair_addr;
  logic [2:0]   re_kf;
  logic         re_restart;
  logic         re_cell_last;
  logic         re_symbol_last;
  logic         re_symbol_first;
  logic [3:0]   re_cell;
  logic [1:0]   re_carrier;
  logic [4:0]   re_slot;
  logic [3:0]   re_symbol;
  logic [39:0]  re_rssi;
  logic         re_rssi_sat;

  ncm_symstore u_symstore (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .stage_en        (stage_en),
    .pipe_en         (pipe_en),
    .scan_en         (scan_en),
    .meta_write      (meta_write),
    .meta_buffer     (meta_buffer),
    .meta_carrier    (meta_carrier),
    .meta_slot       (meta_slot),
    .meta_symbol     (meta_symbol),
    .write           (store_write),
    .write_buffer    (store_buffer),
    .write_k         (store_k),
    .write_data      (store_data),
    .commit          (commit),
    .commit_buffer   (commit_buffer),
    .commit_rssi     (commit_rssi),
    .commit_rssi_sat (commit_rssi_sat),
    .full            (full),
    .re_valid        (re_valid),
    .re_k            (re_k),
    .free            (free),
    .read_full       (read_full),
    .read_carrier    (read_carrier),
    .read_slot       (read_slot),
    .read_symbol     (read_symbol),
    .read_rssi       (read_rssi),
    .read_rssi_sat   (read_rssi_sat),
    .sample_data     (sample_data)
  );

  // ---------------------------------------------------------------------------
  // Sequencer and filter state
  // ---------------------------------------------------------------------------

  logic         upd_valid;
  logic [9:0]   upd_pair_addr;
  logic [127:0] upd_data;
  logic         upd_symbol_last;
  logic [127:0] state_data;

  ncm_seq u_seq (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .stage_en        (stage_en),
    .scan_en         (scan_en),
    .cell_enable     (cell_enable),
    .cell_carrier    (cell_carrier),
    .cell_kf         (cell_kf),
    .cell_pci        (cell_pci),
    .cell_step       (cell_step),
    .cell_restart    (cell_restart),
    .preload         (preload),
    .preload_cell    (preload_cell),
    .read_full       (read_full),
    .read_carrier    (read_carrier),
    .read_slot       (read_slot),
    .read_symbol     (read_symbol),
    .read_rssi       (read_rssi),
    .read_rssi_sat   (read_rssi_sat),
    .free            (free),
    .symbol_retired  (symbol_retired),
    .re_valid        (re_valid),
    .re_k            (re_k),
    .re_step         (re_step),
    .re_chip_a       (re_chip_a),
    .re_chip_b       (re_chip_b),
    .re_first        (re_first),
    .re_pair_addr    (re_pair_addr),
    .re_kf           (re_kf),
    .re_restart      (re_restart),
    .re_cell_last    (re_cell_last),
    .re_symbol_last  (re_symbol_last),
    .re_symbol_first (re_symbol_first),
    .re_cell         (re_cell),
    .re_carrier      (re_carrier),
    .re_slot         (re_slot),
    .re_symbol       (re_symbol),
    .re_rssi         (re_rssi),
    .re_rssi_sat     (re_rssi_sat)
  );

  ncm_fstate u_fstate (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .stage_en        (stage_en),
    .pipe_en         (pipe_en),
    .scan_en         (scan_en),
    .re_valid        (re_valid),
    .re_first        (re_first),
    .re_symbol_first (re_symbol_first),
    .re_pair_addr    (re_pair_addr),
    .upd_valid       (upd_valid),
    .upd_pair_addr   (upd_pair_addr),
    .upd_data        (upd_data),
    .upd_symbol_last (upd_symbol_last),
    .state_data      (state_data),
    .conflict        (conflict),
    .symbol_started  (symbol_started),
    .symbol_retired  (symbol_retired),
    .symbol_cycles   (symbol_cycles)
  );

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------

  ncm_datapath #(
    .ROTATORS (4)
  ) u_datapath (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .stage_en        (stage_en),
    .pipe_en         (pipe_en),
    .scan_en         (scan_en),
    .re_valid        (re_valid),
    .re_k            (re_k),
    .re_step         (re_step),
    .re_chip_a       (re_chip_a),
    .re_chip_b       (re_chip_b),
    .re_first        (re_first),
    .re_pair_addr    (re_pair_addr),
    .re_kf           (re_kf),
    .re_restart      (re_restart),
    .re_cell_last    (re_cell_last),
    .re_symbol_last  (re_symbol_last),
    .re_cell         (re_cell),
    .re_carrier      (re_carrier),
    .re_slot         (re_slot),
    .re_symbol       (re_symbol),
    .re_rssi         (re_rssi),
    .re_rssi_sat     (re_rssi_sat),
    .sample_data     (sample_data),
    .state_data      (state_data),
    .rpt_tready      (rpt_tready),
    .upd_valid       (upd_valid),
    .upd_pair_addr   (upd_pair_addr),
    .upd_data        (upd_data),
    .upd_symbol_last (upd_symbol_last),
    .rpt_tdata       (rpt_tdata),
    .rpt_tlast       (rpt_tlast),
    .rpt_tvalid      (rpt_tvalid),
    .report_full     (report_full)
  );

endmodule
