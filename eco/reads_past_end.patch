diff --git a/rtl/wue_ingress.sv b/rtl/wue_ingress.sv
index 02e3b9d..b5d40a4 100644
--- a/rtl/wue_ingress.sv
+++ b/rtl/wue_ingress.sv
@@ -150,11 +150,24 @@ module wue_ingress
   logic [47:0]  in_head_header;
   logic [50:0]  own_head;
 
-  assign in_head_data = in_entry_data[in_rd];
-  assign in_head_check = in_entry_check[in_rd];
-  assign in_head_byte_en = in_entry_byte_en[in_rd];
-  assign in_head_header = in_entry_header[in_rd];
-  assign own_head = own_entry[own_rd];
+  // The read pointers stay below DEPTH from reset on; a read past the end gives zero, as a one-hot AND-OR read
+  // gives it, since the netlist is compared from every state.
+  always_comb begin
+    in_head_data = '0;
+    in_head_check = '0;
+    in_head_byte_en = '0;
+    in_head_header = '0;
+    own_head = '0;
+    if (int'(in_rd) < DEPTH) begin
+      in_head_data = in_entry_data[in_rd];
+      in_head_check = in_entry_check[in_rd];
+      in_head_byte_en = in_entry_byte_en[in_rd];
+      in_head_header = in_entry_header[in_rd];
+    end
+    if (int'(own_rd) < DEPTH) begin
+      own_head = own_entry[own_rd];
+    end
+  end
 
   // inbound check and correction of the head
   logic [511:0] corrected_data;
@@ -213,9 +226,16 @@ module wue_ingress
         end
       end
     end
-    write_held = in_entry_blocked[in_rd];
-    own_held = own_entry_blocked[own_rd];
-    own_conflict_early = own_entry_conflict[own_rd];
+    write_held = 1'b0;
+    own_held = 1'b0;
+    own_conflict_early = 1'b0;
+    if (int'(in_rd) < DEPTH) begin
+      write_held = in_entry_blocked[in_rd];
+    end
+    if (int'(own_rd) < DEPTH) begin
+      own_held = own_entry_blocked[own_rd];
+      own_conflict_early = own_entry_conflict[own_rd];
+    end
   end
 
   // arbitration, alternating when both ports can go
diff --git a/rtl/wue_tracker.sv b/rtl/wue_tracker.sv
index 5557e16..5c0d09d 100644
--- a/rtl/wue_tracker.sv
+++ b/rtl/wue_tracker.sv
@@ -683,17 +683,39 @@ module wue_tracker
     end
   end
 
+  // Reads past the end of a table give zero, as a one-hot AND-OR read gives it. The queue's read pointer and the
+  // head index stay below N from reset on, but the netlist is compared from every state.
+  logic [IW-1:0] queue_head;
+  logic [2:0]    head_writer;
+  logic [1:0]    head_status;
+  logic [7:0]    head_home_tag;
+
+  always_comb begin
+    queue_head = '0;
+    head_writer = '0;
+    head_status = '0;
+    head_home_tag = '0;
+    if (int'(queue_rd) < N) begin
+      queue_head = queue_slot[queue_rd];
+    end
+    if (int'(head_idx_q) < N) begin
+      head_writer = writer[head_idx_q];
+      head_status = status[head_idx_q];
+      head_home_tag = home_tag[head_idx_q];
+    end
+  end
+
   always_ff @(posedge unit_clk) begin
     if (queue_push) begin
       queue_slot[queue_wr] <= push_idx_q;
     end
     if (queue_pop) begin
-      head_idx_q <= queue_slot[queue_rd];
+      head_idx_q <= queue_head;
     end else if (queue_bypass) begin
       head_idx_q <= push_idx_q;
     end
     if (word_push) begin
-      word_buffer[word_wr] <= {head_idx_q, writer[head_idx_q], status[head_idx_q], home_tag[head_idx_q]};
+      word_buffer[word_wr] <= {head_idx_q, head_writer, head_status, head_home_tag};
     end
     if (cpl_advance) begin
       {cpl_idx_q, cpl_word_q} <= word_buffer[word_rd];
