// ============================================================================
// ncm_reset_x_tb.sv : control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module ncm_reset_x_tb;

  localparam real CLK_PERIOD   = 0.888;
  localparam real HCLK_PERIOD  = 2.5;
  localparam int  RESET_CYCLES = 6;
  localparam int  CHECK_CYCLES = 64;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         hclk = 1'b0;
  logic         hresetn;
  logic [127:0] sym_tdata;
  logic [12:0]  sym_tuser;
  logic         sym_tlast;
  logic         sym_tvalid;
  logic         sym_tready;
  logic [127:0] est_tdata;
  logic [1:0]   est_tuser;
  logic         est_tlast;
  logic         est_tvalid;
  logic         est_tready;
  logic [63:0]  rpt_tdata;
  logic         rpt_tlast;
  logic         rpt_tvalid;
  logic         rpt_tready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  ncm dut (.*);

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------

  // Data, tags and scan inputs stay X throughout, because no control output
  // may depend on them while their valid is low or scan is off
  initial begin
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    sym_tdata  = 'x;
    sym_tuser  = 'x;
    sym_tlast  = 1'b0;
    sym_tvalid = 1'b0;
    est_tdata  = 'x;
    est_tuser  = 'x;
    est_tlast  = 1'b0;
    est_tvalid = 1'b0;
    rpt_tready = 1'b1;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hsize      = 3'b010;
    hwdata     = 'x;
    hready     = 1'b1;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 'x;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors = 0;
  int unknown [string];

  task automatic expect_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        $display("%0.3f ns: %s is %b after reset", $realtime, name, value);
      end
      unknown[name]++;
    end
  endtask

  task automatic check_core();
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      expect_known("sym_tready", sym_tready);
      expect_known("est_tready", est_tready);
      expect_known("rpt_tvalid", rpt_tvalid);
      expect_known("rpt_tlast", rpt_tlast);
      expect_known("scan_out", scan_out);
    end
  endtask

  task automatic check_fabric();
    repeat (CHECK_CYCLES / 2) begin
      @(negedge hclk);
      expect_known("hreadyout", hreadyout);
      expect_known("hresp", hresp);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        check_core();
      end
      begin
        repeat (RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
        repeat (3) @(posedge hclk);
        check_fabric();
      end
    join

    foreach (unknown[name]) begin
      $display("%s unknown in %0d samples", name, unknown[name]);
    end
    if (errors > 0) begin
      $error("RESET-X FAIL: %0d unknown control output samples", errors);
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

  initial begin
    #1000;
    $fatal(1, "RESET-X FAIL: watchdog");
  end

endmodule
