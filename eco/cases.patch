--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -2,6 +2,7 @@
 import argparse
 import collections
 import filecmp
+import itertools
 import pathlib
 import random
 import sys
@@ -256,6 +257,68 @@
     return {"review": (case, model.Config(hot_threshold=10, ratio=128, cluster_min=1, hit_min=8))}
 
 
+# SEED SUPPORT
+# A seed needs two neighbors with hits. The centers take 5 hits, which alone is over the threshold
+# of 3 and would have made a seed before the rule. Their supports are single hits.
+
+SUPPORT_CENTERS = (
+    (0, 21), (1, 26), (2, model.NORTH_POLE), (3, model.SOUTH_POLE), (0, 37), (1, 6), (2, 10), (3, 45),
+)
+
+
+def support():
+    lone = Case(seed=7007)
+    for local in range(model.LOCAL_PATCHES):
+        lone.situation({patch(local % model.SECTORS, local): 5})
+
+    paired = Case(seed=7008)
+    for sector, local in SUPPORT_CENTERS:
+        center = patch(sector, local)
+        neighbors = sorted(healpix.neighbors(center))
+        foreign = [other for other in neighbors if model.index_sector(other) != sector]
+        for other in neighbors:
+            paired.situation({center: 5, other: 1})
+        pairs = set(zip(neighbors, neighbors[1:] + neighbors[:1]))
+        pairs.update(itertools.combinations(foreign, 2))
+        for first, second in sorted(pairs):
+            paired.situation({center: 5, first: 1, second: 1})
+
+    config = model.Config(hot_threshold=3, ratio=128, cluster_min=1, hit_min=4)
+    return {"eco_lone": (lone, config), "eco_support": (paired, config)}
+
+
+# Ties across every ring and polar boundary, as in the ties case, each with a third patch that
+# touches both tied patches, and in a second case with a third patch beside one of them only.
+
+def support_ties():
+    case = Case(seed=7009)
+    for pole in (model.NORTH_POLE, model.SOUTH_POLE):
+        case.situation({patch(sector, pole): 2 for sector in range(model.SECTORS)})
+
+    tied = []
+    for sector in range(model.SECTORS):
+        following = (sector + 1) % model.SECTORS
+        for local in model.boundary_locals(sector, following):
+            first = patch(sector, local)
+            for second in sorted(healpix.neighbors(first)):
+                if model.index_sector(second) == following:
+                    tied.append((first, second))
+    for pole in (model.NORTH_POLE, model.SOUTH_POLE):
+        for sector in range(2):
+            tied.append((patch(sector, pole), patch(sector + 2, pole)))
+
+    one_side = Case(seed=7010)
+    for number, (first, second) in enumerate(tied):
+        common = sorted(set(healpix.neighbors(first)) & set(healpix.neighbors(second)))
+        case.situation({first: 3, second: 3, common[number % len(common)]: 1})
+        alone, other = (first, second) if number % 2 == 0 else (second, first)
+        beside = sorted(set(healpix.neighbors(alone)) - set(healpix.neighbors(other)) - {other})
+        one_side.situation({first: 3, second: 3, beside[number % len(beside)]: 1})
+
+    config = model.Config(hot_threshold=5, ratio=128, cluster_min=1, hit_min=4)
+    return {"eco_ties": (case, config), "eco_ties_one": (one_side, config)}
+
+
 # LATENCY
 
 def latency():
@@ -266,7 +329,7 @@
 
 # GENERATION
 
-BUILDERS = (workload, clusters, ties, faces, review, latency)
+BUILDERS = (workload, clusters, ties, faces, review, latency, support, support_ties)
 
 
 def generate(folder):
