// ============================================================================
// ncm_scan_shift_tb.sv : pattern shifted through the eight scan chains
// ============================================================================

`timescale 1ns/1ps

module ncm_scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  CHECK_BITS   = 256;
  localparam int  LENGTH_MAX   = 4096;
  localparam real SHIFT_PERIOD = 10.0;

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

  // Both clocks shift in phase, at the period of the shift mode
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) hclk = ~hclk;

  ncm dut (.*);

  // ---------------------------------------------------------------------------
  // Chain lengths
  // ---------------------------------------------------------------------------

  int length [CHAINS];
  int length_longest;

  // Every SDFH stores its SI and drives QN, so a chain of buffers alone
  // inverts when its length is odd. A chain list gives the polarity with
  // its inverters counted, as +invertN.
  int invert [CHAINS];

  initial begin
    length_longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > LENGTH_MAX) begin
        $fatal(1, "SCAN-SHIFT FAIL: no valid +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        invert[chain] = length[chain] % 2;
      end
      if (length[chain] > length_longest) begin
        length_longest = length[chain];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------

  initial begin
    rst_n      = 1'b1;
    hresetn    = 1'b1;
    sym_tdata  = '0;
    sym_tuser  = '0;
    sym_tlast  = 1'b0;
    sym_tvalid = 1'b0;
    est_tdata  = '0;
    est_tuser  = '0;
    est_tlast  = 1'b0;
    est_tvalid = 1'b0;
    rpt_tready = 1'b0;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hsize      = 3'b010;
    hwdata     = '0;
    hready     = 1'b1;
    scan_en    = 1'b1;
    test_mode  = 1'b1;
    scan_in    = '0;
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // Each chain's stream comes from a 16-bit Fibonacci LFSR of its own, seeded
  // by the simulator's seed
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][$];

  int errors = 0;

  task automatic compare(int chain, int cycle);
    int   bit_index = cycle - length[chain];
    logic expected;
    expected = sent[chain][bit_index] ^ invert[chain][0];
    if (scan_out[chain] !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("chain %0d, bit %0d of %0d flip-flops: scan_out %b, expected %b",
                 chain, bit_index, length[chain], scan_out[chain], expected);
      end
    end
  endtask

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'($urandom);
      if (lfsr[chain] == '0) begin
        lfsr[chain] = 16'h1;
      end
    end

    for (int cycle = 0; cycle < length_longest + CHECK_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + CHECK_BITS) begin
          compare(chain, cycle);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d bits compared", chain, length[chain], CHECK_BITS);
    end
    if (errors > 0) begin
      $error("SCAN-SHIFT FAIL: %0d mismatches at scan_out", errors);
    end else begin
      $display("SCAN-SHIFT PASS");
    end
    $finish;
  end

endmodule
