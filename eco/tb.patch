--- a/tb/trg_tb.sv
+++ b/tb/trg_tb.sv
@@ -42,11 +42,18 @@
   localparam int MAX_ROWS = 2048;
   localparam int MAX_ENTRIES = 512;
   localparam int MAX_ERRORS = 8;
+  localparam string CASES = "build/eco/src/tests/cases/";   // made by make eco-sources, seen from the checkout
 
   // Probe patch: sector 1, equatorial face 5, pixel 3, whose eight neighbors lie in its own face
   localparam bit [7:0] PROBE_CODE = 8'h53;
   localparam bit [9:0] PROBE_CHANNEL = 10'd1000;
 
+  // Two neighbors of the probe patch (pixels 6 and 9), mapped on link 3. A row of eight probe hits gives them
+  // lanes 6 and 7, so that the probe patch has the two neighbors with hits that a seed needs. No case maps these
+  // channels on link 3, because the resets run drives probe rows after its cases without mapping them again.
+  localparam bit [7:0] SUPPORT_CODE [2] = '{8'h56, 8'h59};
+  localparam bit [9:0] SUPPORT_CHANNEL [2] = '{10'd1003, 10'd1004};
+
   // Patch sweep
   localparam int SWEEP_CHANNEL = 16;               // channel of patch p is SWEEP_CHANNEL + p on every link
   localparam int PAIR_FIRST [16] = '{1, 2, 1, 2, 3, 1, 3, 2, 4, 3, 2, 6, 4, 5, 1, 3};     // hits on the inner patch
@@ -253,8 +260,8 @@
   int unsigned matched_words;
 
   bit          predict;
-  int          row_count [EXPECT_SIZE][2];
-  bit   [7:0]  row_code [EXPECT_SIZE][2];
+  int          row_count [EXPECT_SIZE][3];
+  bit   [7:0]  row_code [EXPECT_SIZE][3];
 
   always @(posedge trig_clk) begin
     trig_cycle <= trig_cycle + 1;
@@ -342,10 +349,11 @@
 
   // PATCH PREDICTOR
   // While the hits in the window all fall on one patch, the word follows from that patch's window count n: the
-  // patch and each of its seven or eight neighbors have neighborhood sum n, only the patch holds the largest
-  // count, and a single-face dipole is never spherical because R is below 256. Two patches are predicted too
-  // when one is inside its face (pixel x and y both 1 or 2) and the other is its neighbor, because all the
-  // patches that touch the inner one are then found from face coordinates.
+  // patch and each of its seven or eight neighbors have neighborhood sum n, and a single-face dipole is never
+  // spherical because R is below 256. Two patches are predicted too when one is inside its face (pixel x and y
+  // both 1 or 2) and the other is its neighbor, because all the patches that touch the inner one are then found
+  // from face coordinates. Neither case has a seed, since a seed needs two neighbors with hits. Three patches
+  // are predicted when all of them lie inside one face, because all their neighborhoods then lie in the face.
   bit [6:0] shadow_hot;
   bit [7:0] shadow_ratio;
   bit [7:0] shadow_cluster_min;
@@ -370,16 +378,14 @@
 
   function automatic bit [31:0] patch_word(int count, bit [7:0] code);
     bit       hot;
-    bit [7:0] clusters;
     bit [7:0] hot_total;
     bit       spherical;
     bit       accept;
     hot = count > shadow_hot;
-    clusters = hot ? 8'd1 : 8'd0;
     hot_total = hot ? 8'(closed_size(code)) : 8'd0;
     spherical = count == 0;
-    accept = clusters >= shadow_cluster_min && count >= shadow_hit_min && !spherical;
-    return {accept, spherical, 7'(count), clusters, hot_total, 7'(count)};
+    accept = shadow_cluster_min == 0 && count >= shadow_hit_min && !spherical;
+    return {accept, spherical, 7'(count), 8'd0, hot_total, 7'(count)};
   endfunction
 
   // Patch a lies inside its face and patch b touches it. Sums are a + b on both and on the patches that touch
@@ -387,7 +393,6 @@
   function automatic bit [31:0] pair_word(int count_a, bit [7:0] code_a, int count_b, bit [7:0] code_b);
     int       shared;
     int       sum;
-    bit [7:0] clusters;
     bit [7:0] hot_total;
     bit       accept;
     if (!inner(code_a[3:0]) || code_a[7:4] != code_b[7:4] || !touching(code_a[3:0], code_b[3:0])) begin
@@ -402,34 +407,84 @@
     sum = count_a + count_b;
     hot_total = 8'((sum > shadow_hot ? shared : 0) + (count_a > shadow_hot ? 9 - shared : 0)
                    + (count_b > shadow_hot ? closed_size(code_b) - shared : 0));
