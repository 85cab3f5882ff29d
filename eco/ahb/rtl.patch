AHB-Lite slave mend: the fabric side takes hresetn itself, so an address phase
completing in the cycles after hresetn rises is taken whatever drives hready
Applied by make to a copy of the released sources (patch -p1)

diff -Naru a/rtl/ncm.sv b/rtl/ncm.sv
--- a/rtl/ncm.sv
+++ b/rtl/ncm.sv
@@ -45,7 +45,6 @@
   // ---------------------------------------------------------------------------
 
   logic rst_sync_n;
-  logic hrst_sync_n;
   logic pipe_en;
   logic stage_en;
   logic conflict;
@@ -58,13 +57,6 @@
     .rst_sync_n (rst_sync_n)
   );
 
-  ncm_reset_sync u_fabric_reset (
-    .clk        (hclk),
-    .rst_n      (hresetn),
-    .test_mode  (test_mode),
-    .rst_sync_n (hrst_sync_n)
-  );
-
   ncm_enable u_enable (
     .rst_sync_n  (rst_sync_n),
     .conflict    (conflict),
@@ -102,7 +94,6 @@
   ncm_ahb u_ahb (
     .hclk            (hclk),
     .hresetn         (hresetn),
-    .hrst_sync_n     (hrst_sync_n),
     .hsel            (hsel),
     .haddr           (haddr),
     .htrans          (htrans),
diff -Naru a/rtl/ncm_ahb.sv b/rtl/ncm_ahb.sv
--- a/rtl/ncm_ahb.sv
+++ b/rtl/ncm_ahb.sv
@@ -5,7 +5,6 @@
 module ncm_ahb (
   input  logic        hclk,
   input  logic        hresetn,
-  input  logic        hrst_sync_n,
   input  logic        hsel,
   input  logic [11:0] haddr,
   input  logic [1:0]  htrans,
@@ -41,7 +40,7 @@
 
   ncm_sync u_ack_sync (
     .clk   (hclk),
-    .rst_n (hrst_sync_n),
+    .rst_n (hresetn),
     .d     (bridge_ack_n),
     .q     (ack_n)
   );
@@ -50,7 +49,7 @@
   // the first accesses after a fabric reset are not refused
   ncm_sync u_core_sync (
     .clk   (hclk),
-    .rst_n (hrst_sync_n),
+    .rst_n (hresetn),
     .d     (~core_rst_sync_n),
     .q     (core_reset)
   );
@@ -59,6 +58,12 @@
   // Transfer control
   // ---------------------------------------------------------------------------
 
+  // The fabric side takes hresetn itself, since AHB-Lite releases it after a
+  // rising hclk edge, so an address phase is taken from the first hclk edge
+  // after the release. No transfer selects the slave at the edge of a release
+  // (the masters leave reset with it), so every register below loads the
+  // same value whether it sees that edge in reset or not.
+
   state_t     state;
   logic       ready_q;
   logic       resp_q;
@@ -76,7 +81,7 @@
   assign launch = (state == DATA) & ~core_reset & ack_n;
 
   always_ff @(posedge hclk) begin
-    if (!hrst_sync_n) begin
+    if (!hresetn) begin
       state      <= IDLE;
       ready_q    <= 1'b1;
       resp_q     <= 1'b0;
@@ -151,10 +156,8 @@
     end
   end
 
-  // Ready while hresetn is low, as AHB-Lite asks, but not ready in the two
-  // cycles the synchronized reset lags behind, so that a transfer started in
-  // the first cycle after hresetn rises waits instead of being lost
-  assign hreadyout = (ready_q & hrst_sync_n) | ~hresetn;
-  assign hresp     = resp_q & hrst_sync_n;
+  // Ready and OKAY while hresetn is low, as AHB-Lite asks
+  assign hreadyout = ready_q | ~hresetn;
+  assign hresp     = resp_q & hresetn;
 
 endmodule
