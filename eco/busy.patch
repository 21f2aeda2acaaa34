--- a/rtl/xbar_cfg_mirror.sv
+++ b/rtl/xbar_cfg_mirror.sv
@@ -40,7 +40,10 @@
   // core side may still load it.
   assign in_flight = request ^ ack_apb;
   assign launch = pending & ~in_flight & ~apb_side_rst;
-  assign busy = pending | in_flight;
+
+  // A core reset clears ack, which can then equal request after a word that the core never took.
+  // The reset reaches this side no later than that ack does, so busy holds while it is up.
+  assign busy = pending | in_flight | apb_side_rst;
 
   // The handshake reset leaves pending set, so that the whole word goes out again as it ends.
   always_ff @(posedge apb_clk) begin
