--- a/rtl/line_analyzer.sv
+++ b/rtl/line_analyzer.sv
@@ -173,7 +173,18 @@
 
   assign line_fit_next = s1_line_start ? word_fit : (line_fit & word_fit);
 
-  always_ff @(posedge clk) begin
+  // The fit, stage 2 and the totals are clocked only in the cycles in which
+  // they load.
+  logic fit_clock;
+
+  clock_gate u_fit_gate (
+    .clk      (clk),
+    .enable   (s1_valid),
+    .scan_en  (scan_en),
+    .gated_clk(fit_clock)
+  );
+
+  always_ff @(posedge fit_clock) begin
     if (s1_valid) begin
       line_fit <= line_fit_next;
       if (s1_line_start)
@@ -221,7 +232,16 @@
       s2_valid <= s1_valid & s1_line_end;
   end
 
-  always_ff @(posedge clk) begin
+  logic s2_clock;
+
+  clock_gate u_s2_gate (
+    .clk      (clk),
+    .enable   (s1_valid & s1_line_end),
+    .scan_en  (scan_en),
+    .gated_clk(s2_clock)
+  );
+
+  always_ff @(posedge s2_clock) begin
     if (s1_valid & s1_line_end) begin
       s2_size <= line_size;
       s2_first <= line_first;
@@ -235,9 +255,21 @@
   logic [1:0]  same_total;
 
   for (genvar bank = 0; bank < 2; bank++) begin : gen_total
-    always_ff @(posedge clk) begin
+    logic total_clock;
+
+    clock_gate u_total_gate (
+      .clk      (clk),
+      .enable   (s2_valid & (s2_bank == bank)),
+      .scan_en  (scan_en),
+      .gated_clk(total_clock)
+    );
+
+    always_ff @(posedge total_clock) begin
       if (s2_valid & (s2_bank == bank))
         size_total[bank] <= (s2_first ? 11'd0 : size_total[bank]) + 11'(s2_size);
+    end
+
+    always_ff @(posedge clk) begin
       if (s1_valid & (s1_bank == bank)) begin
         zero_total[bank] <= (s1_first | zero_total[bank]) & s1_zero;
         same_total[bank] <= (s1_first | same_total[bank]) & s1_same;
--- a/rtl/lz_probe.sv
+++ b/rtl/lz_probe.sv
@@ -254,36 +254,53 @@
   // One vector for each page parity. A segment clears its own vector as
   // position 0 issues, so entries left from an earlier page, a reset or BIST
   // never hit, and the previous segment's last writes land in the other one.
+  // Each vector is clocked in four groups of 16 entries: a set clocks only the
+  // group of the entry that it sets, a clear clocks every group. Every entry
+  // takes the value that it took with one gate for the whole vector.
+  localparam int VECTOR_GROUPS = 4;
+  localparam int GROUP_ENTRIES = 64 / VECTOR_GROUPS;
+
   logic [63:0] valid_vector_0;
   logic [63:0] valid_vector_1;
   logic [1:0]  vector_set;
   logic [1:0]  vector_clear;
-  logic [1:0]  vector_clock;
+  logic [VECTOR_GROUPS-1:0] group_set [2];
+  logic [VECTOR_GROUPS-1:0] vector_clock [2];
 
   for (genvar parity = 0; parity < 2; parity++) begin : gen_vector
     assign vector_set[parity] = a_hashed & (a_parity == parity);
     assign vector_clear[parity] = rst | (first_position & (current_buffer == parity));
 
-    clock_gate u_vector_gate (
-      .clk      (clk),
-      .enable   (vector_set[parity] | vector_clear[parity]),
-      .scan_en  (scan_en),
-      .gated_clk(vector_clock[parity])
-    );
-  end
+    for (genvar group = 0; group < VECTOR_GROUPS; group++) begin : gen_group
+      assign group_set[parity][group] = vector_set[parity] & (a_hash[5:4] == group);
 
-  always_ff @(posedge vector_clock[0]) begin
-    if (vector_clear[0])
-      valid_vector_0 <= '0;
-    if (vector_set[0])
-      valid_vector_0[a_hash] <= 1'b1;
+      clock_gate u_vector_gate (
+        .clk      (clk),
+        .enable   (group_set[parity][group] | vector_clear[parity]),
+        .scan_en  (scan_en),
+        .gated_clk(vector_clock[parity][group])
+      );
+    end
   end
 
-  always_ff @(posedge vector_clock[1]) begin
-    if (vector_clear[1])
-      valid_vector_1 <= '0;
-    if (vector_set[1])
-      valid_vector_1[a_hash] <= 1'b1;
+  // Each group's always block writes its own slice only, through a mask of
+  // the entry that it sets.
+  for (genvar group = 0; group < VECTOR_GROUPS; group++) begin : gen_entries
+    logic [GROUP_ENTRIES-1:0] entry_set [2];
+
+    for (genvar parity = 0; parity < 2; parity++) begin : gen_mask
+      assign entry_set[parity] = group_set[parity][group] ? (GROUP_ENTRIES'(1) << a_hash[3:0]) : '0;
+    end
+
+    always_ff @(posedge vector_clock[0][group]) begin
+      valid_vector_0[group*GROUP_ENTRIES +: GROUP_ENTRIES] <=
+        (vector_clear[0] ? '0 : valid_vector_0[group*GROUP_ENTRIES +: GROUP_ENTRIES]) | entry_set[0];
+    end
+
+    always_ff @(posedge vector_clock[1][group]) begin
+      valid_vector_1[group*GROUP_ENTRIES +: GROUP_ENTRIES] <=
+        (vector_clear[1] ? '0 : valid_vector_1[group*GROUP_ENTRIES +: GROUP_ENTRIES]) | entry_set[1];
+    end
   end
 
   assign a_entry_valid = a_parity ? valid_vector_1[a_hash] : valid_vector_0[a_hash];
