--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -87,8 +87,20 @@
     .gated_clk (head_clk)
   );
 
+  // Read pointer 3 is reached only from an unreset state. It reads zeros, so the head is never unknown.
+  logic [127:0] read_data;
+
+  always_comb begin
+    case (read_pointer)
+      2'd0:    read_data = buffer_data[0];
+      2'd1:    read_data = buffer_data[1];
+      2'd2:    read_data = buffer_data[2];
+      default: read_data = '0;
+    endcase
+  end
+
   always_ff @(posedge head_clk) begin
-    head_data <= buffer_empty ? push_data : buffer_data[read_pointer];
+    head_data <= buffer_empty ? push_data : read_data;
   end
 
   for (genvar entry = 0; entry < 3; entry++) begin : gen_entry
