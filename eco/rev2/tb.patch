Revision 2 testbench: model SAT from the report stream, and the saturation and satresets runs (satresets ends with the searchmiss case)
Applied by make to a copy of the released sources (patch -p1)

diff -Naru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,7 +69,9 @@
       "+test=tablewrite",
       "+test=fullscale",
       "+test=phase",
-      "+test=ahb"
+      "+test=ahb",
+      "+test=saturation",
+      "+test=satresets"
     ]
   },
   "spec": "doc/spec.rst",
diff -Naru a/tb/ncm_tb.sv b/tb/ncm_tb.sv
--- a/tb/ncm_tb.sv
+++ b/tb/ncm_tb.sv
@@ -598,6 +598,7 @@
 
   real          clk_period  = 0.888;
   real          hclk_period = 2.5;
+  real          hclk_start  = 0.37;
   logic         clk         = 1'b0;
   logic         hclk        = 1'b0;
   logic         rst_n       = 1'b0;
@@ -641,7 +642,7 @@
 
   // Fabric clock starts with an odd offset to keep the two clocks apart
   initial begin
-    #0.37;
+    #(hclk_start);
     forever #(hclk_period / 2.0) hclk = ~hclk;
   end
 
@@ -736,6 +737,12 @@
 
   real         watchdog_us    = 60.0;
 
+  // Report beats taken: beat 0 with and without rssi_sat, beat 1 with bit 48 high
+  longint      sat_takes       = 0;
+  longint      sat_take_cycle  = 0;
+  longint      plain_takes     = 0;
+  longint      high_tail_takes = 0;
+
 
 
   // ==========================================================================
@@ -898,6 +905,13 @@
                        rpt_held_data, rpt_tvalid, rpt_tdata));
       if (rpt_tvalid && rpt_tready) begin
         check_beat(rpt_tdata, rpt_tlast);
+        model.report_taken(rpt_tdata, rpt_tlast);
+        if (!rpt_tlast && rpt_tdata[48]) begin
+          sat_takes++;
+          sat_take_cycle = cycle;
+        end
+        if (!rpt_tlast && !rpt_tdata[48]) plain_takes++;
+        if (rpt_tlast && rpt_tdata[48]) high_tail_takes++;
         if (sink_credit > 0) sink_credit--;
       end
       if (rpt_tvalid && !rpt_tready) stall_cycles++;
@@ -1667,6 +1681,7 @@
       fail($sformatf("full-scale targets missed: %0d saturated, %0d silent, %0d clipped, %0d full RSRQ, largest RSSI %0d",
                      model.saturated_symbols, model.silent_symbols, model.clipped_samples,
                      model.full_quotients, model.largest_rssi));
+    regs.check(ADDR_STATUS);
   endtask
 
   // ==========================================================================
@@ -1836,6 +1851,474 @@
   endtask
 
   // ==========================================================================
