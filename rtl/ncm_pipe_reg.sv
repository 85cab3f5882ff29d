// ============================================================================
// ncm_pipe_reg.sv : clock-gated register bank, 32 bits per gate
// ============================================================================

module ncm_pipe_reg #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUP  = 32;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW  = g * GROUP;
    localparam int SIZE = (WIDTH - LOW < GROUP) ? WIDTH - LOW : GROUP;

    logic gated_clk;

    ncm_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      q[LOW +: SIZE] <= d[LOW +: SIZE];
    end
  end

endmodule
