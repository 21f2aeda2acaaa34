--- a/rtl/xbar_apb.sv
+++ b/rtl/xbar_apb.sv
@@ -26,8 +26,8 @@
   output logic [LINKS-1:0] cfg_out_enable
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5842_0018;
-  localparam logic [LINKS-1:0] ENABLE_RESET = '1;
+  localparam logic [31:0] ID_VALUE = 32'h5842_0118;
+  localparam logic [LINKS-1:0] ENABLE_RESET = '0;
   localparam int ENABLE_BYTES = (LINKS + 7) / 8;
 
   localparam logic [9:0] ID_INDEX = 10'h000;
