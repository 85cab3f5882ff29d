Revision 2 model: STATUS.SAT and ID 0x4E434D02
Applied by make to a copy of the released sources (patch -p1)

diff -Naru a/model/ncm_model_pkg.sv b/model/ncm_model_pkg.sv
--- a/model/ncm_model_pkg.sv
+++ b/model/ncm_model_pkg.sv
@@ -28,7 +28,7 @@
   localparam int LAST_CELL    = 117;
   localparam int BOUNDARY_CONFLICTS = 3;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E43_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4E43_4D02;
 
   // Register addresses
   localparam logic [11:0] ADDR_ID          = 12'h000;
@@ -275,6 +275,7 @@
     bit          restart   [CELLS];
     bit          status_frame;
     bit          status_align;
+    bit          status_sat;
 
     // Counters as predicted without backpressure, and the lower bounds
     int          last_cycles;
@@ -332,12 +333,18 @@
       for (int c = 0; c < CARRIERS; c++) serv_pci[c] = '0;
       status_frame = 1'b0;
       status_align = 1'b0;
+      status_sat   = 1'b0;
       clear_counters();
       last_cycles  = 0;
       last_ticks   = 0;
       expected.delete();
     endfunction
 
+    // A beat taken on the report stream; beat 0 with rssi_sat sets SAT
+    function void report_taken(logic [63:0] data, logic last);
+      if (!last && data[48]) status_sat = 1'b1;
+    endfunction
+
     function void clear_counters();
       max_cycles = 0;
       max_ticks  = 0;
@@ -352,7 +359,7 @@
     function logic [31:0] read(logic [11:0] addr);
       int entry;
       if (addr == ADDR_ID) return ID_VALUE;
-      if (addr == ADDR_STATUS) return {30'd0, status_align, status_frame};
+      if (addr == ADDR_STATUS) return {29'd0, status_sat, status_align, status_frame};
       if (addr >= ADDR_SERV_PCI && addr < ADDR_SERV_PCI + 16 && addr[1:0] == 0)
         return {23'd0, serv_pci[(addr - ADDR_SERV_PCI) >> 2]};
       if (addr == ADDR_SYM_CYCLES) return 32'((last_cycles > 65535) ? 65535 : last_cycles);
@@ -371,6 +378,7 @@
       if (addr == ADDR_STATUS) begin
         if (data[0]) status_frame = 1'b0;
         if (data[1]) status_align = 1'b0;
+        if (data[2]) status_sat   = 1'b0;
       end else if (addr >= ADDR_SERV_PCI && addr < ADDR_SERV_PCI + 16 && addr[1:0] == 0) begin
         serv_pci[(addr - ADDR_SERV_PCI) >> 2] = data[8:0];
       end else if (addr == ADDR_CYCLES_MAX) begin