-    clusters = 8'((sum > shadow_hot && count_b <= count_a ? 1 : 0) + (sum > shadow_hot && count_a <= count_b ? 1 : 0));
-    accept = clusters >= shadow_cluster_min && sum >= shadow_hit_min;
-    return {accept, 1'b0, 7'(sum), clusters, hot_total, 7'(sum)};
+    accept = shadow_cluster_min == 0 && sum >= shadow_hit_min;
+    return {accept, 1'b0, 7'(sum), 8'd0, hot_total, 7'(sum)};
   endfunction
 
-  // Adds count hits of one code to a list of at most two codes.
-  function automatic void add_hits(bit [7:0] code, int count, int unsigned edge_number, inout bit [7:0] codes [2],
-                                   inout int counts [2]);
-    if (counts[0] == 0 || codes[0] == code) begin
-      codes[0] = code;
-      counts[0] += count;
-    end else if (counts[1] == 0 || codes[1] == code) begin
-      codes[1] = code;
-      counts[1] += count;
-    end else begin
-      fail($sformatf("bench: more than two patches in the window of edge %0d", edge_number));
+  // Three patches inside one face. A patch is a seed when it is hot, no patch that touches it has more hits and
+  // two patches that touch it have hits.
+  function automatic bit [31:0] trio_word(int counts [3], bit [7:0] codes [3]);
+    int       total;
+    int       sum;
+    int       support;
+    bit       largest;
+    bit [7:0] clusters;
+    bit [7:0] hot_total;
+    bit       accept;
+    total = 0;
+    for (int entry = 0; entry < 3; entry++) begin
+      if (!inner(codes[entry][3:0]) || codes[entry][7:4] != codes[0][7:4]) begin
+        fail($sformatf("bench: patches 0x%02h 0x%02h 0x%02h are no predictable trio", codes[0], codes[1], codes[2]));
+      end
+      total += counts[entry];
+    end
+    hot_total = 0;
+    for (int pixel = 0; pixel < 16; pixel++) begin
+      sum = 0;
+      for (int entry = 0; entry < 3; entry++) begin
+        sum += touching(4'(pixel), codes[entry][3:0]) ? counts[entry] : 0;
+      end
+      hot_total += sum > shadow_hot ? 8'd1 : 8'd0;
+    end
+    clusters = 0;
+    for (int entry = 0; entry < 3; entry++) begin
+      sum = 0;
+      support = 0;
+      largest = 1;
+      for (int other = 0; other < 3; other++) begin
+        if (touching(codes[other][3:0], codes[entry][3:0])) begin
+          sum += counts[other];
+          if (other != entry && counts[other] > 0) begin
+            support++;
+          end
+          if (counts[other] > counts[entry]) begin
+            largest = 0;
+          end
+        end
+      end
+      clusters += sum > shadow_hot && largest && support >= 2 ? 8'd1 : 8'd0;
+    end
+    accept = clusters >= shadow_cluster_min && total >= shadow_hit_min;
+    return {accept, 1'b0, 7'(total), clusters, hot_total, 7'(total)};
+  endfunction
+
+  // The word after a number of rows of eight probe hits
+  function automatic bit [31:0] probe_rows_word(int rows);
+    return trio_word('{6 * rows, rows, rows}, '{PROBE_CODE, SUPPORT_CODE[0], SUPPORT_CODE[1]});
+  endfunction
+
+  // Adds count hits of one code to a list of at most three codes.
+  function automatic void add_hits(bit [7:0] code, int count, int unsigned edge_number, inout bit [7:0] codes [3],
+                                   inout int counts [3]);
+    for (int entry = 0; entry < 3; entry++) begin
+      if (counts[entry] == 0 || codes[entry] == code) begin
+        codes[entry] = code;
+        counts[entry] += count;
+        return;
+      end
     end
+    fail($sformatf("bench: more than three patches in the window of edge %0d", edge_number));
   endfunction
 
   always @(posedge trig_clk) begin
     int unsigned edge_number;
-    bit   [7:0]  codes [2];
-    int          counts [2];
+    bit   [7:0]  codes [3];
+    int          counts [3];
     bit   [31:0] word;
     edge_number = trig_cycle + 1;
     if (predict) begin
-      codes = '{0, 0};
-      counts = '{0, 0};
+      codes = '{0, 0, 0};
+      counts = '{0, 0, 0};
       for (int lane = 0; lane < 8; lane++) begin
         int index;
         index = 1024 * (lane / 2) + int'(hit_chan[10 * lane +: 10]);
@@ -444,12 +499,12 @@
       row_code[edge_number % EXPECT_SIZE] = codes;
       row_count[edge_number % EXPECT_SIZE] = counts;
 
-      codes = '{0, 0};
-      counts = '{0, 0};
+      codes = '{0, 0, 0};
+      counts = '{0, 0, 0};
       for (int back = 0; back < window_depth; back++) begin
         int slot;
         slot = (edge_number - back) % EXPECT_SIZE;
-        for (int entry = 0; entry < 2; entry++) begin
+        for (int entry = 0; entry < 3; entry++) begin
           if (row_count[slot][entry] != 0) begin
             add_hits(row_code[slot][entry], row_count[slot][entry], edge_number, codes, counts);
           end
@@ -457,6 +512,8 @@
       end
       if (counts[1] == 0) begin
         word = patch_word(counts[0], codes[0]);
+      end else if (counts[2] != 0) begin
+        word = trio_word(counts, codes);
       end else if (inner(codes[0][3:0])) begin
         word = pair_word(counts[0], codes[0], counts[1], codes[1]);
       end else begin
@@ -469,7 +526,7 @@
 
   task automatic start_predictor();
     foreach (row_count[slot]) begin
-      row_count[slot] = '{0, 0};
+      row_count[slot] = '{0, 0, 0};
     end
     @(negedge trig_clk);
     predict = 1;
@@ -511,7 +568,7 @@
     valid = 0;
     for (int lane = 0; lane < count; lane++) begin
       valid[lane] = 1;
-      chan[10 * lane +: 10] = PROBE_CHANNEL;
+      chan[10 * lane +: 10] = count == 8 && lane >= 6 ? SUPPORT_CHANNEL[lane - 6] : PROBE_CHANNEL;
     end
   endfunction
 
@@ -916,6 +973,13 @@
         write_map(link, PROBE_CHANNEL, PROBE_CODE);
       end
     end
+    for (int index = 0; index < 2; index++) begin
+      int entry;
+      entry = 3 * 1024 + SUPPORT_CHANNEL[index];
+      if (!map_known[entry] || map_code[entry] != SUPPORT_CODE[index]) begin
+        write_map(3, SUPPORT_CHANNEL[index], SUPPORT_CODE[index]);
+      end
+    end
   endtask
 
   // RESETS
@@ -997,10 +1061,10 @@
 
   task automatic load_case(input string name);
     string base;
-    base = {"tests/cases/", name};
+    base = {CASES, name};
     if (!file_exists({base, ".cfg.hex"}) || !file_exists({base, ".hits.hex"}) || !file_exists({base, ".words.hex"}))
     begin
-      fail($sformatf("case %s: files missing in tests/cases", name));
+      fail($sformatf("case %s: files missing in %s", name, CASES));
       finish_run();
     end
     $readmemh({base, ".cfg.hex"}, case_config);
@@ -1566,7 +1630,7 @@
     // Earliest accept after a trigger reset. Eight probe hits a clock wait at the ports through the reset. Three
     // FAB_STATUS reads fill the fab_clk edges in which trig_down must still be 1, and RUN is written at the
     // next edge, or two edges later if trig_down needed its fifth edge to fall. The two rows that RUN lets in
-    // first give window counts 8 and 16, and with the reset configuration the second is the first accept.
+    // first give 8 and 16 hits, and with the reset configuration the second is the first accept.
     probe_rate = 8;
     set_traffic(TRAFFIC_PROBE);
     assert_trig_reset();
@@ -1613,10 +1677,10 @@
                      u_manager.accept_cycle[written % u_manager.SLOTS], u_manager.done_cycle[written % u_manager.SLOTS],
                      first_word - LATENCY));
     end
-    if (word_log[first_word % LOG_SIZE] != patch_word(8, PROBE_CODE)
-        || word_log[(first_word + 1) % LOG_SIZE] != patch_word(16, PROBE_CODE)) begin
+    if (word_log[first_word % LOG_SIZE] != probe_rows_word(1)
+        || word_log[(first_word + 1) % LOG_SIZE] != probe_rows_word(2)) begin
       fail($sformatf("words 0x%08h 0x%08h after RUN, expected 0x%08h 0x%08h", word_log[first_word % LOG_SIZE],
-                     word_log[(first_word + 1) % LOG_SIZE], patch_word(8, PROBE_CODE), patch_word(16, PROBE_CODE)));
+                     word_log[(first_word + 1) % LOG_SIZE], probe_rows_word(1), probe_rows_word(2)));
     end
     r_low = reset_write_edge();
     r_high = r_low;
