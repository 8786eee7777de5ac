--- a/model/saintes_model.py
+++ b/model/saintes_model.py
@@ -47,6 +47,13 @@
 FLAG_PAIR_MISS = 4
 FLAG_ANCHORED = 8
 
+# metal revision
+ID_VALUE = 0x5341_0003
+# The status copy in the fabric domain is renewed every 5 or 6 acquisition clocks at 8.695 and 10 ns with
+# ideal synchronizers. A loss of lock with a locked stretch before it or an unlocked stretch after it
+# shorter than that may or may not set LOCK_LOST.
+STATUS_SPACING = 6
+
 
 def signed(value, bits):
     value &= (1 << bits) - 1
@@ -238,6 +245,8 @@
     records: list = field(default_factory=list)
     flags: int = 0
     window_samples: int = 0
+    status: list = field(default_factory=list)
+    cycles: int = 0
     events: list = field(default_factory=list)
     corrections: list = field(default_factory=list)
     misses: list = field(default_factory=list)
@@ -402,7 +411,9 @@
             sweep_points = self.settings.sweep_points
             self.limit = self.state in ("skipping", "running") and sweep_points and self.g >= sweep_points
             self.n += v
+            self.trace_status(cycle)
 
+        self.result.cycles = length + flush
         self.result.flags = self.flags()
         self.write_stream()
         return self.result
@@ -600,6 +611,14 @@
             flags |= FLAG_PAIR_MISS
         return flags
 
+    # anchored, locked and sweep number, one entry a change
+    def trace_status(self, cycle):
+        flags = self.flags()
+        number = self.sweep.number if self.sweep else 0
+        status = (bool(flags & FLAG_ANCHORED), bool(flags & FLAG_LOCKED), number)
+        if not self.result.status or self.result.status[-1][1:] != status:
+            self.result.status.append((cycle, *status))
+
     # fifo writer, which keeps the order of the loop's items
     def write_stream(self):
         result = self.result
@@ -648,6 +667,28 @@
                 result.window_samples += sweep.last_sample - sweep.first_sample + (sweep.last_period >> FRAC)
 
 
+# LOCKED falling in mid-sweep: the cycle, the sweep, and the cycles that LOCKED was 1 before and
+# 0 after while the sweep stayed anchored
+def lock_losses(result):
+    losses = []
+    ends = [entry[0] for entry in result.status[1:]] + [result.cycles]
+    for i in range(1, len(result.status)):
+        _, _, was_locked, was_number = result.status[i - 1]
+        cycle, anchored, locked, number = result.status[i]
+        if was_locked and not locked and anchored and number == was_number:
+            losses.append((cycle, number, cycle - result.status[i - 1][0], ends[i] - cycle))
+    return losses
+
+
+# IRQ_STATUS bit 6 at the end of a run without clears: True or False where every order of the status
+# copies gives it, None where it rests on the phase of the status handshake, which the model leaves out
+def lock_lost(result):
+    losses = lock_losses(result)
+    if any(before >= STATUS_SPACING and after >= STATUS_SPACING for _, _, before, after in losses):
+        return True
+    return None if losses else False
+
+
 def read_hex(path):
     values = []
     for text in Path(path).read_text().splitlines():
@@ -683,6 +724,10 @@
         out.write("# cycle sweep crossing error correction period valid\n")
         for cycle, sweep, j, e, c, t, v in result.corrections:
             out.write(f"{cycle} {sweep} {j} {e / ONE:.6f} {c / ONE:.6f} {t / ONE:.6f} {v}\n")
+    with open(folder / "lock_losses.txt", "w") as out:
+        out.write("# cycle sweep locked_cycles_before unlocked_cycles_after\n")
+        for cycle, sweep, before, after in lock_losses(result):
+            out.write(f"{cycle} {sweep} {before} {after}\n")
 
 
 def case_taps(folder):
@@ -729,6 +774,9 @@
     result, failures = compare_case(args.case, args.taps, args.debug)
     for failure in failures:
         print(f"{name}: {failure}")
+    predicted = {True: "set", False: "clear", None: "set or clear"}[lock_lost(result)]
+    print(f"{name}: ID 0x{ID_VALUE:08x}, {len(lock_losses(result))} losses of lock in mid-sweep, "
+          f"LOCK_LOST {predicted}")
     print(f"{name}: {len(result.points)} points, {len(result.records)} records, flags {result.flags:x}, "
           f"{'MISMATCH' if failures else 'MATCH'}")
     return 1 if failures else 0
