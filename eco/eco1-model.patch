diff --git a/model/mdet_model.py b/model/mdet_model.py
index b8badd2..0117485 100644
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
 
 
@@ -284,15 +281,39 @@ def self_check():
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
+
+    # a lost gram_last joins two sets of 100 rows, so the next job takes the set after its own
+    first_rows = [(rows[n % 8], False) for n in range(100)]
+    second_rows = [(rows[n % 8], n == 99) for n in range(100)]
+    expect("joined set", split_gram_sets(first_rows + second_rows), ([None], {"SET_LONG"}))
+    result = run(first_rows + second_rows + set_rows, mf)
+    expect("joined job", result["symbols"][0], (pack_symbols([(0, 0)] * LAYERS), True))
+    expect("job after joined", result["symbols"][1], (pack_symbols(solved), True))
 
     for line in failures:
         print("MODEL FAIL", line)
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 8a441a9..ea03790 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -16,7 +16,7 @@ GRAM_DIGITS = 50
 MF_DIGITS = 69
 SYM_DIGITS = 52
 SLOTS = model.LAYERS
-GRAM_DEPTH = 2048
+GRAM_DEPTH = 4096
 MF_DEPTH = 1024
 ONE = 1 << 20
 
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
 
@@ -230,6 +251,17 @@ def core_reset():
     add_job(case, 2, 30)
     add_job(case, 6, 30)
     case.checkpoint()
+
+    # long sets whose gram_last meets a core reset, each in a segment of its own
+    case.rng.seed(20)
+    for rows in (131, 137, 150, 129, 133):
+        case.new_segment()
+        case.add_set(random_set(case.rng, 19)[:rows])
+        case.add_beats(random_vectors(case.rng, 12))
+        case.checkpoint()
+    case.new_segment()
+    add_job(case, 3, 24)
+    case.checkpoint()
     return case
 
 
@@ -327,6 +359,45 @@ def malformed():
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
+
+    # a lost gram_last joins two sets of 100 rows, so the next job takes the set after its own
+    rng.seed(18)
+    joined = random_set(rng, 13, 3.0)[:100] + random_set(rng, 13, 3.0)[:100]
+    vectors = random_vectors(rng, 24, loud)
+    assert long_set_saturations(joined, vectors) > 0, "joined set too quiet"
+    case.add_set(joined)
+    case.add_beats(vectors)
+    add_job(case, 3, 20, 3.0, loud)
+    add_job(case, 2, 16, 3.0, loud)
+    case.checkpoint()
+
+    # the testbench holds CLEAR at 1 from row 129 of this set until just before its gram_last
+    rng.seed(19)
+    add_long_job(case, 150, 24)
+    add_job(case, 3, 24, 3.0, loud)
+    case.checkpoint()
     return case
 
 
