diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-21 11:22:52.363459321 +0000
+++ b/model/gen_cases.py	2026-12-21 11:32:05.427669943 +0000
@@ -114,6 +114,111 @@
 ]
 
 
+# preemption scenarios: EV-DO batches against a paced 1x task held short of its last pass
+PACED_ENTRY = 19
+SINGLE_BATCH = (26,)
+LONG_BATCH = (3, 4, 26)
+BOUNDARY, HELD, LATE = 0, 1, 2
+# kind, 1x entry pushed, batch, EV-DO final sample relative to the 1x one, first burst
+SCENARIOS = [
+    (BOUNDARY, PACED_ENTRY, SINGLE_BATCH, 0, 2),
+    (BOUNDARY, PACED_ENTRY, SINGLE_BATCH, -1, 3),
+    (BOUNDARY, PACED_ENTRY, SINGLE_BATCH, 1, 4),
+    (BOUNDARY, PACED_ENTRY, SINGLE_BATCH, -300, 5),
+    (HELD, PACED_ENTRY, LONG_BATCH, 0, 6),
+    (LATE, PACED_ENTRY, LONG_BATCH, 0, 9),
+]
+FIRST_HOLD_1X = 7168
+HOLD_STEP_1X = 1024
+FEED_AT = 300
+PUSH_AFTER = 100
+ADMITS = ((10, 30), (200, 250), (10, 250))
+
+
+def scenario_run(lanes, kind, x1, t0, batch, b0, hold_1x, hold_do, times, admits, shift, prefill, until=None):
+    """One variant of a scenario in the model; times are the releases of the final samples."""
+    limit_1x = m.pass_limit(x1, t0, x1.rounds - 1, m.segments(x1.window, lanes) - 1, lanes)
+    limits = [m.round_limit(batch, b0, r, lanes) for r in range(max(task.rounds for task in batch))]
+    stream_1x = m.Stream(hold_1x)
+    if kind != LATE:
+        stream_1x.feed(FEED_AT + shift, limit_1x - 1, 2)
+    stream_do = m.Stream(hold_do).feed(FEED_AT + shift, limits[0] - 1)
+    release_1x, release_do = times
+    if release_do is not None:
+        stream_do.feed(release_do + shift, limits[-1])
+    if release_1x is not None:
+        stream_1x.feed(release_1x + shift, limit_1x)
+    batch_admit, x1_admit = admits
+    if kind == LATE:
+        # pushed after the EV-DO release and admitted 20 to 300 cycles later
+        late = 20 if x1_admit < 100 else 300
+        x1_admit = release_do + PUSH_AFTER + late if release_do is not None else 1 << 30
+    dispatcher = m.Dispatcher(lanes, x1, t0, x1_admit, batch, b0, batch_admit, 0, prefill)
+    return dispatcher.run(stream_1x, stream_do, 0, 1 << 20, until), limit_1x, limits
+
+
+def settled(state, cycle):
+    """The probe stops once nothing can move before the final samples."""
+    if cycle < 2 * FEED_AT:
+        return False
+    if state.x1_admit is not None and state.x1_admit < cycle:
+        return state.descriptor == ("x1", len(state.x1_limits) - 1) and state.idle() and \
+            cycle > state.x1_admit + 2 * (state.x1_limits[-1] - state.x1_limits[0]) + 2 * FEED_AT
+    return cycle > 20000
+
+
+def round_up(value, step=100):
+    return -(-value // step) * step
+
+
+def preempt_scenarios(lanes):
+    rows = []
+    for index, (kind, x1_entry, batch_entries, delta, burst) in enumerate(SCENARIOS):
+        x1 = m.Task(X1, *DIRECTED[x1_entry][:5])
+        batch = [m.Task(DO, *DIRECTED[entry][:5]) for entry in batch_entries]
+        hold_1x = FIRST_HOLD_1X + HOLD_STEP_1X * index
+        hold_do = 2 * (m.HALF_SLOT * burst + m.BURST_OFFSET) - 64
+        t0, paced = m.start_1x(x1, hold_1x, lanes)
+        b0 = m.first_burst(hold_do)
+        assert paced and b0 == burst
+        variants = [(admits, shift, prefill) for admits in ADMITS for shift in (0, 3) for prefill in (1, 24)]
+
+        # settle: every pass but the 1x task's last has run, which waits in the descriptor
+        settle = 0
+        for admits, shift, prefill in variants:
+            probe, limit_1x, limits = scenario_run(lanes, kind, x1, t0, batch, b0, hold_1x, hold_do, (None, None),
+                                                    admits, shift, prefill, settled)
+            if kind == LATE:
+                ready = max(m.Stream(hold_do).feed(FEED_AT + shift, limits[0] - 1).reached(limits[0] - 1), 0)
+                settle = max(settle, ready + 200)
+                continue
+            last = len(probe.x1_limits) - 1
+            assert probe.descriptor == ("x1", last) and probe.idle() and not probe.loads
+            settle = max(settle, FEED_AT + shift + 2 * (limit_1x - hold_1x), probe.last_busy)
+        settle = round_up(settle + 300)
+
+        # final samples, and for the long batch the release of the 1x task after its rounds
+        if kind == BOUNDARY:
+            times = (settle + max(0, -delta), settle + max(0, delta))
+            settle2 = 0
+        else:
+            rounds_ready = m.Stream(limits[0] - 1).feed(0, limits[-1]).reached(limits[-1])
+            settle2 = round_up(rounds_ready + 3000)
+            times = (settle + settle2, settle)
+        counts = set()
+        for admits, shift, prefill in variants:
+            run, _, _ = scenario_run(lanes, kind, x1, t0, batch, b0, hold_1x, hold_do, times, admits, shift,
+                                     prefill, lambda state, cycle: cycle > max(times) and state.done())
+            assert run.done(), (lanes, index)
+            counts.add(run.count)
+        assert len(counts) == 1, (lanes, index, counts)
+        entries = list(batch_entries) + [0xFF] * (3 - len(batch_entries))
+        rows.append(f"{lanes:02x}{kind:02x}{x1_entry:02x}{entries[0]:02x}{entries[1]:02x}{entries[2]:02x}"
+                    f"{hold_1x:04x}{hold_do:04x}{limit_1x:04x}{limits[0]:04x}{limits[-1]:04x}"
+                    f"{settle:04x}{delta & 0xFFFF:04x}{settle2:04x}{PUSH_AFTER:04x}{counts.pop():02x}")
+    return rows
+
+
 def write_lines(name, lines):
     path = os.path.join(CASES, name)
     with open(path, "w") as handle:
@@ -183,7 +288,12 @@
                     f"{lanes:02x}{task.window_start & 0xFFFF:04x}{task.window:04x}{task.coherent:04x}"
                     f"{task.rounds:02x}{int(write_time):04x}{t0:04x}{int(paced):02x}")
     write_lines("start_rules.hex", rule_lines)
