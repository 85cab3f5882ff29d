// ============================================================================
// ncm_skid.sv : two-entry skid buffer for a stream input
// ============================================================================

module ncm_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             space;
  logic             in_fire;
  logic             out_fire;
  logic             main_load;
  logic             skid_load;
  logic [WIDTH-1:0] skid_data;

  // Ready falls with the asynchronous reset assertion, before any clock edge
  assign in_ready = space & rst_sync_n;

  assign in_fire  = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;

  // ---------------------------------------------------------------------------
  // Entry control
  // ---------------------------------------------------------------------------

  assign main_load = space ? in_fire & (~out_valid | out_fire) : out_fire;
  assign skid_load = in_fire & out_valid & ~out_fire;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
      space     <= 1'b1;
    end else begin
      out_valid <= ~space | in_fire | (out_valid & ~out_fire);
      space     <= ~skid_load & (space | out_fire);
    end
  end

  // ---------------------------------------------------------------------------
  // Entry data
  // ---------------------------------------------------------------------------

  ncm_pipe_reg #(
    .WIDTH (WIDTH)
  ) u_main (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .d           (space ? in_data : skid_data),
    .q           (out_data)
  );

  ncm_pipe_reg #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .d           (in_data),
    .q           (skid_data)
  );

endmodule
