--- a/rtl/kx_apb_registers.sv
+++ b/rtl/kx_apb_registers.sv
@@ -31,7 +31,7 @@
   input  logic        held_done_seq
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4B58_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4B58_0101;
 
   // offsets
   localparam logic [11:0] OFFSET_ID         = 12'h000;
