// ============================================================================
// ncm_datapath.sv : engine datapath from channel mouth to report
// ============================================================================

module ncm_datapath #(
  parameter int ROTATORS = 4
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         stage_en,
  input  logic         pipe_en,
  input  logic         scan_en,
  input  logic         re_valid,
  input  logic [8:0]   re_k,
  input  logic [15:0]  re_step,
  input  logic         re_chip_a,
  input  logic         re_chip_b,
  input  logic         re_first,
  input  logic [9:0]   re_pair_addr,
  input  logic [2:0]   re_kf,
  input  logic         re_restart,
  input  logic         re_cell_last,
  input  logic         re_symbol_last,
  input  logic [3:0]   re_cell,
  input  logic [1:0]   re_carrier,
  input  logic [4:0]   re_slot,
  input  logic [3:0]   re_symbol,
  input  logic [39:0]  re_rssi,
  input  logic         re_rssi_sat,
  input  logic [127:0] sample_data,
  input  logic [127:0] state_data,
  input  logic         rpt_tready,
  output logic         upd_valid,
  output logic [9:0]   upd_pair_addr,
  output logic [127:0] upd_data,
  output logic         upd_symbol_last,
  output logic [63:0]  rpt_tdata,
  output logic         rpt_tlast,
  output logic         rpt_tvalid,
  output logic         report_full
);

  // Directions
  logic [1:0]  quadrant;
  logic [17:1] direction;

  ncm_dirgen u_dirgen (
    .clk       (clk),
    .stage_en  (stage_en),
    .scan_en   (scan_en),
    .k         (re_k),
    .step      (re_step),
    .chip_a    (re_chip_a),
    .chip_b    (re_chip_b),
    .quadrant  (quadrant),
    .direction (direction)
  );

  // Channel mouth
  logic [127:0] mouth;

  ncm_pipe_reg #(
    .WIDTH (128)
  ) u_mouth (
    .clk         (clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .d           (sample_data),
    .q           (mouth)
  );

  // Rotators
  logic [36*ROTATORS-1:0] rotated;

  for (genvar a = 0; a < ROTATORS; a++) begin : g_rotator
    ncm_rotator u_rotator (
      .clk       (clk),
      .stage_en  (stage_en),
      .scan_en   (scan_en),
      .quadrant  (quadrant),
      .direction (direction),
      .sample    (mouth[32*a +: 32]),
      .rotated   (rotated[36*a +: 36])
    );
  end

  // Time filter
  logic         new_valid;
  logic         new_cell_last;
  logic [63:0]  square_operand;

  ncm_tfilter u_tfilter (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .stage_en        (stage_en),
    .scan_en         (scan_en),
    .re_valid        (re_valid),
    .re_first        (re_first),
    .re_pair_addr    (re_pair_addr),
    .re_kf           (re_kf),
    .re_restart      (re_restart),
    .re_cell_last    (re_cell_last),
    .re_symbol_last  (re_symbol_last),
    .rotated         (rotated),
    .state_data      (state_data),
    .new_valid       (new_valid),
    .new_cell_last   (new_cell_last),
    .square_operand  (square_operand),
    .upd_valid       (upd_valid),
    .upd_pair_addr   (upd_pair_addr),
    .upd_data        (upd_data),
    .upd_symbol_last (upd_symbol_last)
  );

  // RSRP
  logic [39:0] rsrp;
  logic        rsrp_valid;

  ncm_power u_power (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .stage_en      (stage_en),
    .scan_en       (scan_en),
    .new_valid     (new_valid),
    .new_cell_last (new_cell_last),
    .operand       (square_operand),
    .rsrp          (rsrp),
    .rsrp_valid    (rsrp_valid)
  );

  // RSRQ
  logic [39:0] rssi;
  logic [15:0] rsrq;
  logic        rsrq_done;

  ncm_divider u_divider (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .stage_en   (stage_en),
    .scan_en    (scan_en),
    .start      (rsrp_valid),
    .dividend   (rsrp),
    .divisor    (rssi),
    .quotient   (rsrq),
    .done       (rsrq_done)
  );

  // Report
  ncm_report u_report (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .stage_en     (stage_en),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .re_valid     (re_valid),
    .re_cell_last (re_cell_last),
    .re_cell      (re_cell),
    .re_carrier   (re_carrier),
    .re_slot      (re_slot),
    .re_symbol    (re_symbol),
    .re_rssi      (re_rssi),
    .re_rssi_sat  (re_rssi_sat),
    .re_restart   (re_restart),
    .done         (rsrq_done),
    .rsrq         (rsrq),
    .rsrp         (rsrp),
    .rssi         (rssi),
    .rpt_tready   (rpt_tready),
    .rpt_tdata    (rpt_tdata),
    .rpt_tlast    (rpt_tlast),
    .rpt_tvalid   (rpt_tvalid),
    .report_full  (report_full)
  );

endmodule
