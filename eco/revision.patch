--- a/rtl/wue_regs.sv
+++ b/rtl/wue_regs.sv
@@ -40,8 +40,11 @@
   localparam int ADDR_UNCORRECTABLE   = 'h07;
   localparam int ADDR_INJECT          = 'h08;
   localparam int ADDR_COMPLETED       = 'h09;
+  localparam int ADDR_REVISION        = 'h0A;
   localparam logic [15:0] ID_VALUE     = 16'h5745;
   localparam logic [4:0]  CREDIT_RESET = 5'd16;
+  // release 2.1: major in bits 15:8, minor in bits 7:0
+  localparam logic [15:0] REVISION_VALUE = 16'h0201;
 
   // local reset, core state for the ring node
   logic rst_q;
@@ -204,6 +207,14 @@
   logic [15:0] read_value;
   logic        unmapped;
 
+  // The revision register is decoded from the address that the ring node holds, and not from a select register,
+  // since it was added by a change of the metal layers alone, which can add no register. The address is stable
+  // from before the request rises until the acknowledgment is seen, so it is settled whenever an access loads the
+  // answer. The register is read-only: a write to it answers with error.
+  logic revision_select;
+
+  assign revision_select = access_address == 8'(ADDR_REVISION);
+
   // idle detector, on the free clock
   logic engine_idle;
 
@@ -225,8 +236,9 @@
                | ({16{select_q[ADDR_CORRECTED]}}       & counter[2])
                | ({16{select_q[ADDR_UNCORRECTABLE]}}   & counter[3])
                | ({16{select_q[ADDR_INJECT]}}          & {14'd0, cfg_inject})
-               | ({16{select_q[ADDR_COMPLETED]}}       & counter[4]);
-    unmapped   = !(|select_q);
+               | ({16{select_q[ADDR_COMPLETED]}}       & counter[4])
+               | ({16{revision_select}}                & REVISION_VALUE);
+    unmapped   = !(|select_q) & !(revision_select & !write_q);
   end
 
   always_ff @(posedge clk_access) begin
