--- a/rtl/wue_regs.sv
+++ b/rtl/wue_regs.sv
@@ -229,10 +229,10 @@
     unmapped   = !(|select_q);
   end
 
+  // A reset clears the acknowledge only once the request is low, so that the ring node never sees it as a
+  // pulse, and an access that meets the reset's first cycle is not acknowledged.
   always_ff @(posedge clk_access) begin
-    if (!rst_q) begin
-      access_ack <= 1'b0;
-    end else if (access) begin
+    if (access && rst_q) begin
       access_ack <= 1'b1;
     end else if (!request) begin
       access_ack <= 1'b0;
