The ECO revision's ID value, 0x4B580101, in the top-level bench, the APB unit bench and the
four-state check.

--- a/tb/karnali_tb.sv
+++ b/tb/karnali_tb.sv
@@ -58,7 +58,7 @@
   localparam logic [11:0] REG_LOOKUPS    = 12'h020;
   localparam logic [11:0] REG_INSERTS    = 12'h024;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B58_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4B58_0101;
 
   localparam int STATUS_FLUSH_PENDING = 0;
   localparam int STATUS_SWEEP_BUSY    = 1;
--- a/tests/unit/apb/tb_kx_apb.sv
+++ b/tests/unit/apb/tb_kx_apb.sv
@@ -14,7 +14,7 @@
   localparam logic [11:0] OFFSET_LOOKUPS    = 12'h020;
   localparam logic [11:0] OFFSET_INSERTS    = 12'h024;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B58_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4B58_0101;
 
   // clocks and resets
   logic clk = 1'b0;
--- a/checks/four_state.sh
+++ b/checks/four_state.sh
@@ -61,7 +61,7 @@
 for pattern in \
     '^RESET rst_n released' \
     '^RESET presetn released' \
-    '^APB read 000 4b580100 pslverr 0$' \
+    '^APB read 000 4b580101 pslverr 0$' \
     '^APB write 014 0000ffff pslverr 0$' \
     '^APB read 028 00000000 pslverr 1$' \
     '^OPEN at cycle' \