@@ -1706,7 +1770,7 @@
 
     ensure_probe_map();
     set_run(0);
-    write_configuration(7'd0, 8'd0, 8'd1, 7'd1);
+    write_configuration(7'd0, 8'd0, 8'd0, 7'd1);
     start_predictor();
     set_run(1);
     wait_cycles(32);
@@ -2159,7 +2223,7 @@
 
     // trig_rst_n in each cycle of a history read
     for (int cycle = -4; cycle < 8; cycle++) begin
-      write_configuration(7'd0, 8'd0, 8'd1, 7'd1);
+      write_configuration(7'd0, 8'd0, 8'd0, 7'd1);
       start_predictor();
       set_run(1);
       probe_burst(1, 0, e0);
@@ -2183,8 +2247,8 @@
 
   function automatic void case_list(string name, output string names [$]);
     case (name)
-      "clusters":   names = '{"clusters", "minimum"};
-      "ties":       names = '{"ties"};
+      "clusters":   names = '{"clusters", "minimum", "eco_lone", "eco_support"};
+      "ties":       names = '{"ties", "eco_ties", "eco_ties_one"};
       "faces":      names = '{"faces_r230", "faces_r240"};
       "thresholds": names = '{"thresh0", "thresh40", "ratio0", "ratio255"};
       "review":     names = '{"review"};
