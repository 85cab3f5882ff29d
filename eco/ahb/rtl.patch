AHB-Lite slave mend: the transfer control takes hresetn itself, so an address
phase that ends at the first hclk edges after hresetn rises is taken whatever
drives hready
Applied by make to a copy of the released sources (patch -p1)

diff -Naru a/rtl/ncm_ahb.sv b/rtl/ncm_ahb.sv
--- a/rtl/ncm_ahb.sv
+++ b/rtl/ncm_ahb.sv
@@ -59,6 +59,15 @@
   // Transfer control
   // ---------------------------------------------------------------------------
 
+  // The transfer control takes hresetn itself, since AHB-Lite releases it
+  // after a rising hclk edge, so an address phase is taken from the first
+  // hclk edge after the release whatever drives hready. No transfer selects
+  // the slave at the edge before the release (the masters are still in reset
+  // there), so these registers load the same value whether they see that
+  // edge in reset or not. The synchronizers above stay cleared until the
+  // synchronized reset rises, so a transfer taken early waits in DATA until
+  // the core's acknowledge and reset state are known.
+
   state_t     state;
   logic       ready_q;
   logic       resp_q;
@@ -76,7 +85,7 @@
   assign launch = (state == DATA) & ~core_reset & ack_n;
 
   always_ff @(posedge hclk) begin
-    if (!hrst_sync_n) begin
+    if (!hresetn) begin
       state      <= IDLE;
       ready_q    <= 1'b1;
       resp_q     <= 1'b0;
@@ -151,10 +160,11 @@
     end
   end
 
-  // Ready while hresetn is low, as AHB-Lite asks, but not ready in the two
-  // cycles the synchronized reset lags behind, so that a transfer started in
-  // the first cycle after hresetn rises waits instead of being lost
+  // Ready while hresetn is low, as AHB-Lite asks, and not ready in the two
+  // cycles the synchronized reset lags behind. A transfer taken in those
+  // cycles has its data phase here with ready_q low, and an ERROR that it
+  // gets shows at once.
   assign hreadyout = (ready_q & hrst_sync_n) | ~hresetn;
-  assign hresp     = resp_q & hrst_sync_n;
+  assign hresp     = resp_q & hresetn;
 
 endmodule
