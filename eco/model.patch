--- a/model/saintes_model.py
+++ b/model/saintes_model.py
@@ -22,6 +22,8 @@
 TAKE_SPACING = 64
 DIVIDER_CYCLES = 20
 RUN_LIMIT = 255
+GUARD_WINDOW = 8
+GUARD_CLEAN = 4
 
 # register offsets
 CTRL = 0x004
@@ -39,6 +41,7 @@
 RECORD_LINE = 2
 RECORD_GAP = 3
 RECORD_END = 4
+RECORD_INVALID = 5
 UNKNOWN_STAMP = 0xFFFFFFFF
 
 # final flags
@@ -80,10 +83,12 @@
     line_level: int = 0
     line_width: int = 4
     sweep_points: int = 0
+    guard_threshold: int = 0
 
     def register_values(self):
         return [
-            (LOOP_CTRL, (self.kp & 0x1F) | (self.ki & 0x1F) << 8 | (self.k & 0xFF) << 16),
+            (LOOP_CTRL, (self.kp & 0x1F) | (self.ki & 0x1F) << 8 | (self.k & 0xFF) << 16
+             | (self.guard_threshold & 0x3F) << 24),
             (D_INIT, self.d_init & 0x0FFFFFFF),
             (T_INIT, self.t_init & 0x03FFFFFF),
             (REF_OFFSET, self.ref_offset & 0xFFF),
@@ -103,6 +108,7 @@
             self.kp = data & 0x1F
             self.ki = data >> 8 & 0x1F
             self.k = data >> 16 & 0xFF
+            self.guard_threshold = data >> 24 & 0x3F
         elif offset == D_INIT:
             self.d_init = signed(data, 28)
         elif offset == T_INIT:
@@ -204,6 +210,7 @@
     position: int
     base: int
     released: int = -1
+    invalid: bool = False
 
 
 @dataclass
@@ -244,6 +251,7 @@
     sweeps: list = field(default_factory=list)
     line_ends: list = field(default_factory=list)
     record_cycles: list = field(default_factory=list)
+    guard: list = field(default_factory=list)
     stats: collections.Counter = field(default_factory=collections.Counter)
 
 
@@ -273,6 +281,13 @@
     return signed(x + d_init - predicted, 34) - (csum - csum_issue)
 
 
+def guard_window(error):
+    # the partial error in 1/64 sample, its 8-bit window and whether it lies outside
+    coarse = signed(error, 34) >> 12
+    half = 1 << (GUARD_WINDOW - 1)
+    return signed(coarse, GUARD_WINDOW), not -half <= coarse < half
+
+
 def loop_update(e, kp, ki, t):
     c = clamp(e >> kp, C_MIN, C_MAX)
     t_sum = t + (e >> ki)
@@ -348,6 +363,9 @@
         self.n = 0
         self.csum = 0
         self.lock_count = 0
+        self.lock_seen = (-1, 0)
+        self.last_correction = (-1, 0)
+        self.clear_guard()
         self.rate_limit = False
         self.pair_miss = False
         self.limit = False
@@ -453,6 +471,7 @@
         self.g = 0
         self.crossing_count = 0
         self.lock_count = 0
+        self.clear_guard()
         self.pairs.clear()
         self.listed = False
         self.retained = False
@@ -469,6 +488,7 @@
         self.limit = False
         self.in_flight.clear()
         self.run_weights = None
+        self.clear_guard()
 
     # crossing in its cycle 5: anchor or pairing
     def arrive(self, cycle, crossing):
@@ -524,6 +544,43 @@
         e = pair_error(crossing.position, self.settings.d_init, predicted, self.csum, csum_issue)
         return loop_update(e, self.settings.kp, self.settings.ki, self.t)[0]
 
+    # mode-hop guard
+    def clear_guard(self):
+        self.guard_tripped = False
+        self.guard_clean = 0
+        self.guard_reference = 0
+
+    def guard(self, cycle, e):
+        # The guard decides in the crossing's cycle 7. Its error still holds the correction that takes
+        # effect in cycle 7, and the lock count does not yet hold an update made in that cycle.
+        settings = self.settings
+        threshold = settings.guard_threshold
+        if not threshold:
+            self.clear_guard()
+            return True
+        last_cycle, last_c = self.last_correction
+        partial = e + (last_c if last_cycle == cycle - 1 else 0)
+        update_cycle, count_before = self.lock_seen
+        count = count_before if update_cycle == cycle - 1 else self.lock_count
+        locked = count >= settings.lock_count
+        window, wide = guard_window(partial)
+        outside = wide or abs(window - self.guard_reference) > threshold
+        tripped = self.guard_tripped
+        anchor = outside and (tripped or locked)
+        release = tripped and not outside and self.guard_clean == GUARD_CLEAN - 1
+        if anchor:
+            self.guard_tripped = True
+            self.guard_clean = 0
+            self.guard_reference = window
+        elif release:
+            self.clear_guard()
+        elif tripped:
+            self.guard_clean += 1
+        kind = "trip" if anchor and not tripped else "anchor" if anchor else "release" if release else \
+            "clean" if tripped else "pass"
+        self.result.guard.append((cycle, self.sweep.number, self.crossing_count, kind, partial, window))
+        return not anchor and (not tripped or release)
+
     # tracking loop, a paired crossing acting in its cycle 8
     def track(self, cycle, v):
         settings = self.settings
@@ -532,16 +589,19 @@
         if self.in_flight and self.in_flight[0][0] == cycle:
             _, crossing, predicted, csum_issue = self.in_flight.popleft()
             e = pair_error(crossing.position, settings.d_init, predicted, self.csum, csum_issue)
-            c, t_next, below = loop_update(e, settings.kp, settings.ki, self.t)
-            self.rate_limit |= below
-            if abs(e) < settings.lock_tol << 12:
-                self.lock_count = min(15, self.lock_count + 1)
-            else:
-                self.lock_count = 0
-            self.result.corrections.append((cycle, self.sweep.number, self.crossing_count, e, c, t_next, v))
-            if c:
-                self.stats["corrections"] += 1
-                self.stats["corrections_invalid_cycle"] += not v
+            if self.guard(cycle, e):
+                c, t_next, below = loop_update(e, settings.kp, settings.ki, self.t)
+                self.rate_limit |= below
+                self.lock_seen = (cycle, self.lock_count)
+                if abs(e) < settings.lock_tol << 12:
+                    self.lock_count = min(15, self.lock_count + 1)
+                else:
+                    self.lock_count = 0
+                self.result.corrections.append((cycle, self.sweep.number, self.crossing_count, e, c, t_next, v))
+                if c:
+                    self.stats["corrections"] += 1
+                    self.stats["corrections_invalid_cycle"] += not v
+        self.last_correction = (cycle, c)
         self.step(cycle, self.d + c, c, t_next, v)
 
     def step(self, cycle, dc, c, t_next, v):
@@ -561,7 +621,7 @@
                 self.stats["queue_drop_held"] += 1
             self.queue.append(Event(cycle, sweep.number, 0, 0, -1))
         if outcome == "event":
-            event = Event(cycle, sweep.number, self.g, position, self.n + (dc >> FRAC))
+            event = Event(cycle, sweep.number, self.g, position, self.n + (dc >> FRAC), invalid=self.guard_tripped)
             self.result.events.append(event)
             sweep.issued += 1
             if sweep.first_sample < 0:
@@ -634,13 +694,17 @@
                 self.stats["points_waiting"] = sum(1 for i in behind if i.kind == "point")
                 self.stats["items_behind_waiting"] = sum(1 for i in behind if i.kind != "point")
                 break
-            if item.kind == "drop":
+            # a point issued while the guard was tripped is not written and marks the span invalid
+            invalid = item.kind == "point" and item.event.invalid
+            if item.kind == "drop" or invalid:
                 if gap is None:
-                    gap = [item.sweep, item.grid, 0]
+                    gap = [item.sweep, item.grid, 0, False]
                 gap[2] += 1
+                gap[3] |= invalid
                 continue
             if gap is not None:
-                records.append((item.cycle, record_word(RECORD_GAP, gap[0], 0, gap[1], gap[2], points_written)))
+                kind = RECORD_INVALID if gap[3] else RECORD_GAP
+                records.append((item.cycle, record_word(kind, gap[0], 0, gap[1], gap[2], points_written)))
                 gap = None
             if item.kind == "point":
                 written.append(item.event)
