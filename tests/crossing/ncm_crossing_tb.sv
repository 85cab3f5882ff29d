// ============================================================================
// ncm_crossing_tb.sv : bridge data held over both synchronizer stages
// ============================================================================

module ncm_crossing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int         RESET_CYCLES = 8;
  localparam int         HELD_EDGES   = 3;
  localparam int         LEAD_BINS    = 8;
  localparam int         STALL_LIMIT  = 200;
  localparam int         REPORT_LIMIT = 10;
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] AHB_REQUEST  = 2'd2;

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

  // Bus ready, the slave's own unless a multiplexer with a default slave
  // is selected, and then the ready of the slave in the data phase
  bit   bus_mux       = 1'b0;
  logic default_phase = 1'b1;
  logic default_ready = 1'b1;

  assign hready = bus_mux && default_phase ? default_ready : hreadyout;

  ncm dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Periods and jitter in ps, changed between segments
  int core_period   = 888;
  int fabric_period = 2500;
  int jitter        = 0;

  function automatic real half_period(int period, bit high);
    int half;
    int offset;
    half   = high ? period / 2 : period - period / 2;
    offset = jitter > 0 ? int'($urandom_range(2 * jitter)) - jitter : 0;
    return real'(half + offset) / 1000.0;
  endfunction

  initial begin
    forever begin
      #(half_period(core_period, 1'b0)) clk = 1'b1;
      #(half_period(core_period, 1'b1)) clk = 1'b0;
    end
  end

  initial begin
    #(real'($urandom_range(fabric_period)) / 1000.0);
    forever begin
      #(half_period(fabric_period, 1'b0)) hclk = 1'b1;
      #(half_period(fabric_period, 1'b1)) hclk = 1'b0;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  int          pending   = 0;
  int          gap       = 0;
  int          stall     = 0;
  int          completed = 0;
  int          aborted   = 0;
  int          read_errors     = 0;
  int          response_errors = 0;
  logic [31:0] address_wdata;
  logic        data_active = 1'b0;
  logic        data_write;
  logic [11:0] data_address;
  logic        last_write   = 1'b0;
  logic [11:0] last_address = '0;
  logic [31:0] last_wdata   = '0;

  // Expected register contents, word addressed
  logic [31:0] shadow [1024];
  bit          known  [1024];

  initial begin
    for (int word = 0; word < 1024; word++) begin
      shadow[word] = '0;
      known[word]  = 1'b1;
    end
  end

  function automatic logic [31:0] field_mask(logic [11:0] address);
    if (address[11:7] == 5'b00010) begin
      return address[2] ? 32'h0000_FFFF : 32'h01FF_0077;
    end
    if (address[11:4] == 8'h01) begin
      return 32'h0000_01FF;
    end
    return '0;
  endfunction

  // ID, SERV_PCI and the cell table, with repeats that leave the held data unchanged
  task automatic pick_transfer(output logic write, output logic [11:0] address,
                               output logic [31:0] wdata);
    int choice;
    choice = int'($urandom_range(99));
    write  = 1'b0;
    wdata  = last_wdata;
    if (choice < 15) begin
      write   = last_write;
      address = last_address;
    end else if (choice < 30) begin
      address = 12'h000;
    end else if (choice < 85) begin
      write   = choice < 60;
      address = 12'h100 + 12'(4 * $urandom_range(31));
    end else begin
      write   = choice < 93;
      address = 12'h010 + 12'(4 * $urandom_range(3));
    end
    if (write && choice >= 15) begin
      wdata = $urandom;
    end
    last_write   = write;
    last_address = address;
    last_wdata   = wdata;
  endtask

  // Back to back half of the time, otherwise a short or long idle gap
  function automatic int pick_gap();
    int choice;
    choice = int'($urandom_range(99));
    if (choice < 50) return 0;
    if (choice < 80) return int'($urandom_range(3, 1));
    return int'($urandom_range(20, 4));
  endfunction

  task automatic finish_transfer();
    logic [9:0]  word;
    logic [31:0] expected;
    word = data_address[11:2];
    completed++;
    if (hresp) begin
      response_errors++;
      $display("%0.3f ns: ERROR response to %h", $realtime, data_address);
    end else if (data_write) begin
      shadow[word] = hwdata & field_mask(data_address);
      known[word]  = 1'b1;
    end else if (word == 10'h000) begin
      if (hrdata[31:8] !== 24'h4E434D) begin
        read_errors++;
        $display("%0.3f ns: ID read %h", $realtime, hrdata);
      end
    end else if (known[word]) begin
      expected = shadow[word];
      if (hrdata !== expected) begin
        read_errors++;
        $display("%0.3f ns: read of %h gave %h, expected %h", $realtime, data_address,
                 hrdata, expected);
      end
    end
  endtask

  always @(posedge hclk iff !bus_mux) begin
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;

    if (!hresetn) begin
      // A write cut off by the reset may still land in the core
      if (data_active) begin
        aborted++;
        if (data_write) known[data_address[11:2]] = 1'b0;
      end
      hsel        <= 1'b0;
      htrans      <= TRANS_IDLE;
      data_active <= 1'b0;
      stall = 0;
    end else if (hreadyout) begin
      stall = 0;
      if (data_active) finish_transfer();

      data_active  <= hsel && htrans == TRANS_NONSEQ;
      data_write   <= hwrite;
      data_address <= haddr;
      if (hsel && htrans == TRANS_NONSEQ && hwrite) hwdata <= address_wdata;

      if (pending > 0 && gap == 0) begin
        pick_transfer(write, address, wdata);
        hsel          <= 1'b1;
        htrans        <= TRANS_NONSEQ;
        hwrite        <= write;
        haddr         <= address;
        address_wdata <= wdata;
        pending--;
        gap = pick_gap();
      end else begin
        hsel   <= 1'($urandom_range(1));
        htrans <= TRANS_IDLE;
        hwrite <= 1'b0;
        if (gap > 0) gap--;
      end
    end else begin
      stall++;
      if (stall > STALL_LIMIT) begin
        $fatal(1, "CROSSING FAIL hreadyout low for %0d hclk cycles at %0.3f ns", stall, $realtime);
      end
    end
  end

  // ==========================================================================
  // Held data checks
  // ==========================================================================

  // Edges are counted in the active region and the held registers change
  // in the NBA region, so an edge at the same time as a change counts as
  // before it, as the synchronizer's first stage sees it.
  int unsigned core_edges       = 0;
  int unsigned core_change_edge = 0;
  realtime     core_change_time = 0.0;
  realtime     core_lead        = 0.0;
  realtime     core_lead_min    = 1.0e6;
  int          core_samples     = 0;
  int          core_tight       = 0;
  int          core_violations  = 0;
  int          core_bins [LEAD_BINS];

  int unsigned fabric_edges       = 0;
  int unsigned fabric_change_edge = 0;
  int unsigned fabric_reset_edge  = 0;
  realtime     fabric_change_time = 0.0;
  realtime     fabric_lead        = 0.0;
  realtime     fabric_lead_min    = 1.0e6;
  int          fabric_samples     = 0;
  int          fabric_tight       = 0;
  int          fabric_violations  = 0;
  int          fabric_reset_loads = 0;
  int          fabric_bins [LEAD_BINS];

  bit checking = 1'b0;

  initial begin
    for (int bin = 0; bin < LEAD_BINS; bin++) begin
      core_bins[bin]   = 0;
      fabric_bins[bin] = 0;
    end
  end

  function automatic int lead_bin(realtime lead, int period);
    int bin;
    bin = int'($floor(lead * 1000.0 * LEAD_BINS / period));
    return bin < 0 ? 0 : (bin >= LEAD_BINS ? LEAD_BINS - 1 : bin);
  endfunction

  // Core side
  always @(dut.bridge_addr or dut.bridge_write or dut.bridge_wdata) begin
    core_change_edge = core_edges;
    core_change_time = $realtime;
  end

  always @(posedge clk) begin
    int unsigned held;
    core_edges++;
    held = core_edges - core_change_edge;
    if (held == 1) core_lead = $realtime - core_change_time;
    if (checking && dut.u_regs.access !== 1'b0) begin
      core_samples++;
      assert (dut.u_regs.access === 1'b1 && held >= HELD_EDGES) else begin
        core_violations++;
        if (core_violations <= REPORT_LIMIT) begin
          $display("%0.3f ns: core sampled bridge data %0d clk edges after its change at %0.3f ns (access %b)",
                   $realtime, held, core_change_time, dut.u_regs.access);
        end
      end
      if (held == HELD_EDGES) begin
        core_tight++;
        core_bins[lead_bin(core_lead, core_period)]++;
        if (core_lead < core_lead_min) core_lead_min = core_lead;
      end
    end
  end

  // Fabric side
  // The fabric reset clears ack_n at once, so a transfer waiting in REQUEST
  // loads hrdata at the next edge while bridge_rdata may still change. That
  // value is never read, because hreadyout is forced high in the reset and
  // the next read loads hrdata again. Such loads are counted, not checked.
  always @(dut.bridge_rdata) begin
    fabric_change_edge = fabric_edges;
    fabric_change_time = $realtime;
  end

  always @(posedge hclk) begin
    int unsigned held;
    fabric_edges++;
    held = fabric_edges - fabric_change_edge;
    if (held == 1) fabric_lead = $realtime - fabric_change_time;
    if (checking && 2'(dut.u_ahb.state) == AHB_REQUEST && dut.u_ahb.ack_n !== 1'b1 &&
        fabric_edges == fabric_reset_edge + 1) begin
      fabric_reset_loads++;
    end else if (checking && 2'(dut.u_ahb.state) == AHB_REQUEST && dut.u_ahb.ack_n !== 1'b1) begin
      fabric_samples++;
      assert (dut.u_ahb.ack_n === 1'b0 && held >= HELD_EDGES) else begin
        fabric_violations++;
        if (fabric_violations <= REPORT_LIMIT) begin
          $display("%0.3f ns: fabric sampled bridge_rdata %0d hclk edges after its change at %0.3f ns (ack_n %b)",
                   $realtime, held, fabric_change_time, dut.u_ahb.ack_n);
        end
      end
      if (held == HELD_EDGES) begin
        fabric_tight++;
        fabric_bins[lead_bin(fabric_lead, fabric_period)]++;
        if (fabric_lead < fabric_lead_min) fabric_lead_min = fabric_lead;
      end
    end
  end

  // ==========================================================================
  // Segments
  // ==========================================================================

  int count_errors = 0;

  // Pulses on hresetn cut transfers at random points, while the core
  // completes the access it was given
  task automatic fabric_resets();
    while (pending > 0) begin
      #(real'($urandom_range(400, 40)));
      #(real'($urandom_range(fabric_period)) / 1000.0);
      hresetn = 1'b0;
      fabric_reset_edge = fabric_edges;
      #(real'($urandom_range(3 * fabric_period, fabric_period + fabric_period / 4 + 2 * jitter)) / 1000.0);
      hresetn = 1'b1;
    end
  endtask

  task automatic run_segment(int core, int fabric, int jitter_ps, int transfers, bit resets);
    int core_before;
    int fabric_before;
    int completed_before;
    int aborted_before;

    core_period   = core;
    fabric_period = fabric;
    jitter        = jitter_ps;
    repeat (4) @(negedge hclk);

    core_before      = core_samples;
    fabric_before    = fabric_samples;
    completed_before = completed;
    aborted_before   = aborted;
    pending          = transfers;
    if (resets) begin
      fabric_resets();
    end
    while (pending > 0 || htrans != TRANS_IDLE || data_active || dut.bridge_req !== 1'b0 ||
           dut.bridge_ack_n !== 1'b1 || dut.u_ahb.ack_n !== 1'b1) begin
      @(negedge hclk);
    end
    repeat (4) @(negedge hclk);

    $display("clk %4d ps hclk %4d ps jitter %2d ps%s: %4d transfers, %4d core and %4d fabric samples",
             core, fabric, jitter_ps, resets ? " resets" : "       ", completed - completed_before,
             core_samples - core_before, fabric_samples - fabric_before);

    // One access each way per transfer, unless a reset cut it off
    if (!resets && (core_samples - core_before != completed - completed_before ||
                    fabric_samples - fabric_before != completed - completed_before)) begin
      count_errors++;
      $display("sample counts differ from the %0d transfers", completed - completed_before);
    end
    if (resets && aborted == aborted_before) begin
      count_errors++;
      $display("no transfer was cut by a fabric reset");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    sym_tdata  = '0;
    sym_tuser  = '0;
    sym_tlast  = 1'b0;
    sym_tvalid = 1'b0;
    est_tdata  = '0;
    est_tuser  = '0;
    est_tlast  = 1'b0;
    est_tvalid = 1'b0;
    rpt_tready = 1'b1;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = TRANS_IDLE;
    hwrite     = 1'b0;
    hsize      = 3'b010;
    hwdata     = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;

    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (8) @(negedge hclk);
    checking = 1'b1;

    // Both speed grades and a second near-integer ratio, each drifting by
    // 1 ps or more a fabric cycle, then jitter, other ratios and resets
    run_segment( 833, 2500,  0, 2000, 1'b0);
    run_segment( 888, 2500,  0, 2000, 1'b0);
    run_segment( 888, 2665,  0, 2000, 1'b0);
    run_segment( 833, 2500, 15, 1000, 1'b0);
    run_segment( 888, 2500, 15, 1000, 1'b0);
    run_segment( 700, 2500, 10,  500, 1'b0);
    run_segment( 961, 2500, 10,  500, 1'b0);
    run_segment(1130, 2500, 10,  500, 1'b0);
    run_segment( 888, 1777, 10,  500, 1'b0);
    run_segment( 888, 3109, 10,  500, 1'b0);
    run_segment( 888, 4321, 10,  500, 1'b0);
    run_segment( 888,  611, 10,  500, 1'b0);
    run_segment( 833, 2500, 15, 1000, 1'b1);
    run_segment( 888, 2500, 15, 1000, 1'b1);
    checking = 1'b0;

    first_cycle_phase();
    report();
    $finish;
  end

  // ==========================================================================
  // First cycles after a fabric reset, behind a bus multiplexer
  // ==========================================================================

  // With a second slave on the bus, hready is the ready of the data phase in
  // progress and can be high while this slave's hreadyout is low. After a
  // reset the data phase belongs to the default slave, so an address phase
  // driven in the first cycle after the release ends at the next edge and
  // must be taken there. A first transfer that is not a word access at a
  // word address must end with the two-cycle ERROR response and leave the
  // register as it was.

  typedef struct {
    bit          active;
    bit          select;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic [31:0] mask;
    bit          refused;
    string       name;
  } transfer_t;

  localparam logic [31:0] ALL_BITS  = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_MASK   = 32'hFFFF_FF00;
  localparam logic [31:0] ID_VALUE  = 32'h4E43_4D00;
  localparam logic [2:0]  SIZE_WORD = 3'b010;

  int first_resets    = 0;
  int first_transfers = 0;
  int first_failures  = 0;
  int default_waits   = 0;
  int default_left    = 0;

  // Default slave and the multiplexer's data-phase select
  always @(posedge hclk iff bus_mux) begin
    if (!hresetn) begin
      default_phase <= 1'b1;
      default_ready <= 1'b1;
    end else if (hready) begin
      default_phase <= !hsel;
      default_left   = !hsel && htrans[1] ? default_waits : 0;
      default_ready <= default_left == 0;
    end else if (default_phase) begin
      default_left--;
      default_ready <= default_left == 0;
    end
  end

  function automatic transfer_t bus_idle();
    return '{active: 1'b0, select: 1'b0, write: 1'b0, address: '0, size: SIZE_WORD, data: '0, mask: '0,
             refused: 1'b0, name: "idle"};
  endfunction

  function automatic transfer_t default_read();
    return '{active: 1'b1, select: 1'b0, write: 1'b0, address: '0, size: SIZE_WORD, data: '0, mask: '0,
             refused: 1'b0, name: "default slave read"};
  endfunction

  // Read data are checked under mask, write data go out as given
  function automatic transfer_t slave_transfer(bit write, logic [11:0] address, logic [31:0] data,
                                               logic [31:0] mask, string name);
    return '{active: 1'b1, select: 1'b1, write: write, address: address, size: SIZE_WORD, data: data,
             mask: mask, refused: 1'b0, name: name};
  endfunction

  // Read data of a refused transfer are not checked
  function automatic transfer_t refused_transfer(bit write, logic [11:0] address, logic [2:0] size,
                                                 logic [31:0] data, string name);
    return '{active: 1'b1, select: 1'b1, write: write, address: address, size: size, data: data,
             mask: '0, refused: 1'b1, name: name};
  endfunction

  // Hexadecimal with x for the digits outside the mask
  function automatic string masked_hex(logic [31:0] value, logic [31:0] mask);
    string text;
    text = "";
    for (int digit = 7; digit >= 0; digit--) begin
      text = {text, mask[4 * digit +: 4] == 4'h0 ? "x" : $sformatf("%h", value[4 * digit +: 4])};
    end
    return text;
  endfunction

  // One character a data-phase cycle, oldest first
  function automatic string levels(logic values [$]);
    string text;
    text = "";
    foreach (values[cycle]) text = {text, $sformatf("%b", values[cycle])};
    return text;
  endfunction

  // The levels of hresp and hreadyout in every cycle of the data phase, the
  // last one at the edge that ends it. OKAY keeps hresp low throughout, and
  // ERROR raises it for the last two cycles only, the first of them with
  // hreadyout low.
  task automatic finish_first(transfer_t transfer, string label, logic resp_cycles [$], logic ready_cycles [$]);
    bit    failed;
    bit    early_error;
    int    last;
    string response;
    string line;

    first_transfers++;
    last     = resp_cycles.size() - 1;
    response = hresp === 1'b0 ? "OKAY" : "ERROR";

    early_error = 1'b0;
    for (int cycle = 0; cycle < last - int'(transfer.refused); cycle++) begin
      if (resp_cycles[cycle] !== 1'b0) early_error = 1'b1;
    end

    if (transfer.refused) begin
      failed = last < 1 || early_error || resp_cycles[last - 1] !== 1'b1 || ready_cycles[last - 1] !== 1'b0 ||
               resp_cycles[last] !== 1'b1 || ready_cycles[last] !== 1'b1;
      line = $sformatf("%s: %-11s %h %h hsize %0d %s, hresp %s hreadyout %s, expected ERROR", label,
                       transfer.name, transfer.address, transfer.write ? transfer.data : hrdata, transfer.size,
                       response, levels(resp_cycles), levels(ready_cycles));
    end else begin
      failed = hresp !== 1'b0 || early_error ||
               (!transfer.write && (hrdata & transfer.mask) !== (transfer.data & transfer.mask));
      if (transfer.write) begin
        line = $sformatf("%s: %-11s %h %h %s", label, transfer.name, transfer.address, transfer.data, response);
      end else begin
        line = $sformatf("%s: %-11s %h %h %s, expected %s", label, transfer.name, transfer.address, hrdata,
                         response, masked_hex(transfer.data, transfer.mask));
      end
      if (early_error) begin
        line = {line, $sformatf(", hresp %s hreadyout %s", levels(resp_cycles), levels(ready_cycles))};
      end
    end
    if (failed) begin
      first_failures++;
      $display("CROSSING FAIL first-cycle %s at %0.3f ns", line, $realtime);
    end else begin
      $display("first-cycle %s", line);
    end
  endtask

  // Master, started at an edge with the bus idle. Address and control change
  // only after an edge with hready high, and write data follow in the data
  // phase.
  task automatic run_bus(transfer_t script [$], string label);
    transfer_t address_phase;
    transfer_t data_phase;
    int        waits;
    logic      resp_cycles [$];
    logic      ready_cycles [$];

    address_phase = bus_idle();
    data_phase    = bus_idle();
    waits         = 0;
    forever begin
      if (data_phase.select && data_phase.active) begin
        resp_cycles.push_back(hresp);
        ready_cycles.push_back(hreadyout);
      end

      if (hready) begin
        waits = 0;
        if (data_phase.select && data_phase.active) finish_first(data_phase, label, resp_cycles, ready_cycles);
        resp_cycles  = {};
        ready_cycles = {};
        data_phase   = address_phase;
        if (data_phase.active && data_phase.write) hwdata <= data_phase.data;

        address_phase = script.size() > 0 ? script.pop_front() : bus_idle();
        hsel   <= address_phase.select;
        htrans <= address_phase.active ? TRANS_NONSEQ : TRANS_IDLE;
        hwrite <= address_phase.write;
        hsize  <= address_phase.size;
        haddr  <= address_phase.address;
        if (!data_phase.active && !address_phase.active && script.size() == 0) break;
      end else begin
        waits++;
        if (waits > STALL_LIMIT) begin
          $fatal(1, "CROSSING FAIL first-cycle %s: hready low for %0d hclk cycles at %0.3f ns", label,
                 waits, $realtime);
        end
      end
      @(posedge hclk);
    end
  endtask

  // Four hclk cycles low, released just after an edge as AHB-Lite requires.
  // Returns at the first edge with hresetn high, after which the master
  // drives cycle 1. With at_release it returns at the releasing edge
  // instead, so the master drives cycle 0 together with the release and
  // its address phase ends at the first edge after it.
  task automatic pulse_fabric_reset(bit at_release = 1'b0);
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    if (!at_release) @(posedge hclk);
    first_resets++;
  endtask

  function automatic string wait_text(int waits);
    return waits > 0 ? $sformatf(" through %0d default slave wait state", waits) : "";
  endfunction

  // Known value with the core running, then an ID read so that hrdata
  // no longer holds it
  task automatic preset_register(logic [11:0] address, logic [31:0] preset, string label);
    transfer_t script [$];

    default_waits = 0;
    script = {slave_transfer(1'b1, address, preset, ALL_BITS, "preset"),
              slave_transfer(1'b0, address, preset & field_mask(address), ALL_BITS, "preset read"),
              slave_transfer(1'b0, 12'h000, ID_VALUE, ID_MASK, "ID read")};
    run_bus(script, label);
    repeat (6) @(posedge hclk);
  endtask

  // The address phase to this slave is driven in the given cycle after the
  // release and held through the default slave's wait states, if any. Cycles
  // before it carry default slave reads for a write or a waited case, and
  // are idle otherwise.
  task automatic first_cycle_case(int cycle, bit write, int waits, int entry, logic [31:0] preset,
                                  logic [31:0] written);
    logic [11:0] address;
    string       label;
    transfer_t   script [$];

    address = 12'h104 + 12'(8 * entry);
    label   = $sformatf("%s in cycle %0d%s", write ? "write" : "read", cycle, wait_text(waits));
    preset_register(address, preset, label);

    default_waits = waits;
    pulse_fabric_reset();
    script = {};
    repeat (cycle - 1) script.push_back(write || waits > 0 ? default_read() : bus_idle());
    if (write) begin
      script.push_back(slave_transfer(1'b1, address, written, ALL_BITS, "write"));
      script.push_back(slave_transfer(1'b0, address, written & field_mask(address), ALL_BITS, "read back"));
    end else begin
      script.push_back(slave_transfer(1'b0, address, preset & field_mask(address), ALL_BITS, "read"));
    end
    run_bus(script, label);
    repeat (6) @(posedge hclk);
  endtask

  // The first transfer to this slave is refused, at the register's address
  // plus offset with the given hsize, and a legal read of the register
  // follows it back to back.
  task automatic first_error_case(int cycle, bit write, logic [2:0] size, logic [1:0] offset, int waits,
                                  logic [11:0] address, logic [31:0] preset, logic [31:0] attempted);
    string     label;
    transfer_t script [$];

    label = $sformatf("%s %s at offset %0d in cycle %0d%s", size_name(size), write ? "write" : "read",
                      offset, cycle, wait_text(waits));
    preset_register(address, preset, label);

    default_waits = waits;
    pulse_fabric_reset(cycle == 0);
    script = {};
    for (int lead = 1; lead < cycle; lead++) script.push_back(write || waits > 0 ? default_read() : bus_idle());
    script.push_back(refused_transfer(write, address + 12'(offset), size, attempted,
                                      write ? "error write" : "error read"));
    script.push_back(slave_transfer(1'b0, address, preset & field_mask(address), ALL_BITS, "read back"));
    run_bus(script, label);
    repeat (6) @(posedge hclk);
  endtask

  function automatic string size_name(logic [2:0] size);
    case (size)
      3'b000:  return "byte";
      3'b001:  return "halfword";
      3'b010:  return "word";
      default: return $sformatf("hsize %0d", size);
    endcase
  endfunction

  task automatic first_cycle_phase();
    core_period   = 888;
    fabric_period = 2500;
    jitter        = 0;
    repeat (4) @(negedge hclk);
    bus_mux = 1'b1;
    @(posedge hclk);

    //               cycle  write  waits  entry  preset         written
    first_cycle_case(1,     1'b1,  0,     5,     32'h0000_0055, 32'h0000_1102);
    first_cycle_case(2,     1'b1,  0,     6,     32'h0000_0066, 32'h0000_2203);
    first_cycle_case(3,     1'b1,  0,     7,     32'h0000_0077, 32'h0000_3304);
    first_cycle_case(2,     1'b1,  1,     8,     32'h0000_0088, 32'h0000_4405);
    first_cycle_case(1,     1'b0,  0,     9,     32'h0000_9901, 32'h0000_0000);
    first_cycle_case(2,     1'b0,  0,     10,    32'h0000_AA02, 32'h0000_0000);
    first_cycle_case(3,     1'b0,  0,     11,    32'h0000_BB03, 32'h0000_0000);
    first_cycle_case(2,     1'b0,  1,     12,    32'h0000_CC04, 32'h0000_0000);

    // Sizes other than a word and addresses off a word boundary, cycle 0
    // driven together with the release
    //               cycle  write  size    offset  waits  register  preset         attempted
    first_error_case(0,     1'b1,  3'b000, 2'd0,   0,     12'h12C,  32'h0000_A101, 32'h0000_00EE);
    first_error_case(0,     1'b1,  3'b010, 2'd2,   0,     12'h134,  32'h0000_A202, 32'h0000_1234);
    first_error_case(0,     1'b0,  3'b001, 2'd0,   0,     12'h13C,  32'h0000_A303, 32'h0000_0000);
    first_error_case(0,     1'b0,  3'b010, 2'd1,   0,     12'h118,  32'h0104_0041, 32'h0000_0000);
    first_error_case(1,     1'b1,  3'b000, 2'd0,   0,     12'h16C,  32'h0000_D001, 32'h0000_00EE);
    first_error_case(1,     1'b1,  3'b010, 2'd2,   0,     12'h174,  32'h0000_E002, 32'h0000_1234);
    first_error_case(1,     1'b0,  3'b001, 2'd0,   0,     12'h17C,  32'h0000_F003, 32'h0000_0000);
    first_error_case(1,     1'b0,  3'b010, 2'd1,   0,     12'h100,  32'h0101_0011, 32'h0000_0000);
    first_error_case(2,     1'b1,  3'b001, 2'd2,   0,     12'h108,  32'h0102_0021, 32'h00AB_0000);
    first_error_case(2,     1'b1,  3'b010, 2'd1,   0,     12'h110,  32'h0103_0031, 32'h01F0_0070);
    first_error_case(2,     1'b0,  3'b000, 2'd3,   0,     12'h11C,  32'h0000_4004, 32'h0000_0000);
    first_error_case(2,     1'b0,  3'b010, 2'd2,   0,     12'h124,  32'h0000_5005, 32'h0000_0000);
    first_error_case(2,     1'b1,  3'b000, 2'd0,   1,     12'h014,  32'h0000_0155, 32'h0000_00AA);

    repeat (4) @(negedge hclk);
    bus_mux = 1'b0;
    if (first_failures > 0) begin
      $display("CROSSING FAIL first-cycle %0d of %0d transfers after %0d fabric resets", first_failures,
               first_transfers, first_resets);
    end
    $display("clk %4d ps hclk %4d ps first cycles after fabric resets, bus multiplexer: %4d transfers, %0d failed",
             core_period, fabric_period, first_transfers, first_failures);
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic int empty_bins(int histogram [LEAD_BINS]);
    int empty;
    empty = 0;
    for (int bin = 0; bin < LEAD_BINS; bin++) begin
      if (histogram[bin] == 0) empty++;
    end
    return empty;
  endfunction

  function automatic string nearest(int tight, realtime lead);
    return tight > 0 ? $sformatf("nearest change %0.0f ps before stage 1", lead * 1000.0) : "no tight case";
  endfunction

  task automatic report();
    string counts;
    string reasons;

    $write("core tight leads by eighth of a clk period:   ");
    for (int bin = 0; bin < LEAD_BINS; bin++) $write(" %5d", core_bins[bin]);
    $write("\nfabric tight leads by eighth of an hclk period:");
    for (int bin = 0; bin < LEAD_BINS; bin++) $write(" %5d", fabric_bins[bin]);
    $write("\n");

    reasons = "";
    if (core_violations > 0 || fabric_violations > 0) reasons = {reasons, " data changed too late,"};
    if (core_tight == 0 || fabric_tight == 0) reasons = {reasons, " no tight case,"};
    if (empty_bins(core_bins) > 0 || empty_bins(fabric_bins) > 0) reasons = {reasons, " lead bins empty,"};
    if (read_errors > 0 || response_errors > 0) reasons = {reasons, " bad responses,"};
    if (count_errors > 0) reasons = {reasons, " sample counts off,"};
    if (first_transfers == 0 || first_failures > 0) reasons = {reasons, " first-cycle transfers failed,"};

    counts = {$sformatf("core %0d samples %0d tight %0d violations (%s), ", core_samples, core_tight,
                        core_violations, nearest(core_tight, core_lead_min)),
              $sformatf("fabric %0d samples %0d tight %0d violations (%s) %0d in reset, ", fabric_samples,
                        fabric_tight, fabric_violations, nearest(fabric_tight, fabric_lead_min),
                        fabric_reset_loads),
              $sformatf("%0d transfers %0d read errors %0d response errors", completed, read_errors,
                        response_errors)};
    if (reasons != "") begin
      $display("CROSSING FAIL %s", counts);
      $fatal(1, "bridge crossing checks failed:%s", reasons.substr(0, reasons.len() - 2));
    end
    $display("CROSSING PASS %s", counts);
  endtask

  initial begin
    #2ms;
    $fatal(1, "CROSSING FAIL time-out at %0.3f ns", $realtime);
  end

endmodule
