diff --git a/model/mdet_model.py b/model/mdet_model.py
index b8badd2..0d84fc8 100644
--- a/model/mdet_model.py
+++ b/model/mdet_model.py
@@ -132,33 +132,30 @@ def split_gram_sets(rows):
     """Frame (word, last) Gram beats into sets.
 
     Returns the sets in order (each a list of RBs, each RB eight row words,
-    or None for a void set without a whole RB) and the error flags raised:
-    SET_EMPTY, SET_PARTIAL, SET_LONG.
+    or None for a void set) and the error flags raised: SET_EMPTY,
+    SET_PARTIAL, SET_LONG. A set is void when it has no whole RB or, from
+    ECO 1 on, when it is longer than MAX_ROWS.
     """
     sets = []
     flags = set()
     current = []
-    overflow = False
     for word, last in rows:
-        if len(current) < MAX_ROWS:
-            current.append(word)
-        else:
-            overflow = True
+        current.append(word)
         if not last:
             continue
         whole = len(current) // LAYERS
-        if overflow:
+        if len(current) > MAX_ROWS:
             flags.add("SET_LONG")
-        elif len(current) % LAYERS and whole:
-            flags.add("SET_PARTIAL")
-        if whole == 0:
+            sets.append(None)
+        elif whole == 0:
             flags.add("SET_EMPTY")
             sets.append(None)
         else:
+            if len(current) % LAYERS:
+                flags.add("SET_PARTIAL")
             sets.append([current[LAYERS * rb:LAYERS * rb + LAYERS]
                          for rb in range(whole)])
         current = []
-        overflow = False
     return sets, flags
 
 
@@ -284,15 +281,31 @@ def self_check():
     b = random_b(rng, 400)
     mf = [(pack_mf(b), True), (pack_mf(b), True)]
     result = run(void_rows + set_rows, mf)
-    solved, _, _ = solve(other_gram, other_dinv, b)
+    solved, solved_init, solved_update = solve(other_gram, other_dinv, b)
     expect("void job", result["symbols"][0], (pack_symbols([(0, 0)] * LAYERS), True))
     expect("job after void", result["symbols"][1], (pack_symbols(solved), True))
     beats = [(w, False) for w in rows] + [(rows[0], False), (rows[1], True)]
     sets, flags = split_gram_sets(beats)
     expect("partial set", (len(sets), len(sets[0]), flags), (1, 1, {"SET_PARTIAL"}))
-    beats = [(rows[n % 8], False) for n in range(135)] + [(rows[0], True)]
+    full = [(rows[n % 8], n == 127) for n in range(128)]
+    sets, flags = split_gram_sets(full)
+    expect("128 rows", (len(sets[0]), flags), (16, set()))
+    beats = [(rows[n % 8], n == 126) for n in range(127)]
     sets, flags = split_gram_sets(beats)
-    expect("long set", (len(sets[0]), flags), (16, {"SET_LONG"}))
+    expect("127 rows", (len(sets[0]), flags), (15, {"SET_PARTIAL"}))
+
+    # a long set is void whatever its first 128 rows hold
+    for length in (129, 136, 200, 264):
+        beats = [(rows[n % 8], n == length - 1) for n in range(length)]
+        expect("%d rows" % length, split_gram_sets(beats), ([None], {"SET_LONG"}))
+
+    # the job of a long set gives zeros, and the next job is solved with its own set
+    long_rows = [(rows[n % 8], n == 135) for n in range(136)]
+    result = run(long_rows + set_rows, mf)
+    expect("long job", result["symbols"][0], (pack_symbols([(0, 0)] * LAYERS), True))
+    expect("job after long", result["symbols"][1], (pack_symbols(solved), True))
+    expect("long job counts", (result["solves"], result["sat_init"], result["sat_update"]),
+           (2, solved_init, solved_update))
 
     for line in failures:
         print("MODEL FAIL", line)
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 8a441a9..1f1eeb2 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -184,6 +184,27 @@ def malformed_set(rng, kind):
     return random_set(rng, 17)[:129 + rng.randint(0, 7)]
 
 
+def long_set_saturations(words, vectors):
+    """Saturations that a long set's job would give if its first 128 rows were kept
+    as 16 RBs, as release 1.1 did."""
+    rbs = [model.decode_rb(words[SLOTS * rb:SLOTS * rb + SLOTS]) for rb in range(16)]
+    count = 0
+    for k, b in enumerate(vectors):
+        gram, dinv = rbs[(k // model.RB_SUBCARRIERS) % len(rbs)]
+        _, sat_init, sat_update = model.solve(gram, dinv, b)
+        count += sat_init + sat_update
+    return count
+
+
+def add_long_job(case, rows, subcarriers):
+    """A job on a set longer than 128 rows, loud enough that solving it would saturate."""
+    words = random_set(case.rng, (rows + SLOTS - 1) // SLOTS, 3.0)[:rows]
+    vectors = random_vectors(case.rng, subcarriers, (2000, 20000))
+    assert long_set_saturations(words, vectors) > 0, "long set of %d rows too quiet" % rows
+    case.add_set(words)
+    case.add_beats(vectors)
+
+
 def rows_from(gram, dinv):
     return model.rb_rows(gram, dinv)
 
@@ -327,6 +348,28 @@ def malformed():
     case.add_beats(random_vectors(rng, 1, loud))
     add_job(case, 4, 13, 3.0, loud)
     case.checkpoint()
+
+    # long sets are void from ECO 1 on, each loading while the job before it is solved
+    rng.seed(17)
+    add_job(case, 8, 24, 3.0, loud)
+    add_long_job(case, 136, 24)
+    add_job(case, 4, 30, 3.0, loud)
+    add_long_job(case, 200, 40)
+    add_long_job(case, 129, 12)
+    case.add_set(random_set(rng, 16, 3.0)[:127])
+    case.add_beats(random_vectors(rng, 14, loud))
+    add_job(case, 2, 26, 3.0, loud)
+    case.checkpoint()
+
+    # a row count past 256, which an 8-bit count would take for one whole RB
+    add_long_job(case, 264, 20)
+    add_job(case, 1, 12, 3.0, loud)
+    case.checkpoint()
+
+    # the testbench holds this long set back until its job fills both matched-filter buffers
+    add_long_job(case, 131, 80)
+    add_job(case, 5, 30, 3.0, loud)
+    case.checkpoint()
     return case
 
 
