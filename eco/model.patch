--- a/model/trg_model.py
+++ b/model/trg_model.py
@@ -22,6 +22,7 @@
 IDLE_WORD = 0x4000_0000
 NORTH_POLE = 15
 SOUTH_POLE = 32
+SEED_SUPPORT = 2      # neighbors with a nonzero window count that a seed needs
 
 
 def read_window_depth(path=PACKAGE):
@@ -156,8 +157,11 @@
         self.sums = [window[index] + sum(window[other] for other in neighbor_table[index])
                      for index in range(healpix.PIXELS)]
         self.hot = [total > config.hot_threshold for total in self.sums]
+        self.support = [sum(window[other] > 0 for other in neighbor_table[index])
+                        for index in range(healpix.PIXELS)]
         self.seed = [self.hot[index] and all(window[other] <= window[index]
                                              for other in neighbor_table[index])
+                     and self.support[index] >= SEED_SUPPORT
                      for index in range(healpix.PIXELS)]
 
         # sector reports
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -1,3 +1,4 @@
+import itertools
 import math
 import pathlib
 import re
@@ -205,11 +206,15 @@
 def test_review_tie_6_6_1():
     config = model.Config(hot_threshold=10)
     decision = model.Decision(window_of({0: 6, 1: 6, 4: 1}), config)
-    assert decision.seeds() == [model.patch_code(0, 0, 0), model.patch_code(0, 0, 1)]
+
+    # Both tied pixels are hot, but pixel 0 has only one neighbor with hits.
+    assert decision.seeds() == [model.patch_code(0, 0, 1)]
+    assert decision.support[0] == 1
+    assert decision.support[1] == 2
     hot = {model.index_to_code(index) for index in range(healpix.PIXELS) if decision.hot[index]}
     assert hot == {model.patch_code(0, 0, pixel) for pixel in (0, 1, 2, 3)} | {
         model.patch_code(1, 1, 10), model.patch_code(1, 1, 11)}
-    assert decision.cluster_total == 2
+    assert decision.cluster_total == 1
 
 
 # SINGLE-FACE EVENTS
@@ -245,10 +250,84 @@
     first = model.local_to_index(2, 0)
     second = model.local_to_index(3, 26)
     assert second in healpix.neighbors(first)
-    decision = model.Decision(window_of({first: 3, second: 3}), model.Config(hot_threshold=5))
+    config = model.Config(hot_threshold=5)
+    decision = model.Decision(window_of({first: 3, second: 3}), config)
+    assert decision.hot[first] and decision.hot[second]
+    assert decision.report_seeds == [0, 0, 0, 0]
+
+    # A third patch that touches both gives each side its second neighbor with hits.
+    common = sorted(set(healpix.neighbors(first)) & set(healpix.neighbors(second)))
+    assert common
+    decision = model.Decision(window_of({first: 3, second: 3, common[0]: 1}), config)
     assert decision.report_seeds == [0, 0, 1, 1]
     assert decision.cluster_total == 2
 
+    # Support on one side only
+    beside = min(set(healpix.neighbors(first)) - set(healpix.neighbors(second)) - {second})
+    decision = model.Decision(window_of({first: 3, second: 3, beside: 1}), config)
+    assert decision.report_seeds == [0, 0, 1, 0]
+
+
+# SEED SUPPORT
+
+def seed_decision(counts):
+    return model.Decision(window_of(counts), model.Config(hot_threshold=3))
+
+
+def test_lone_patch_is_no_seed():
+    for index in range(healpix.PIXELS):
+        decision = seed_decision({index: 5})
+        assert decision.hot[index]
+        assert decision.seeds() == [], index
+        assert decision.support[index] == 0
+        size = len(healpix.neighbors(index)) + 1
+        assert decision.word == model.make_word(False, False, 5, 0, size, 5)
+
+
+def test_one_neighbor_with_hits_is_no_seed():
+    for index in range(healpix.PIXELS):
+        for other in healpix.neighbors(index):
+            decision = seed_decision({index: 5, other: 1})
+            assert decision.seeds() == [], (index, other)
+            assert decision.support[index] == 1
+
+
+def test_two_neighbors_with_hits_make_a_seed():
+    for index in range(healpix.PIXELS):
+        neighbors = sorted(healpix.neighbors(index))
+        for first, second in zip(neighbors, neighbors[1:] + neighbors[:1]):
+            decision = seed_decision({index: 5, first: 1, second: 1})
+            assert decision.seeds() == [model.index_to_code(index)], (index, first, second)
+            assert decision.support[index] == 2
+
+
+@pytest.mark.parametrize("sector", range(4))
+def test_support_from_other_sectors(sector):
+    # Ring pairs, and at the poles pairs with the opposite sector's polar patch
+    pairs = 0
+    for local in range(model.LOCAL_PATCHES):
+        index = model.local_to_index(sector, local)
+        foreign = [other for other in healpix.neighbors(index) if model.index_sector(other) != sector]
+        for first, second in itertools.combinations(foreign, 2):
+            decision = seed_decision({index: 5, first: 1, second: 1})
+            assert decision.seeds() == [model.index_to_code(index)], (index, first, second)
+            pairs += 1
+    assert pairs > 0
+
+
+def test_support_counts_neighbors_only():
+    index = face_patch(5, 3)
+    far = [other for other in range(healpix.PIXELS)
+           if other != index and other not in healpix.neighbors(index)]
+    decision = seed_decision({index: 5, far[0]: 1, far[-1]: 1})
+    assert decision.seeds() == []
+    assert decision.support[index] == 0
+
+    # A neighbor counts the same at any nonzero count.
+    first, second = sorted(healpix.neighbors(index))[:2]
+    decision = seed_decision({index: 7, first: 1, second: 7})
+    assert set(decision.seeds()) == {model.index_to_code(index), model.index_to_code(second)}
+
 
 # REPORTS AND WORD
 
@@ -281,7 +360,8 @@
         assert core.step() == model.IDLE_WORD
     outputs = [core.step(1 << 2, [0, 0, 77, 0, 0, 0, 0, 0])]
     outputs += [core.step() for _ in range(model.LATENCY + model.WINDOW_DEPTH + 4)]
-    hit_word = model.make_word(True, False, 1, 1, 9, 1)
+    # A lone hit is hot at threshold 0, but no seed.
+    hit_word = model.make_word(False, False, 1, 0, 9, 1)
     changed = [number for number, word in enumerate(outputs) if word != model.IDLE_WORD]
     assert changed == list(range(model.LATENCY, model.LATENCY + model.WINDOW_DEPTH))
     assert all(outputs[number] == hit_word for number in changed)
