--- a/model/uci_sd_model.py
+++ b/model/uci_sd_model.py
@@ -29,6 +29,7 @@
 MASK_OFFSET = 12
 
 METRIC_MAX = (1 << 28) - 1
+NO_LEAF_BIT = 47
 ROUNDED_MAX = 2047
 ROUNDED_MIN = -2048
 RADIUS_RESET = METRIC_MAX
@@ -151,7 +152,10 @@
 
 
 def result_word(tag, k, bits, metric, capped=0, error=0, engine=0):
+    # No leaf: an engine result whose metric field is all ones
+    no_leaf = int(not error and metric & METRIC_MAX == METRIC_MAX)
     return ((tag & 0xFFFF) << 48
+            | no_leaf << NO_LEAF_BIT
             | (engine & 0x3) << 45
             | (k & 0xF) << 41
             | (error & 1) << 40
@@ -167,6 +171,7 @@
 def split_result(word):
     return {
         "tag": (word >> 48) & 0xFFFF,
+        "no_leaf": (word >> NO_LEAF_BIT) & 1,
         "engine": (word >> 45) & 0x3,
         "k": (word >> 41) & 0xF,
         "error": (word >> 40) & 1,
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -675,6 +675,97 @@
     return case_set
 
 
+# Results without a leaf (bit 47 of release 1.2) among results with one, capped
+# and not, and error results. RADIUS_INIT is the median best leaf metric of a
+# pool of occasions, and CYCLE_CAP the cap that leaves the most occasions of
+# the pool in the scarcest of the four outcomes.
+
+NO_LEAF_KINDS = ["leaf", "no leaf", "capped leaf", "capped no leaf"]
+
+
+def outcome_kind(outcome):
+    return ("capped " if outcome.capped else "") + ("leaf" if outcome.found else "no leaf")
+
+
+def kind_at_cap(cap, leaves, end):
+    capped = end is None or end > cap
+    found = any(cycle <= cap for cycle in leaves)
+    return ("capped " if capped else "") + ("leaf" if found else "no leaf")
+
+
+def flat_system(k, metric):
+    """Zero entries, and received values in the rows of level 0 whose rounded residuals square to metric.
+
+    Both children of the root then carry the whole metric, and so does every leaf."""
+    entries, values = zero_system()
+    left = metric
+    for row in completion_rows(k, 0):
+        rounded = min(math.isqrt(left), model.ROUNDED_MAX)
+        values[row] = 16 * rounded
+        left -= rounded * rounded
+    if left:
+        raise ValueError(f"no_leaf: metric {metric} does not fit the rows of level 0")
+    return entries, values
+
+
+def set_no_leaf():
+    case_set = CaseSet("no_leaf", 1118)
+
+    # Pool, and the radius at its median best leaf
+    pool = []
+    for _ in range(40):
+        k = case_set.rng.randint(5, 11)
+        entries, values = case_set.draw(k, noise=case_set.rng.uniform(0.2, 1.5))
+        best = case_set.search(k, entries, values, cycle_cap=None).metric
+        pool.append((k, entries, values, best))
+    radius = sorted(item[3] for item in pool)[len(pool) // 2]
+    case_set.radius_init = radius
+    profiles = [profile(case_set, k, entries, values, model.CYCLE_CAP_RESET)[:2] for k, entries, values, _ in pool]
+
+    # Cap with the most occasions of the scarcest kind, the lowest on a tie
+    best_cap = None
+    for cap in range(100, model.CYCLE_CAP_RESET + 1):
+        kinds = [kind_at_cap(cap, leaves, end) for leaves, end in profiles]
+        scarcest = min(kinds.count(kind) for kind in NO_LEAF_KINDS)
+        if best_cap is None or scarcest > best_cap[0]:
+            best_cap = (scarcest, cap)
+    case_set.cycle_cap = best_cap[1]
+
+    # Two occasions of each kind, the pool occasion whose best leaf is the radius first
+    chosen = {kind: [] for kind in NO_LEAF_KINDS}
+    order = sorted(range(len(pool)), key=lambda index: pool[index][3] != radius)
+    for index in order:
+        k, entries, values, _ = pool[index]
+        kind = outcome_kind(case_set.search(k, entries, values))
+        if len(chosen[kind]) < 2:
+            chosen[kind].append((k, entries, values))
+
+    # Flat systems: a leaf one below the radius, and a best leaf at the radius that is no leaf
+    flat = [(3, *flat_system(3, radius - 1)), (3, *flat_system(3, radius))]
+
+    def errored(k, tlast_beat=model.BEATS - 1, count=model.BEATS, junk=0):
+        code_k = min(max(k, model.K_MIN), model.K_MAX)
+        entries, values, _ = channel_system(case_set.rng, code_k, case_set.rng.uniform(100.0, 450.0), 30.0)
+        case_set.add(k, entries, values, tlast_beat=tlast_beat, count=count)
+        if junk:
+            case_set.add_junk(junk)
+
+    # Kinds interleaved, so that back to back the engines meet each of them
+    for round_number in range(2):
+        for kind in ("capped no leaf", "no leaf", "leaf", "capped leaf"):
+            case_set.add(*chosen[kind][round_number])
+        case_set.add(*flat[round_number])
+        if round_number == 0:
+            errored(0)
+            errored(9, tlast_beat=5, count=6)
+        else:
+            errored(13)
+            errored(6, tlast_beat=None, junk=3)
+    case_set.notes.append(f"RADIUS_INIT {radius}, median best leaf of a pool of {len(pool)}; "
+                          f"CYCLE_CAP {case_set.cycle_cap} leaves {best_cap[0]} of the pool or more of each kind")
+    return case_set
+
+
 # ------------------------------------------------------------------------------
 # Files
 # ------------------------------------------------------------------------------
@@ -767,6 +858,9 @@
         "table_write": count == 0 and len(searched) == 4,
         "radius_write": count == 0 and len(searched) == 6,
         "cap_write": count == 0 and len(searched) == 6,
+        "no_leaf": (result.errors == 4 and result.dropped == 3
+                    and all(sum(1 for outcome in searched if outcome_kind(outcome) == kind) >= 2
+                            for kind in NO_LEAF_KINDS)),
     }
     if case_set.write:
         after = model.run_stream(case_set.beats, *written_inputs(case_set))
@@ -780,7 +874,7 @@
 
 SETS = [set_k_all, set_capped, set_cap_small, set_cap_edge, set_cap_end, set_cap_zero, set_ties,
         set_prune_all, set_prune_small, set_saturate, set_errors, set_workload, set_sparse, set_empty_leaf,
-        set_table_write, set_radius_write, set_cap_write]
+        set_table_write, set_radius_write, set_cap_write, set_no_leaf]
 
 
 def main():
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -219,6 +219,13 @@
     check(model.error_word(0x1234, 12) == 0x1234197FFFFFF800, "error result word")
     check(model.split_result(word)["metric"] == 0x1234567, "result word split")
 
+    # Bit 47 on a search without a leaf, and never on an error result
+    empty = model.result_word(0x0BAD, 5, 0, model.METRIC_MAX, capped=1, engine=1)
+    check(empty == 0x0BADAAFFFFFFF800, f"result word without a leaf {empty:016x}")
+    check(model.split_result(empty)["no_leaf"] == 1, "no_leaf of a result without a leaf")
+    check(model.split_result(word)["no_leaf"] == 0, "no_leaf of a result with a leaf")
+    check(model.split_result(model.error_word(0x1234, 5))["no_leaf"] == 0, "no_leaf of an error result")
+
 
 def test_packing():
     rng = random.Random(7)
@@ -362,6 +369,9 @@
             check(all(before != after for before, after in zip(result.words, written.words)),
                   f"{name}: the write leaves a result unchanged")
         for number, (occasion, outcome) in enumerate(zip(result.occasions, result.outcomes)):
+            no_leaf = model.split_result(result.words[number])["no_leaf"]
+            check(no_leaf == int(outcome is not None and not outcome.found),
+                  f"{name} occasion {number}: no_leaf {no_leaf} against the search outcome")
             if outcome is not None:
                 entries, values = occasion.rows()
                 label = f"{name} occasion {number}"
