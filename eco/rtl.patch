--- a/rtl/mhb_deskew.sv
+++ b/rtl/mhb_deskew.sv
@@ -325,19 +325,46 @@
   // ==========================================================================
   // Lock state
   // ==========================================================================
-  // After a gain the read registers need two clocks to fill.
+  // After a gain the read registers need two clocks to fill. Lock is lost at
+  // once when a lane loses alignment, and at the second unmatched marker with
+  // no matched pair between the two. The markers of an output word count in
+  // slot order, so two unmatched markers in one word lose lock in that clock.
+  // strike holds one unmatched marker from the words before; it is empty
+  // whenever the output is not ready, and so at every gain of lock.
   logic [1:0] settle;
   logic       ready;
-  logic       mismatch;
+  logic [4:0] marks0;
+  logic [4:0] marks1;
+  logic [5:0] strike_chain;
+  logic       marker_lose;
+  logic       strike;
   logic       lose;
   logic       valid_next;
 
-  assign ready      = locked && (settle == 2'd0);
-  assign lose       = !both_aligned || (ready && mismatch);
+  assign ready = locked && (settle == 2'd0);
+
+  always_comb begin
+    strike_chain[0] = strike;
+    marker_lose     = 1'b0;
+    for (int s = 0; s < 5; s++) begin
+      marker_lose         = marker_lose || (strike_chain[s] && (marks0[s] != marks1[s]));
+      strike_chain[s + 1] = !(marks0[s] && marks1[s]) && (strike_chain[s] || (marks0[s] != marks1[s]));
+    end
+  end
+
+  assign lose       = !both_aligned || (ready && marker_lose);
   assign valid_next = ready && !lose;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      strike <= 1'b0;
+    end else begin
+      strike <= ready && strike_chain[5];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       locked <= 1'b0;
       settle <= 2'd0;
     end else begin
@@ -456,9 +483,10 @@
   logic [49:0] out1;
 
   always_comb begin
-    out0     = realign(current0, previous0, shift0);
-    out1     = realign(current1, previous1, shift1);
-    mismatch = |(find_markers(out0) ^ find_markers(out1));
+    out0   = realign(current0, previous0, shift0);
+    out1   = realign(current1, previous1, shift1);
+    marks0 = find_markers(out0);
+    marks1 = find_markers(out1);
   end
 
   // ==========================================================================
