--- a/rtl/allocator.sv
+++ b/rtl/allocator.sv
@@ -498,8 +498,25 @@
   end
 
   // ENGINE DATA
+  // The engine's registers load only while an operation starts or runs, and in the cycle after reset, so
+  // they are clocked only then: with the engine idle every one of them holds.
+
+  logic engine_clk;
+
+  clock_gate u_engine_gate (
+    .clk       (clk),
+    .enable    (start_free | start_op | (engine_state != ENGINE_IDLE) | rst_q),
+    .scan_en   (scan_en),
+    .gated_clk (engine_clk)
+  );
 
   always_ff @(posedge clk) begin
+    if (result_accept) begin
+      request_class <= result_class;
+    end
+  end
+
+  always_ff @(posedge engine_clk) begin
     if (start_free) begin
       {free_region, free_class, free_slot} <= free_entry[free_read_pointer];
     end
@@ -507,9 +524,6 @@
       free_stale   <= (free_region != region_number[16*free_class +: 16]);
       free_outside <= ({1'b0, free_slot} >= effective_size(region_size[14*free_class +: 14]));
     end
-    if (result_accept) begin
-      request_class <= result_class;
-    end
     if (start_op) begin
       chosen_class <= class_choice;
     end
@@ -598,7 +612,7 @@
 
   // The new count is computed a cycle ahead of the write, together with its zero test, so the class
   // choice reads a flag and not a 14-bit compare.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge engine_clk) begin
     if (engine_state == ALLOC_BIT) begin
       count_next <= count[chosen_class] - 14'd1;
     end else if (engine_state == FREE_MODIFY) begin
@@ -606,7 +620,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge engine_clk) begin
     for (int c = 0; c < 4; c++) begin
       if (rst_q) begin
         count[c]          <= REGION_SLOTS;
