diff -ru a/model/mdet_model.py b/model/mdet_model.py
--- a/model/mdet_model.py
+++ b/model/mdet_model.py
@@ -13,6 +13,7 @@
 INIT_SHIFT = 22
 UPDATE_SHIFT = 30
 B_ALIGN = 8
+COUNTER_MASK = 0xFFFFFFFF
 
 
 # FIXED POINT
@@ -126,6 +127,41 @@
     return x, sat_init, sat_update
 
 
+# COUNTERS
+
+def count(start, events):
+    """A 32-bit counter after events increments from start, and whether it wrapped."""
+    total = start + events
+    return total & COUNTER_MASK, total > COUNTER_MASK
+
+
+class Counters:
+    """SAT_INIT, SAT_UPDATE and SOLVES with COUNT_WRAP, stepped once per clk edge."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.values = [0, 0, 0]
+        self.count_wrap = False
+
+    def step(self, increments=(0, 0, 0), clear=False, reset=False):
+        assert all(increment in (0, 1) for increment in increments)
+        if reset:
+            self.reset()
+            return
+
+        # a counter zeroed by the clear has not wrapped
+        if clear:
+            self.values = [0, 0, 0]
+            self.count_wrap = False
+            return
+
+        for n, increment in enumerate(increments):
+            self.values[n], wrapped = count(self.values[n], increment)
+            self.count_wrap = self.count_wrap or wrapped
+
+
 # STREAMS
 
 def split_gram_sets(rows):
@@ -169,13 +205,14 @@
     return gram, dinv
 
 
-def run(gram_beats, mf_beats):
+def run(gram_beats, mf_beats, start=(0, 0, 0)):
     """Expected symbol stream for complete jobs.
 
     gram_beats and mf_beats are lists of (word, last). Returns a dict with
     the symbols as (word, last), the counters and the error flags. Jobs
     whose Gram set has not arrived produce no symbols, and the job of a void
-    set gives a symbol of zeros for each subcarrier.
+    set gives a symbol of zeros for each subcarrier. The counters start from
+    start (SAT_INIT, SAT_UPDATE, SOLVES) with no CLEAR or core reset between.
     """
     sets, flags = split_gram_sets(gram_beats)
     decoded = [None if gram_set is None else [decode_rb(rb) for rb in gram_set]
@@ -201,8 +238,14 @@
         if last:
             job += 1
             k = 0
-    return {"symbols": symbols, "sat_init": sat_init,
-            "sat_update": sat_update, "solves": len(symbols),
+    counts = []
+    for value, events in zip(start, (sat_init, sat_update, len(symbols))):
+        value, wrapped = count(value, events)
+        counts.append(value)
+        if wrapped:
+            flags.add("COUNT_WRAP")
+    return {"symbols": symbols, "sat_init": counts[0],
+            "sat_update": counts[1], "solves": counts[2],
             "flags": flags}
 
 
@@ -315,6 +358,76 @@
     expect("joined job", result["symbols"][0], (pack_symbols([(0, 0)] * LAYERS), True))
     expect("job after joined", result["symbols"][1], (pack_symbols(solved), True))
 
+    # COUNT_WRAP is set by a counter's own step from all ones to 0
+    counters = Counters()
+    counters.values = [COUNTER_MASK - 1, 5, 7]
+    counters.step((1, 1, 1))
+    expect("to all ones", (counters.values, counters.count_wrap),
+           ([COUNTER_MASK, 6, 8], False))
+    counters.step((1, 0, 0))
+    expect("wrap", (counters.values, counters.count_wrap), ([0, 6, 8], True))
+    for _ in range(3):
+        counters.step((1, 1, 1))
+    expect("wrap is kept", (counters.values, counters.count_wrap), ([3, 9, 11], True))
+    counters.step(clear=True)
+    expect("clear", (counters.values, counters.count_wrap), ([0, 0, 0], False))
+    for n in range(3):
+        counters.values = [0, 0, 0]
+        counters.values[n] = COUNTER_MASK
+        counters.step(tuple(int(k == n) for k in range(3)))
+        expect("wrap of counter %d" % n, counters.count_wrap, True)
+        counters.step(clear=True)
+
+    # clear or core reset at the edge of an increment at all ones
+    for name, clear, reset in (("clear", True, False), ("reset", False, True)):
+        counters = Counters()
+        counters.values = [COUNTER_MASK] * 3
+        counters.step((1, 1, 1), clear=clear, reset=reset)
+        expect("wrap against %s" % name, (counters.values, counters.count_wrap),
+               ([0, 0, 0], False))
+
+    # counters zeroed by a clear or a core reset have not wrapped
+    counters.values = [COUNTER_MASK] * 3
+    counters.step(clear=True)
+    counters.step()
+    expect("clear at all ones", counters.count_wrap, False)
+    counters.values = [COUNTER_MASK] * 3
+    counters.step(reset=True)
+    expect("reset at all ones", counters.count_wrap, False)
+
+    # the core reset clears a wrap that was set before it
+    counters.values = [0, 0, COUNTER_MASK]
+    counters.step((0, 0, 1))
+    counters.step((1, 1, 0))
+    expect("wrap before reset", counters.count_wrap, True)
+    counters.step(reset=True)
+    expect("reset after wrap", (counters.values, counters.count_wrap), ([0, 0, 0], False))
+
+    # two counters wrapping at one edge set the flag as one does, and a clear ends it
+    counters.values = [COUNTER_MASK, COUNTER_MASK, 4]
+    counters.step((1, 1, 0))
+    expect("two wraps", (counters.values, counters.count_wrap), ([0, 0, 4], True))
+    counters.step(clear=True)
+    counters.values = [COUNTER_MASK, COUNTER_MASK, COUNTER_MASK]
+    counters.step((1, 1, 1))
+    expect("three wraps", (counters.values, counters.count_wrap), ([0, 0, 0], True))
+
+    # a job that takes the counters to all ones, or one of them one step further
+    names = ("sat_init", "sat_update", "solves")
+    loud = pack_mf([(-32768, 32767)] * LAYERS)
+    job = [(loud, False), (loud, True)]
+    alone = run(set_rows, job)
+    expect("loud job saturates", min(alone["sat_init"], alone["sat_update"]) > 0, True)
+    ones = [COUNTER_MASK - alone[name] for name in names]
+    result = run(set_rows, job, ones)
+    expect("job to all ones", ([result[name] for name in names], "COUNT_WRAP" in result["flags"]),
+           ([COUNTER_MASK] * 3, False))
+    for n, name in enumerate(names):
+        first = list(ones)
+        first[n] += 1
+        result = run(set_rows, job, first)
+        expect("job wraps %s" % name, (result[name], "COUNT_WRAP" in result["flags"]), (0, True))
+
     for line in failures:
         print("MODEL FAIL", line)
     print("MODEL PASS" if not failures else "MODEL FAIL")
