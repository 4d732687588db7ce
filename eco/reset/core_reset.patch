--- a/rtl/format_selector.sv
+++ b/rtl/format_selector.sv
@@ -38,6 +38,7 @@
   // RESETS
 
   logic rst_n_sync;
+  logic rst_n_held;
   logic core_rst;
   logic tap_rst_n;
 
@@ -47,8 +48,12 @@
     .q   (rst_n_sync)
   );
 
+  // The units reset from their own copy of core_rst, one cycle later, so a
+  // low rst_n seen at a single edge still gives two cycles of core_rst.
+  // Their resets then overlap and no word passes between them.
   always_ff @(posedge clk) begin
-    core_rst <= ~rst_n_sync;
+    rst_n_held <= rst_n_sync;
+    core_rst   <= ~rst_n_sync | ~rst_n_held;
   end
 
   reset_sync u_trst_sync (
--- a/rtl/bist_control.sv
+++ b/rtl/bist_control.sv
@@ -38,8 +38,10 @@
   end
 
   // REQUEST
-  // The edge register resets to 1 to keep a request that is still high from
-  // before a core reset from starting another run.
+  // Through a core reset the edge register keeps the level that the reset
+  // met, and falls with the request. A request still high from before the
+  // reset then starts no run, while one made during the reset is seen as a
+  // rising edge after it and waits for the fill.
 
   logic request_sync;
   logic request_q;
@@ -58,11 +60,17 @@
   assign request_rise = request_sync & ~request_q;
 
   always_ff @(posedge clk) begin
+    if (rst | rst_q) begin
+      request_q <= request_q & request_sync;
+    end else begin
+      request_q <= request_sync;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (rst_q) begin
-      request_q       <= 1'b1;
       request_pending <= 1'b0;
     end else begin
-      request_q       <= request_sync;
       request_pending <= request_rise | (request_pending & ~accept);
     end
   end
