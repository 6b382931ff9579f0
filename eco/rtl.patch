--- a/rtl/trg_neighbor.sv
+++ b/rtl/trg_neighbor.sv
@@ -1,4 +1,4 @@
-// Neighborhood sums against the hot threshold, and largest-count compares of the own patches.
+// Neighborhood sums against the hot threshold, largest-count compares and neighbor support.
 module trg_neighbor
   import trg_pkg::*;
   import trg_neighbor_pkg::*;
@@ -7,7 +7,8 @@
   input  logic [TERMS-1:0][WINDOW_W-1:0] term,            // E7, own patches then foreign
   input  logic [WINDOW_W-1:0]            hot_threshold,
   output logic [PATCHES-1:0]             hot,             // E8
-  output logic [PATCHES-1:0]             largest          // E8
+  output logic [PATCHES-1:0]             largest,         // E8
+  output logic [PATCHES-1:0]             supported        // E8, two or more neighbors not empty
 );
 
   localparam int FACES = 3;
@@ -65,9 +66,34 @@
     assign none_greater[patch] = ~|greater;
   end
 
+  // NEIGHBOR SUPPORT
+  // A seed also needs two neighbors with hits, so that one flashing tube cannot make a cluster.
+  logic [TERMS-1:0]   nonzero;
+  logic [PATCHES-1:0] two_nonzero;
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
+    assign two_nonzero[patch] = |(occupied & (occupied - SLOTS'(1)));
+  end
+
   always_ff @(posedge trig_clk) begin
     hot <= over;
     largest <= none_greater;
+    supported <= two_nonzero;
   end
 
 endmodule
--- a/rtl/trg_classify.sv
+++ b/rtl/trg_classify.sv
@@ -7,6 +7,7 @@
   input  logic [FACE_W-1:0]                face_window,    // E7
   input  logic [PATCHES-1:0]               hot,            // E8
   input  logic [PATCHES-1:0]               largest,        // E8
+  input  logic [PATCHES-1:0]               supported,      // E8
   output logic [5:0]                       report_seeds,   // E10
   output logic [5:0]                       report_hot,     // E10
   output logic [FACE_W-1:0]                report_face     // E10
@@ -31,7 +32,7 @@
   logic [FACES-1:0][TALLY_W-1:0] hot_tally;    // E9
   logic [FACES-1:0][TALLY_W-1:0] seed_tally;   // E9
 
-  assign seed = hot & largest;
+  assign seed = hot & largest & supported;
 
   for (genvar face = 0; face < FACES; face++) begin : g_tally
     logic [TALLY_W-1:0] hot_sum;
--- a/rtl/trg_sector.sv
+++ b/rtl/trg_sector.sv
@@ -30,6 +30,7 @@
   logic [TERMS-PATCHES-1:0][WINDOW_W-1:0] foreign;
   logic [PATCHES-1:0]                     hot;
   logic [PATCHES-1:0]                     largest;
+  logic [PATCHES-1:0]                     supported;
 
   // HITS AND WINDOWS
   trg_sector_in u_sector_in (
@@ -72,7 +73,8 @@
     .term         ({foreign, window}),
     .hot_threshold(hot_threshold),
     .hot          (hot),
-    .largest      (largest)
+    .largest      (largest),
+    .supported    (supported)
   );
 
   trg_classify u_classify (
@@ -81,6 +83,7 @@
     .face_window (face_window),
     .hot         (hot),
     .largest     (largest),
+    .supported   (supported),
     .report_seeds(report_seeds),
     .report_hot  (report_hot),
     .report_face (report_face)
