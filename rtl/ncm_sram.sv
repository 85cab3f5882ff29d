// ============================================================================
// ncm_sram.sv : 256x128 single-port SRAM with read-hold register
// ============================================================================

module ncm_sram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         read_q;
  logic [127:0] macro_data;
  logic [127:0] hold_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Hold register loads in the cycle after every read, whatever pipe_en does
  always_ff @(posedge clk) begin
    read_q <= read & ~write;
  end

  ncm_pipe_reg #(
    .WIDTH (128)
  ) u_hold (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_enable),
    .d           (macro_data),
    .q           (hold_data)
  );

  // Pass the macro output in the cycle after a read, because the hold
  // register still shows the previous read then.
  assign read_data = read_q ? macro_data : hold_data;

endmodule
