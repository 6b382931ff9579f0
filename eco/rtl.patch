--- a/rtl/trg_neighbor.sv
+++ b/rtl/trg_neighbor.sv
@@ -1,4 +1,4 @@
-// Neighborhood sums against the hot threshold, and largest-count compares of the own patches.
+// Neighborhood sums against the hot threshold, largest-count compares and neighbor support.
 module trg_neighbor
   import trg_pkg::*;
   import trg_neighbor_pkg::*;
@@ -7,7 +7,7 @@
   input  logic [TERMS-1:0][WINDOW_W-1:0] term,            // E7, own patches then foreign
   input  logic [WINDOW_W-1:0]            hot_threshold,
   output logic [PATCHES-1:0]             hot,             // E8
-  output logic [PATCHES-1:0]             largest          // E8
+  output logic [PATCHES-1:0]             largest          // E8, with two neighbors not empty
 );
 
   localparam int FACES = 3;
@@ -65,9 +65,35 @@
     assign none_greater[patch] = ~|greater;
   end
 
+  // NEIGHBOR SUPPORT
+  // A seed also needs two neighbors with hits, so that one flashing tube cannot make a cluster.
+  // Each term's flag is kept as a net of its own, so that it is formed once and shared by every
+  // patch that reads it. The support joins the largest-count register, which only the seed reads.
+  (* keep *) logic [TERMS-1:0]   nonzero;
+  (* keep *) logic [PATCHES-1:0] supported;
+
+  for (genvar index = 0; index < TERMS; index++) begin : g_nonzero
+    assign nonzero[index] = |term[index];
+  end
+
+  for (genvar patch = 0; patch < PATCHES; patch++) begin : g_support
+    logic [SLOTS-1:0] occupied;
+
+    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
+      if (slot < neighbor_count(patch)) begin : g_used
+        assign occupied[slot] = nonzero[neighbor_term(patch, slot)];
+      end else begin : g_empty
+        assign occupied[slot] = 1'b0;
+      end
+    end
+
+    // Clearing the lowest set bit leaves a bit set only where two or more were set.
+    assign supported[patch] = |(occupied & (occupied - SLOTS'(1)));
+  end
+
   always_ff @(posedge trig_clk) begin
     hot <= over;
-    largest <= none_greater;
+    largest <= none_greater & supported;
   end
 
 endmodule
