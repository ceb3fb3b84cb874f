--- a/rtl/wue_lookup.sv
+++ b/rtl/wue_lookup.sv
@@ -6,10 +6,7 @@
 
   input  logic        l1_valid,
   input  logic        l1_own,
-  // line bits 1:0 matter only to the tracker
-  // verilator lint_off UNUSEDSIGNAL
   input  logic [36:0] l1_line,
-  // verilator lint_on UNUSEDSIGNAL
   input  logic [2:0]  l1_writer,
   input  logic [1:0]  l1_op,
   input  logic        l1_sole,
@@ -74,7 +71,7 @@
       .request_valid    (l1_valid && l1_line[3:2] == 2'(b)),
       .request_own      (l1_own),
       .request_set      (l1_line[11:4]),
-      .request_tag      (l1_line[36:12]),
+      .request_tag      ({l1_line[1:0], l1_line[36:12]}),
       .request_socket   (l1_writer),
       .request_op       (l1_op),
       .request_sole     (l1_sole),
--- a/rtl/wue_sharer_bank.sv
+++ b/rtl/wue_sharer_bank.sv
@@ -9,7 +9,7 @@
   input  logic        request_valid,
   input  logic        request_own,
   input  logic [7:0]  request_set,
-  input  logic [24:0] request_tag,
+  input  logic [26:0] request_tag,
   input  logic [2:0]  request_socket,
   input  logic [1:0]  request_op,
   input  logic        request_sole,
@@ -78,7 +78,7 @@
   // request beside the macros
   logic        l2_own;
   logic [7:0]  l2_set;
-  logic [24:0] l2_tag;
+  logic [26:0] l2_tag;
   logic [2:0]  l2_socket;
   logic [1:0]  l2_op;
   logic        l2_sole;
@@ -145,7 +145,7 @@
   // L3 control copy
   logic        l3_own;
   logic [7:0]  l3_set;
-  logic [24:0] l3_tag;
+  logic [26:0] l3_tag;
   logic [2:0]  l3_socket;
   logic [1:0]  l3_op;
   logic        l3_sole;
@@ -167,7 +167,7 @@
   logic [1:0]  l4_status [4];
   logic        l4_own;
   logic [7:0]  l4_set;
-  logic [24:0] l4_tag;
+  logic [26:0] l4_tag;
   logic [2:0]  l4_socket;
   logic [1:0]  l4_op;
   logic        l4_sole;
@@ -210,7 +210,7 @@
       {way_corrected[w], way_bad[w]} = l4_status[w];
       way_ok[w] = !way_bad[w];
       way_valid[w] = way_ok[w] && l4_word[w][33];
-      way_match[w] = way_valid[w] && l4_word[w][24:0] == l4_tag;
+      way_match[w] = way_valid[w] && {l4_word[w][37:36], l4_word[w][24:0]} == l4_tag;
     end
     hit_way = first_of_four(way_match);
     hit_vector = '0;
@@ -235,7 +235,7 @@
   logic [1:0]  l5_pointer;
   logic        l5_own;
   logic [7:0]  l5_set;
-  logic [24:0] l5_tag;
+  logic [26:0] l5_tag;
   logic [2:0]  l5_socket;
   logic [1:0]  l5_op;
   logic        l5_sole;
@@ -286,7 +286,7 @@
     socket_bit = 8'd1 << l5_socket;
     share_alloc = l5_op == OP_SHARE && !l5_hit && l5_sole;
     alloc_pointer = l5_victim ? l5_pointer + 2'd1 : l5_pointer;
-    alloc_data = {20'd0, 2'd0, 1'b1, socket_bit, l5_tag};
+    alloc_data = {18'd0, l5_tag[26:25], 2'd0, 1'b1, socket_bit, l5_tag[24:0]};
     alloc_word = secded56_encode(alloc_data);
     for (int w = 0; w < 4; w++) begin
       logic [7:0]  vector;