-    print(f"{len(configs)} configurations, {len(expect_lines)} expected peaks, {len(rule_lines)} start rules")
+
+    # preemption scenarios
+    scenario_lines = [row for lanes in (24, 32, 40) for row in preempt_scenarios(lanes)]
+    write_lines("preempts.hex", scenario_lines)
+    print(f"{len(configs)} configurations, {len(expect_lines)} expected peaks, {len(rule_lines)} start rules, "
+          f"{len(scenario_lines)} preemption scenarios")
 
 
 if __name__ == "__main__":
diff -ruN a/model/srch_model.py b/model/srch_model.py
--- a/model/srch_model.py	2026-12-21 11:22:52.363564830 +0000
+++ b/model/srch_model.py	2026-12-21 11:25:07.891507074 +0000
@@ -251,6 +251,169 @@
     return nseg * task.coherent / (96 * task.coherent)
 
 
+# preemption count
+
+COUNT_MODULUS = 2 ** 32
+PREFILL_CYCLES = 24
+
+
+def ready_limit(high):
+    """Write time from which every word holding a sample below high is complete."""
+    return 4 * (-(-high // 4))
+
+
+def pass_limit(task, t0, round_index, segment, lanes):
+    begin = round_starts(task, t0)[round_index]
+    return ready_limit(pass_high(task, begin, segment, lanes))
+
+
+def round_limit(batch, b0, round_index, lanes):
+    begin = HALF_SLOT * (b0 + round_index) + BURST_OFFSET
+    return ready_limit(max(round_high(task, begin, lanes) for task in batch if round_index < task.rounds))
+
+
+class Stream:
+    """Write time W of one system by cycle, from holds and feeds of one sample every period cycles."""
+
+    def __init__(self, value):
+        self.steps = [(0, value, value, 1)]
+
+    def feed(self, at, target, period=1):
+        self.steps.append((at, self.value(at), target, period))
+        return self
+
+    def value(self, cycle):
+        for at, start, target, period in reversed(self.steps):
+            if cycle >= at:
+                if target <= start:
+                    return start
+                return min(target, start + (cycle - at + period - 1) // period)
+        return self.steps[0][1]
+
+    def reached(self, target):
+        """First cycle in which W is at least target, or None."""
+        for k, (at, start, last, period) in enumerate(self.steps):
+            end = self.steps[k + 1][0] if k + 1 < len(self.steps) else None
+            if start >= target:
+                return at
+            if last >= target:
+                cycle = at + (target - start - 1) * period + 1
+                if end is None or cycle < end:
+                    return cycle
+        return None
+
+
+class Dispatcher:
+    """Hand-over of one 1x task's passes and one EV-DO batch's rounds to the array, a cycle at a time.
+
+    W values are those in force during the cycle, and a task is in flight from its admit cycle.
+    """
+
+    def __init__(self, lanes, x1=None, t0=0, x1_admit=0, batch=(), b0=0, batch_admit=0, count=0,
+                 prefill=PREFILL_CYCLES):
+        self.lanes = lanes
+        self.count = count
+        self.prefill = prefill
+        self.x1_limits = []
+        self.x1_coherent = 0
+        if x1 is not None:
+            self.x1_coherent = x1.coherent
+            for r in range(x1.rounds):
+                for s in range(segments(x1.window, lanes)):
+                    self.x1_limits.append(pass_limit(x1, t0, r, s, lanes))
+        self.x1_admit = x1_admit if x1 is not None else None
+        self.x1_next = 0
+        self.x1_last_accepted = None
+        self.rounds = []
+        if batch:
+            for r in range(max(task.rounds for task in batch)):
+                passes = sum(segments(task.window, lanes) for task in batch if r < task.rounds)
+                self.rounds.append((round_limit(batch, b0, r, lanes), passes))
+        self.batch_admit = batch_admit
+        self.round = 0
+        self.round_loaded = 0
+        self.descriptor = None
+        self.pending = None
+        self.running_end = None
+        self.loads = []
+        self.history = []
+        self.last_busy = 0
+
+    def x1_in_flight(self, cycle):
+        if self.x1_admit is None or cycle < self.x1_admit:
+            return False
+        return self.x1_last_accepted is None or cycle <= self.x1_last_accepted
+
+    def idle(self):
+        return self.pending is None and self.running_end is None
+
+    def done(self):
+        return self.round >= len(self.rounds) and self.x1_next >= len(self.x1_limits) and \
+            self.descriptor is None and self.idle()
+
+    def step(self, cycle, w_1x, w_do):
+        self.history.append(self.count)
+
+        # array: the running pass ends, the accepted one starts
+        if self.running_end is not None and cycle >= self.running_end:
+            self.running_end = None
+        if self.pending is not None and self.running_end is None and cycle >= self.pending[1]:
+            self.running_end = self.pending[1] + self.pending[0]
+            self.pending = None
+        if not self.idle():
+            self.last_busy = cycle
+
+        # the array takes a full descriptor whose pass has its data
+        accepted = False
+        if self.descriptor is not None and self.pending is None:
+            kind, index = self.descriptor
+            if kind == "do" or w_1x >= self.x1_limits[index]:
+                cycles = 96 if kind == "do" else self.x1_coherent
+                start = cycle + 1 + self.prefill
+                if self.running_end is not None:
+                    start = max(self.running_end, start)
+                self.pending = (cycles, start)
+                if kind == "x1" and index == len(self.x1_limits) - 1:
+                    self.x1_last_accepted = cycle
+                self.descriptor = None
+                accepted = True
+        if accepted:
+            return
+
+        # the descriptor loads when empty or holding a 1x pass that waits for its samples
+        waiting = self.descriptor is not None and self.descriptor[0] == "x1" and \
+            w_1x < self.x1_limits[self.descriptor[1]]
+        if self.descriptor is not None and not waiting:
+            return
+        if self.round < len(self.rounds) and cycle >= self.batch_admit and w_do >= self.rounds[self.round][0]:
+            if waiting:
+                self.x1_next = self.descriptor[1]
+            if self.round_loaded == 0:
+                counted = self.x1_in_flight(cycle)
+                self.loads.append((cycle, self.round, counted))
+                if counted:
+                    self.count = (self.count + 1) % COUNT_MODULUS
+            self.descriptor = ("do", self.round)
+            self.round_loaded += 1
+            if self.round_loaded == self.rounds[self.round][1]:
+                self.round += 1
+                self.round_loaded = 0
+        elif self.descriptor is None and self.x1_in_flight(cycle) and self.x1_next < len(self.x1_limits):
+            self.descriptor = ("x1", self.x1_next)
+            self.x1_next += 1
+
+    def run(self, stream_1x, stream_do, first, last, until=None):
+        for cycle in range(first, last):
+            self.step(cycle, stream_1x.value(cycle), stream_do.value(cycle))
+            if until is not None and until(self, cycle):
+                break
+        return self
+
+    def read(self, cycle):
+        """PREEMPTS as a read sees it when the core takes the read data in this cycle."""
+        return self.history[cycle] if cycle < len(self.history) else self.count
+
+
 # stimulus
 
 def make_stream(system, pilots, seed, length=PN_PERIOD, noise=1.6, zero_span=None):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-21 11:22:52.363617101 +0000
+++ b/model/test_model.py	2026-12-21 11:24:10.764276257 +0000
@@ -141,5 +141,81 @@
         self.assertEqual(low, 311 | (0x300 << 16))
 
 
+
+class PreemptCount(unittest.TestCase):
+    # one-segment 1x task of two passes at t0 = 0: its passes need W 124 and 220
+    X1 = m.Task(0, 0, 0, 24, 48, 2)
+    # an EV-DO round of burst 0 needs W 1,148, and with the two-segment task 1,164, then 3,212
+    DO = m.Task(1, 0, 0, 24, 96, 1)
+    DO_TWO = m.Task(1, 5, -8, 40, 96, 2)
+
+    def run_case(self, x1_feed, do_feed, x1_admit=0, batch=None, count=0, cycles=1200):
+        batch = batch or [self.DO]
+        limit = m.round_limit(batch, 0, 0, 24)
+        dispatcher = m.Dispatcher(24, self.X1, 0, x1_admit, batch, 0, 0, count)
+        stream_1x = m.Stream(219).feed(x1_feed, 220)
+        stream_do = m.Stream(limit - 1).feed(do_feed, limit)
+        return dispatcher.run(stream_1x, stream_do, 0, cycles)
+
+    def test_limits(self):
+        self.assertEqual(m.pass_limit(self.X1, 0, 0, 0, 24), 124)
+        self.assertEqual(m.pass_limit(self.X1, 0, 1, 0, 24), 220)
+        self.assertEqual(m.round_limit([self.DO], 0, 0, 24), 1148)
+        self.assertEqual(m.round_limit([self.DO, self.DO_TWO], 0, 0, 24), 1164)
+        self.assertEqual(m.round_limit([self.DO, self.DO_TWO], 0, 1, 24), 3212)
+
+    def test_stream(self):
+        stream = m.Stream(10).feed(5, 14, 2)
+        self.assertEqual([stream.value(c) for c in range(3, 16)], [10, 10, 10, 11, 11, 12, 12, 13, 13, 14, 14, 14, 14])
+        self.assertEqual(stream.reached(12), 8)
+        self.assertEqual(stream.reached(10), 0)
+        self.assertIsNone(stream.reached(15))
+
+    def test_boundary_at_last_pass(self):
+        # both final samples at one edge: the array takes the 1x last pass, the round loads a cycle later
+        dispatcher = self.run_case(400, 400)
+        self.assertEqual(dispatcher.x1_last_accepted, 401)
+        self.assertEqual(dispatcher.loads, [(402, 0, False)])
+        self.assertEqual(dispatcher.count, 0)
+
+    def test_displaces_waiting_last_pass(self):
+        dispatcher = self.run_case(400, 399)
+        self.assertEqual(dispatcher.loads, [(400, 0, True)])
+        self.assertEqual(dispatcher.count, 1)
+        self.assertGreater(dispatcher.x1_last_accepted, 401)
+
+    def test_after_last_pass(self):
+        dispatcher = self.run_case(400, 401)
+        self.assertEqual(dispatcher.loads, [(402, 0, False)])
+        self.assertEqual(dispatcher.count, 0)
+
+    def test_no_task_in_flight(self):
+        # the round loads in cycle 301 and the 1x task comes in flight during the round or at its edge
+        for admit, counted in ((303, 0), (302, 0), (301, 1)):
+            dispatcher = self.run_case(1000, 300, x1_admit=admit)
+            self.assertEqual(dispatcher.loads[0][0], 301)
+            self.assertEqual(dispatcher.count, counted)
+
+    def test_several_tasks_count_once(self):
+        dispatcher = self.run_case(1000, 300, batch=[self.DO, self.DO_TWO, self.DO])
+        self.assertEqual(dispatcher.count, 1)
+        self.assertEqual(len(dispatcher.loads), 1)
+
+    def test_rounds_judged_alone(self):
+        batch = [self.DO, self.DO_TWO]
+        stream_do = m.Stream(1163).feed(300, 3212)
+        held = m.Dispatcher(24, self.X1, 0, 0, batch, 0, 0).run(m.Stream(219).feed(5000, 220), stream_do, 0, 6000)
+        self.assertEqual([counted for _, _, counted in held.loads], [True, True])
+        self.assertEqual(held.count, 2)
+        released = m.Dispatcher(24, self.X1, 0, 0, batch, 0, 0).run(m.Stream(219).feed(800, 220), stream_do, 0, 6000)
+        self.assertEqual([counted for _, _, counted in released.loads], [True, False])
+
+    def test_read_and_wrap(self):
+        dispatcher = self.run_case(1000, 300, count=m.COUNT_MODULUS - 1)
+        self.assertEqual(dispatcher.read(301), m.COUNT_MODULUS - 1)
+        self.assertEqual(dispatcher.read(302), 0)
+        self.assertEqual(dispatcher.count, 0)
+
+
 if __name__ == "__main__":
     unittest.main()
