diff --git a/rtl/oam_walk_roots.sv b/rtl/oam_walk_roots.sv
index b67605a..e08245a 100644
--- a/rtl/oam_walk_roots.sv
+++ b/rtl/oam_walk_roots.sv
@@ -21,6 +21,7 @@ module oam_walk_roots (
   // Queue heads
   output logic [1:0][7:0]      nonempty,
   output logic [7:0]           ais_older,
+  output logic [7:0]           lck_pending,
   output logic [1:0][7:0][8:0] head_first,
   output logic [1:0][7:0][7:0] head_count,
   output logic [1:0]           busy,
@@ -159,6 +160,24 @@ module oam_walk_roots (
     assign ais_older[level] = (head_ahead == 3'd0);
   end
 
+  // LCK-pending flag per level, set with the write of an LCK root and cleared by the pop of the
+  // last one or by the rebuild flush. The pop selects between two next states formed from flops,
+  // so it reaches the flag through one gate as it reaches the occupancy.
+  for (genvar level = 0; level < 8; level++) begin : g_pending
+
+    logic arrival;
+    logic hold;
+    logic last_pop;
+
+    assign arrival  = root_valid && root_type && (root_level == 3'(level));
+    assign hold     = rst_n && !flush[1] && (arrival || lck_pending[level]);
+    assign last_pop = rst_n && !flush[1] && (arrival || (lck_pending[level] && !lck_occupancy[level][1]));
+
+    always_ff @(posedge clk) begin
+      lck_pending[level] <= pop[1][level] ? last_pop : hold;
+    end
+  end
+
   // Overflow
   assign overflow      = root_valid && full[{root_type, root_level}];
   assign overflow_type = root_type;
diff --git a/rtl/oam_walker.sv b/rtl/oam_walker.sv
index 35498a2..f5694c6 100644
--- a/rtl/oam_walker.sv
+++ b/rtl/oam_walker.sv
@@ -118,7 +118,11 @@ module oam_walker #(
 
   logic [1:0][7:0]      root_pop;
   logic [1:0][7:0]      root_nonempty;
+  // The arrival tags stay in the queues, but the select no longer reads them
+  /* verilator lint_off UNUSEDSIGNAL */
   logic [7:0]           ais_older;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic [7:0]           lck_pending;
   logic [1:0][7:0][8:0] root_head_first;
   logic [1:0][7:0][7:0] root_head_count;
   logic [1:0]           root_busy;
@@ -139,6 +143,7 @@ module oam_walker #(
     .flush         (start),
     .nonempty      (root_nonempty),
     .ais_older     (ais_older),
+    .lck_pending   (lck_pending),
     .head_first    (root_head_first),
     .head_count    (root_head_count),
     .busy          (root_busy),
@@ -241,6 +246,7 @@ module oam_walker #(
   logic [7:0] level_frontier;
   logic [7:0] ais_ok;
   logic [7:0] lck_ok;
+  logic [7:0] lck_first;
   logic [7:0] pick_ais;
   logic       w0_take;
   logic       w0_type;
@@ -251,7 +257,10 @@ module oam_walker #(
 
   assign ais_ok         = root_nonempty[0] & ~{8{held[0]}};
   assign lck_ok         = root_nonempty[1] & ~{8{held[1]}};
-  assign pick_ais       = ais_ok & (~lck_ok | ais_older);
+  // The flag equals its queue's nonempty bit in every cycle. Qualified by lck_ok, the select keeps
+  // the base's terms and only the arrival order term gives way to the flag.
+  assign lck_first      = lck_pending & lck_ok;
+  assign pick_ais       = ais_ok & ~lck_first;
   assign level_work     = frontier_nonempty | ais_ok | lck_ok;
   assign level_frontier = level_pick & frontier_nonempty;
 
