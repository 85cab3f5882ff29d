Revision 2 RTL: STATUS.SAT from saturated report beats, ID 0x4E434D02
Applied by make to a copy of the released sources (patch -p1)

diff -Naru a/rtl/ncm.sv b/rtl/ncm.sv
--- a/rtl/ncm.sv
+++ b/rtl/ncm.sv
@@ -86,6 +86,7 @@
   logic [31:0]       bridge_rdata;
   logic              frame_error;
   logic              align_error;
+  logic              report_saturated;
   logic              symbol_started;
   logic              symbol_retired;
   logic [15:0]       symbol_cycles;
@@ -123,31 +124,32 @@
   );
 
   ncm_regs u_regs (
-    .clk            (clk),
-    .rst_sync_n     (rst_sync_n),
-    .stage_en       (stage_en),
-    .scan_en        (scan_en),
-    .bridge_req     (bridge_req),
-    .bridge_addr    (bridge_addr),
-    .bridge_write   (bridge_write),
-    .bridge_wdata   (bridge_wdata),
-    .bridge_ack_n   (bridge_ack_n),
-    .bridge_rdata   (bridge_rdata),
-    .frame_error    (frame_error),
-    .align_error    (align_error),
-    .conflict       (conflict),
-    .symbol_started (symbol_started),
-    .symbol_retired (symbol_retired),
-    .symbol_cycles  (symbol_cycles),
-    .preload        (preload),
-    .preload_cell   (preload_cell),
-    .serv_pci       (serv_pci),
-    .cell_enable    (cell_enable),
-    .cell_carrier   (cell_carrier),
-    .cell_kf        (cell_kf),
-    .cell_pci       (cell_pci),
-    .cell_step      (cell_step),
-    .cell_restart   (cell_restart)
+    .clk              (clk),
+    .rst_sync_n       (rst_sync_n),
+    .stage_en         (stage_en),
+    .scan_en          (scan_en),
+    .bridge_req       (bridge_req),
+    .bridge_addr      (bridge_addr),
+    .bridge_write     (bridge_write),
+    .bridge_wdata     (bridge_wdata),
+    .bridge_ack_n     (bridge_ack_n),
+    .bridge_rdata     (bridge_rdata),
+    .frame_error      (frame_error),
+    .align_error      (align_error),
+    .report_saturated (report_saturated),
+    .conflict         (conflict),
+    .symbol_started   (symbol_started),
+    .symbol_retired   (symbol_retired),
+    .symbol_cycles    (symbol_cycles),
+    .preload          (preload),
+    .preload_cell     (preload_cell),
+    .serv_pci         (serv_pci),
+    .cell_enable      (cell_enable),
+    .cell_carrier     (cell_carrier),
+    .cell_kf          (cell_kf),
+    .cell_pci         (cell_pci),
+    .cell_step        (cell_step),
+    .cell_restart     (cell_restart)
   );
 
   // ---------------------------------------------------------------------------
@@ -378,4 +380,7 @@
     .report_full     (report_full)
   );
 
+  // Beat 0 of a report with rssi_sat, taken
+  assign report_saturated = rpt_tvalid & rpt_tready & ~rpt_tlast & rpt_tdata[48];
+
 endmodule
diff -Naru a/rtl/ncm_regs.sv b/rtl/ncm_regs.sv
--- a/rtl/ncm_regs.sv
+++ b/rtl/ncm_regs.sv
@@ -15,6 +15,7 @@
   output logic [31:0]       bridge_rdata,
   input  logic              frame_error,
   input  logic              align_error,
+  input  logic              report_saturated,
   input  logic              conflict,
   input  logic              symbol_started,
   input  logic              symbol_retired,
@@ -34,7 +35,7 @@
   // Register map, word addresses
   // ---------------------------------------------------------------------------
 
-  localparam logic [31:0] ID_VALUE       = 32'h4E434D01;
+  localparam logic [31:0] ID_VALUE       = 32'h4E434D02;
   localparam logic [9:0]  ID             = 10'h000;
   localparam logic [9:0]  STATUS         = 10'h002;
   localparam logic [9:0]  SYM_CYCLES     = 10'h008;
@@ -101,6 +102,7 @@
 
   logic        status_frame;
   logic        status_align;
+  logic        status_sat;
   logic [15:0] cycles;
   logic [15:0] cycles_max;
   logic [31:0] conflicts;
@@ -176,6 +178,33 @@
 
   assign {status_align, status_frame} = status_event ^ status_clear;
 
+  // Saturation flag
+  // Built as the error flags are, but the report stream runs outside
+  // pipe_en, so the event bit is on the free clock.
+  logic sat_event;
+  logic sat_clear;
+  logic sat_wipe;
+
+  assign sat_wipe = write_status & bridge_wdata[2];
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      sat_event <= 1'b0;
+    end else if (report_saturated) begin
+      sat_event <= sat_wipe ? ~sat_event : ~sat_clear;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      sat_clear <= 1'b0;
+    end else if (sat_wipe) begin
+      sat_clear <= sat_event;
+    end
+  end
+
+  assign status_sat = sat_event ^ sat_clear;
+
   // Symbol count
   // symbol_started holds in a tick, so the count runs on the tick clock.
   // The clear wins and opens the gate for itself.
@@ -338,7 +367,7 @@
     end else begin
       case (bridge_addr)
         ID:             read_value = ID_VALUE;
-        STATUS:         read_value[1:0] = {status_align, status_frame};
+        STATUS:         read_value[2:0] = {status_sat, status_align, status_frame};
         SYM_CYCLES:     read_value[15:0] = cycles;
         SYM_CYCLES_MAX: read_value[15:0] = cycles_max;
         CONFLICTS:      read_value = conflicts;