+  // Test: saturation
+  // ==========================================================================
+
+  localparam int SAT_LEVEL  = 32767;
+  localparam int HIGH_LEVEL = 21400;
+
+  int     sat_symbols    = 0;
+  longint lock_period_ps = 0;
+  longint lock_origin_ps = 0;
+
+  // Every entry enabled on carrier 0, so that each symbol gives 16 reports
+  task automatic sat_setup();
+    set_serving(0, pci_with_shift(2));
+    for (int e = 0; e < CELLS; e++)
+      regs.write_cell(e, 1'b1, 0, e % 5, pci_with_shift(e % 6), rng.range(0, 65535));
+    gen.kind        = 2;
+    gen.est_kind    = 1;
+    gen.level_signs = 1'b1;
+  endtask
+
+  // Symbols at a fixed level: SAT_LEVEL saturates RSSI, HIGH_LEVEL stays just below
+  task automatic send_level(int level, int count);
+    gen.level = level;
+    repeat (count) begin
+      gen.send_symbol(0, (sat_symbols / 2) % 20, 4 * (sat_symbols % 2));
+      sat_symbols++;
+    end
+  endtask
+
+  // Waits for beat 0 (last low) or beat 1 at the head of the report stream
+  task automatic wait_head(bit last);
+    int waited;
+    waited = 0;
+    @(negedge clk);
+    while (!(rpt_tvalid && rpt_tlast == last)) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 20000) begin
+        fail($sformatf("no report beat %0d at the head of the stream", last));
+        return;
+      end
+    end
+  endtask
+
+  // Lets exactly count beats through, with sink_mode 3
+  task automatic take_beats(int count);
+    int waited;
+    waited      = 0;
+    sink_credit = count;
+    while (sink_credit > 0) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 20000) begin
+        fail($sformatf("%0d of %0d report beats not taken", sink_credit, count));
+        sink_credit = 0;
+        return;
+      end
+    end
+  endtask
+
+  task automatic expect_sat(bit value, string what);
+    logic [31:0] status;
+    if (model.status_sat != value)
+      fail($sformatf("%s: model SAT %0d, test expects %0d", what, model.status_sat, value));
+    regs.read(ADDR_STATUS, status);
+    if (status[2] !== value)
+      fail($sformatf("%s: STATUS reads %h, SAT expected %0d", what, status, value));
+    else if (status !== model.read(ADDR_STATUS))
+      fail($sformatf("%s: STATUS reads %h, expected %h", what, status, model.read(ADDR_STATUS)));
+  endtask
+
+  // Phase lock of the two clocks
+  // The core-domain edge of an AHB access moves by a clk cycle with the phase
+  // of hclk against clk, so every trial starts at one phase, a whole common
+  // period of the two clocks after the first. The origin is kept off clk
+  // edges, so that counting clk edges from it has no race. Times come from
+  // the count of hclk edges, because $realtime may lose the picoseconds.
+  function automatic longint hclk_fall_ps();
+    return longint'(hclk_start * 1000.0) + longint'(hclk_period * 500.0) * (2 * hcycle - 1);
+  endfunction
+
+  task automatic wait_lock();
+    longint clk_ps;
+    longint hclk_ps;
+    longint a;
+    longint b;
+    longint r;
+
+    @(negedge hclk);
+    if (lock_period_ps == 0) begin
+      clk_ps  = 2 * longint'(clk_period * 500.0);
+      hclk_ps = 2 * longint'(hclk_period * 500.0);
+      a = clk_ps;
+      b = hclk_ps;
+      while (b != 0) begin
+        r = a % b;
+        a = b;
+        b = r;
+      end
+      lock_period_ps = clk_ps / a * hclk_ps;
+      while (hclk_fall_ps() % (clk_ps / 2) == 0) @(negedge hclk);
+      lock_origin_ps = hclk_fall_ps();
+      return;
+    end
+    while ((hclk_fall_ps() - lock_origin_ps) % lock_period_ps != 0) @(negedge hclk);
+  endtask
+
+  // One trial: a STATUS access (a write of SAT's bit or a read) starts at the
+  // locked phase, and the saturated beat 0 waiting at the head is let
+  // through delay clk edges later. offset is the clk edge that takes it,
+  // counted from the start of the access.
+  task automatic sat_trial(bit write, int delay, output int offset, output logic [31:0] rdata);
+    longint start;
+    longint takes;
+    bit     error;
+    bit     done;
+    int     waited;
+
+    wait_head(1'b0);
+    if (!rpt_tdata[48]) fail("beat 0 at the head of the stream is not saturated");
+    wait_lock();
+    start = cycle;
+    takes = sat_takes;
+    fork
+      ahb.single(ADDR_STATUS, write, 32'h4, 3'd2, rdata, error, done, 1'b1);
+      begin
+        repeat (delay + 1) @(posedge clk);
+        sink_credit = 1;
+      end
+    join
+    if (!done || error)
+      fail($sformatf("STATUS %0s in a trial: done %0d error %0d", write ? "write" : "read", done, error));
+    waited = 0;
+    while (sat_takes == takes && waited < 1000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (sat_takes == takes) fail($sformatf("saturated beat 0 not taken %0d edges into a trial", delay));
+    offset = int'(sat_take_cycle - start);
+  endtask
+
+  task automatic test_saturation();
+    logic [31:0] rdata;
+    bit          error;
+    bit          done;
+    longint      takes;
+    longint      edge_before;
+    int          tries;
+    int          offset;
+    int          base;
+    int          read_edge;
+    int          coincident;
+    int          offsets [$];
+    bit          seen [$];
+    bit          expected;
+
+    initial_resets();
+    watchdog_us = watchdog_us + 60.0;
+
+    // ID of revision 2
+    ahb.single(ADDR_ID, 1'b0, '0, 3'd2, rdata, error, done);
+    if (!done || error || rdata !== 32'h4E43_4D02)
+      fail($sformatf("ID reads %h (done %0d error %0d), expected 4e434d02", rdata, done, error));
+    expect_sat(1'b0, "after the resets");
+
+    // Reports without rssi_sat, just below saturation and with the restart bit
+    sat_setup();
+    send_level(HIGH_LEVEL, 2);
+    wait_idle();
+    if (plain_takes != 2 * CELLS || sat_takes != 0)
+      fail($sformatf("%0d beats 0 without rssi_sat and %0d with it, expected %0d and 0",
+                     plain_takes, sat_takes, 2 * CELLS));
+    expect_sat(1'b0, "after reports without rssi_sat");
+
+    // A saturated beat 0 waits with rpt_tready low
+    sink_mode   = 3;
+    sink_credit = 0;
+    send_level(SAT_LEVEL, 5);
+    wait_head(1'b0);
+    if (!rpt_tdata[48]) fail("first beat 0 of a saturated symbol has rssi_sat low");
+    wait_cycles(300);
+    expect_sat(1'b0, "with a saturated beat 0 waiting");
+    wait_cycles(100);
+    expect_sat(1'b0, "with a saturated beat 0 still waiting");
+    if (!(rpt_tvalid && !rpt_tlast && rpt_tdata[48])) fail("saturated beat 0 left the head while rpt_tready was low");
+
+    // Taken at one clk edge, seen by the next read
+    takes       = sat_takes;
+    edge_before = cycle;
+    take_beats(1);
+    if (sat_takes != takes + 1 || sat_take_cycle <= edge_before)
+      fail($sformatf("saturated beat 0 not taken in its rpt_tready cycle: %0d takes", sat_takes - takes));
+    $display("INFO saturated beat 0 taken at clk edge %0d", sat_take_cycle);
+    expect_sat(1'b1, "after a saturated beat 0 was taken");
+
+    // Writes of 0 keep SAT, a write of 1 clears it
+    regs.write(ADDR_STATUS, 32'h0);
+    expect_sat(1'b1, "after a STATUS write of 0");
+    regs.write(ADDR_STATUS, 32'hFFFF_FFFB);
+    expect_sat(1'b1, "after a STATUS write with bit 2 low");
+    regs.write(ADDR_STATUS, 32'h4);
+    expect_sat(1'b0, "after a STATUS write of 4");
+
+    // Beat 1 with bit 48 high does not set SAT
+    tries = 0;
+    wait_head(1'b1);
+    while (!rpt_tdata[48] && tries < 12) begin
+      take_beats(2);
+      regs.write(ADDR_STATUS, 32'h4);
+      tries++;
+      wait_head(1'b1);
+    end
+    takes = high_tail_takes;
+    take_beats(1);
+    if (high_tail_takes != takes + 1) fail("no beat 1 with bit 48 high was taken");
+    expect_sat(1'b0, "after a beat 1 with bit 48 high");
+
+    // The clk edge at which a read samples STATUS in the core. A read sees
+    // SAT when the take is at an earlier edge. This edge is found at the
+    // ports, because the bench may not look inside the design: with the
+    // phase locked, the access reaches the core at the same edge in every
+    // trial, and a write reaches it at the edge a read does.
+    base = 0;
+    for (int delay = 0; delay <= 24; delay++) begin
+      regs.write(ADDR_STATUS, 32'h4);
+      sat_trial(1'b0, delay, offset, rdata);
+      take_beats(1);
+      if (delay == 0) base = offset;
+      if (offset != base + delay)
+        fail($sformatf("take at edge %0d after a release %0d edges into the trial, not at a fixed lag", offset, delay));
+      if (rdata[1:0] !== 2'b00) fail($sformatf("STATUS reads %h in a read trial", rdata));
+      offsets.push_back(offset);
+      seen.push_back(rdata[2]);
+    end
+    read_edge = -1;
+    foreach (offsets[i])
+      if (!seen[i] && (read_edge < 0 || offsets[i] < read_edge)) read_edge = offsets[i];
+    if (read_edge <= base) fail($sformatf("no read trial saw SAT clear after its take (edge %0d)", read_edge));
+    foreach (offsets[i])
+      if (seen[i] !== (offsets[i] < read_edge))
+        fail($sformatf("read with its core edge at %0d: SAT %0d for a take at edge %0d",
+                       read_edge, seen[i], offsets[i]));
+    $display("INFO STATUS read reaches the core at clk edge %0d of a trial, takes swept from %0d to %0d",
+             read_edge, base, base + 24);
+
+    // A write of 1 in the cycle of a take: the set wins. Takes before the
+    // write's edge are cleared, takes at or after it leave SAT set, with SAT
+    // clear and with SAT set before the trial.
+    for (int held = 0; held < 2; held++) begin
+      coincident = 0;
+      for (int target = read_edge - 4; target <= read_edge + 4; target++) begin
+        if (target < base) continue;
+        if (held && !model.status_sat) begin
+          wait_head(1'b0);
+          take_beats(2);
+        end
+        if (!held) regs.write(ADDR_STATUS, 32'h4);
+        expect_sat(held[0], "before a write trial");
+        sat_trial(1'b1, target - base, offset, rdata);
+        take_beats(1);
+        expected = (offset >= read_edge);
+        if (offset == read_edge) coincident++;
+        model.status_sat = expected;
+        expect_sat(expected, $sformatf("write of 4 at clk edge %0d, take at edge %0d, SAT %0d before",
+                                       read_edge, offset, held));
+      end
+      $display("INFO SAT %0d before: %0d write trials with the take at the write's core edge", held, coincident);
+      if (coincident == 0) fail($sformatf("SAT %0d before: no write trial met the take at its core edge", held));
+    end
+
+    sink_mode = 0;
+    wait_idle();
+    regs.check(ADDR_ID);
+    regs.check(ADDR_STATUS);
+    check_counters_bounded();
+  endtask
+
+  // ==========================================================================
+  // Test: satresets
+  // ==========================================================================
+
+  // A fabric reset delay hclk edges into a STATUS access, then a STATUS read
+  // in the first cycle after it, which must see SAT set
+  task automatic sat_fabric_reset(int delay);
+    logic [31:0] rdata;
+    bit          error;
+    bit          done;
+    bit          write;
+
+    write = delay[0];
+    fork
+      ahb.single(ADDR_STATUS, write, 32'h3, 3'd2, rdata, error, done);
+      begin
+        @(negedge hclk);
+        repeat (delay) @(posedge hclk);
+        #(hclk_period * 0.3);
+        hresetn = 1'b0;
+      end
+    join
+    if (done && error) fail($sformatf("STATUS access cut by a fabric reset answered ERROR"));
+    if (done && !write && rdata[2] !== 1'b1) fail($sformatf("STATUS read before a fabric reset reads %h", rdata));
+    repeat (3) @(posedge hclk);
+    @(negedge hclk);
+    hresetn = 1'b1;
+
+    ahb.single(ADDR_STATUS, 1'b0, '0, 3'd2, rdata, error, done, 1'b1);
+    if (!done || error || rdata !== model.read(ADDR_STATUS) || rdata[2] !== 1'b1)
+      fail($sformatf("first STATUS read after a fabric reset %0d edges into a %0s: done %0d error %0d data %h",
+                     delay, write ? "write" : "read", done, error, rdata));
+  endtask
+
+  // A STATUS read from the first cycle after a core reset, repeated while it
+  // answers ERROR. The first OKAY must read 0.
+  task automatic status_after_core_reset(string what);
+    logic [31:0] rdata;
+    bit          error;
+    bit          done;
+    int          refused;
+
+    refused = 0;
+    ahb.single(ADDR_STATUS, 1'b0, '0, 3'd2, rdata, error, done);
+    while (done && error && refused < 4) begin
+      refused++;
+      ahb.single(ADDR_STATUS, 1'b0, '0, 3'd2, rdata, error, done);
+    end
+    if (!done || error) fail($sformatf("%s: STATUS read after the core reset: done %0d error %0d", what, done, error));
+    else if (rdata !== 32'd0) fail($sformatf("%s: first STATUS read after the core reset reads %h", what, rdata));
+    $display("INFO %s: %0d STATUS reads answered ERROR before the first OKAY", what, refused);
+  endtask
+
+  task automatic test_satresets();
+    longint target;
+    longint takes;
+    int     waited;
+
+    initial_resets();
+    sat_setup();
+    send_level(SAT_LEVEL, 1);
+    wait_idle();
+    expect_sat(1'b1, "after a saturated symbol");
+
+    // Fabric resets in STATUS accesses while symbols without rssi_sat flow
+    sink_mode    = 1;
+    sink_percent = 60;
+    send_level(HIGH_LEVEL, 2);
+    for (int delay = 0; delay < 6; delay++) sat_fabric_reset(delay);
+    wait_idle();
+    expect_sat(1'b1, "after the fabric resets");
+
+    // A saturated beat 0 taken during a fabric reset sets SAT
+    regs.write(ADDR_STATUS, 32'h4);
+    expect_sat(1'b0, "before a fabric reset");
+    sink_mode   = 3;
+    sink_credit = 0;
+    send_level(SAT_LEVEL, 1);
+    wait_head(1'b0);
+    @(negedge hclk);
+    hresetn = 1'b0;
+    takes = sat_takes;
+    take_beats(2);
+    if (sat_takes != takes + 1) fail("no saturated beat 0 taken during the fabric reset");
+    @(negedge hclk);
+    hresetn = 1'b1;
+    sink_mode = 0;
+    begin
+      logic [31:0] rdata;
+      bit          error;
+      bit          done;
+      ahb.single(ADDR_STATUS, 1'b0, '0, 3'd2, rdata, error, done, 1'b1);
+      if (!done || error || rdata[2] !== 1'b1)
+        fail($sformatf("first STATUS read after a fabric reset with a saturated take: done %0d error %0d data %h",
+                       done, error, rdata));
+    end
+    wait_idle();
+    expect_sat(1'b1, "after a saturated take during a fabric reset");
+
+    // Core reset in mid-traffic, with reports flowing
+    sink_mode    = 1;
+    sink_percent = 50;
+    send_level(HIGH_LEVEL, 3);
+    target = sym_src.accepted + SUBCARRIERS + 137;
+    waited = 0;
+    while (!(sym_src.accepted >= target && rpt_tvalid) && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 20000) fail("no report waiting before the mid-traffic core reset");
+    sym_src.paused = 1'b1;
+    est_src.paused = 1'b1;
+    core_reset_assert();
+    wait_cycles(5);
+    core_reset_release();
+    status_after_core_reset("core reset in mid-traffic");
+    sink_mode = 0;
+    wait_cycles(20);
+    sat_setup();
+    sym_src.paused = 1'b0;
+    est_src.paused = 1'b0;
+    send_level(HIGH_LEVEL, 1);
+    wait_idle();
+    expect_sat(1'b0, "after the core reset and a symbol without rssi_sat");
+
+    // Core reset with SAT set and a saturated beat 0 waiting
+    send_level(SAT_LEVEL, 1);
+    wait_idle();
+    expect_sat(1'b1, "after a saturated symbol");
+    sink_mode   = 3;
+    sink_credit = 0;
+    send_level(SAT_LEVEL, 1);
+    wait_head(1'b0);
+    takes = sat_takes;
+    core_reset_assert();
+    wait_cycles(5);
+    core_reset_release();
+    status_after_core_reset("core reset with a saturated beat 0 waiting");
+    if (sat_takes != takes) fail("saturated beat 0 taken across the core reset");
+    sink_mode = 0;
+    wait_cycles(20);
+    sat_setup();
+    gen.send_primer();
+    send_level(HIGH_LEVEL, 1);
+    wait_idle();
+    expect_sat(1'b0, "after the second core reset");
+    regs.check_all();
+  endtask
+
+  // ==========================================================================
+  // Test: searchmiss
+  // ==========================================================================
+
+  // Passes whose carrier matches entry 0 must still see its restart bit
+  task automatic expect_restart(logic [15:0] cells, string what);
+    if (restart_cells != cells)
+      fail($sformatf("%s: restart bit set for cells %b, expected %b", what, restart_cells, cells));
+    restart_cells = '0;
+  endtask
+
+  // A search that finds no entry ends the walk with entry 0 on the preload
+  // index. Entry 0 is written before each miss, so that a preload at the miss
+  // would take its restart flag before its own pass.
+  task automatic test_searchmiss();
+    initial_resets();
+    for (int c = 0; c < 3; c++) set_serving(c, pci_with_shift(c + 1));
+    regs.write_cell(0, 1'b1, 0, 2, pci_with_shift(4), rng.range(0, 65535));
+    regs.write_cell(1, 1'b1, 1, 2, pci_with_shift(5), rng.range(0, 65535));
+    gen.neighbor[0] = 3000.0;
+    gen.neighbor[1] = 3000.0;
+
+    // Miss after the last entry of a walk
+    restart_cells = '0;
+    gen.send_symbol(1, 0, 0);
+    wait_idle();
+    expect_restart(16'h0002, "carrier 1 walk");
+    gen.send_symbol(0, 0, 4);
+    wait_idle();
+    expect_restart(16'h0001, "carrier 0 after a miss behind entry 1");
+
+    // Miss at the first search of a symbol
+    regs.write(12'(ADDR_CELL_STEP), model.cell_step[0]);
+    gen.send_symbol(2, 1, 0);
+    wait_idle();
+    expect_restart(16'h0000, "carrier 2 without entries");
+    gen.send_symbol(0, 1, 4);
+    wait_idle();
+    expect_restart(16'h0001, "carrier 0 after an empty walk");
+  endtask
+
+  // ==========================================================================
   // Run control
   // ==========================================================================
 
@@ -1876,6 +2359,12 @@
       "fullscale":  test_fullscale();
       "phase":      test_phase();
       "ahb":        test_ahb();
+      "saturation": test_saturation();
+      "satresets":  begin
+        test_satresets();
+        test_searchmiss();
+      end
+      "searchmiss": test_searchmiss();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
