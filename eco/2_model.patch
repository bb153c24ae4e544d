diff -ruN -x __pycache__ a/model/NOTES.txt b/model/NOTES.txt
--- a/model/NOTES.txt
+++ b/model/NOTES.txt
@@ -7,7 +7,7 @@
 
 Running
 
-  python3 model/gen_cases.py [run ...]     writes tests/cases/<run>/ (all runs, about 30 s)
+  python3 model/gen_cases.py [run ...]     writes tests/cases/<run>/ (all runs, about 70 s)
   python3 model/detector_gain.py           prints the gain table and writes model/detector_gain.txt
   python3 -m unittest discover model        known-answer tests (or python3 model/test_model.py)
 
@@ -113,3 +113,25 @@
     change.
 22. The placeholder GAIN 0x00800 applies less than half of the correction with
     the weights 0x201 at the nominal signal level.
+
+Status register (release 1.2)
+
+23. STATUS at 0x10 reads SET_BUSY in bit 0 and zeros above it. SET_BUSY is
+    the OR of the pending flag, the synchronized set wanted level, the request
+    and the synchronized acknowledge, as they stand before the answering edge.
+    A write to 0x10 is an error, so it changes no register and makes no send
+    due.
+24. After a core reset SET_BUSY rises only once set wanted has passed the APB
+    synchronizer. With nothing else due, reads answered at the first two APB
+    edges after the hub is first held in reset return 0 while the core already
+    runs the reset set. A core reset that takes hold just after the edge at
+    which the acknowledge's synchronizer samples its fall gives one such read,
+    at the second edge. Run status_lag reads both edges and the case at the
+    end of a handshake.
+25. A poll is an operation of the case generator that reads an address until
+    it returns a given value, so the number of STATUS reads in a case comes
+    from the model. The generator fails a run in which a poll reads 0 while
+    the model's core runs another set than the committed one.
+26. Runs status_handshake and status_lag place each reset on a model run of
+    the events before it, so that it lands in the intended phase of the
+    handshake. The generator fails a run whose reset missed its phase.
diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -109,16 +109,41 @@
         self.info = list(notes or [])
         self.det_symbols = det_symbols
         self.offsets = []
+        self.states = []
         self.problems = []
 
     def simulate(self):
         def trace(tracker, j):
             self.offsets.append(tracker.broadcast)
+            self.states.append(HandshakeState(tracker))
 
         result = tm.simulate(self.stim, self.operations, self.det_symbols, trace=trace)
         self.tracker, self.master, self.core_expect, self.apb_stim, self.apb_expect = result
         return self
 
+    def state_before_apb_edge(self, i):
+        return self.states[(tm.apb_edge_time(i) - tm.core_edge_time(0) - 1) // tm.CORE_PERIOD_PS]
+
+    def status_reads(self):
+        reads = []
+        for i, op, *data in self.master.log:
+            if op[0] in ("read", "poll") and op[1] == tm.ADDR_STATUS:
+                reads.append((i - 1, self.apb_expect[i - 1][2]))
+        return reads
+
+    # a poll that reads 0 must find the core running the committed set
+    def check_polls(self):
+        lines = []
+        for i, op, *data in self.master.log:
+            if op[0] != "poll" or data[0] != 0:
+                continue
+            state = self.state_before_apb_edge(i - 1)
+            runs_committed = state.core_set == state.committed_set
+            lines.append("status_zero answered at edge %d core runs the committed set %d" % (i - 1, runs_committed))
+            if not runs_committed:
+                self.problems.append("STATUS read 0 at apb edge %d while the core runs another set" % (i - 1))
+        return lines
+
     def offset_for_word(self, w):
         j = w + 64
         return tm.to_signed(self.offsets[j], 7) if 0 <= j < len(self.offsets) and self.offsets[j] is not None else None
@@ -177,9 +202,11 @@
         for j, values, changed in self.tracker.set_events:
             info.append("set_taken edge %d bypass %d window %d gain 0x%05x det_gain 0x%03x clear %d"
                         % ((j,) + tuple(values) + (int(bool(changed)),)))
-        for i, op in self.master.log:
+        for i, op, *data in self.master.log:
             if op[0] == "write":
                 info.append("apb_write_done edge %d addr 0x%02x data 0x%08x" % (i, op[1], op[2]))
+            elif op[0] == "poll":
+                info.append("apb_poll_done edge %d addr 0x%02x data 0x%08x" % (i, op[1], data[0]))
             else:
                 info.append("apb_read_done edge %d addr 0x%02x" % (i, op[1]))
         info.extend(self.info)
@@ -190,6 +217,18 @@
         return problems + self.problems
 
 
+class HandshakeState:
+    # apb and core side of the set handshake after one core edge
+    def __init__(self, tracker):
+        self.hub_held = tracker.hub_reset_copy == 0
+        self.apb_held = tracker.apb_sync[1] == 0
+        self.request = tracker.request
+        self.acknowledge = tracker.acknowledge
+        self.acknowledge_sync = tracker.acknowledge_sync[1]
+        self.core_set = tracker.core_set
+        self.committed_set = tracker.committed_set
+
+
 def apb_reset_edges(apb_stim):
     history = [None, None]
     flags = []
@@ -502,8 +541,224 @@
     return ["offset_held %d/64 words %d from %d" % (tau, count, first) for tau, first, count in seen if count >= 8]
 
 
+# status register runs
+
+def poll_status():
+    return ("poll", tm.ADDR_STATUS, 0)
+
+
+def at_apb(i, *operations):
+    return [("until", tm.apb_edge_time(i))] + list(operations)
+
+
+def run_status_poll():
+    length = 1200
+    source, _ = jitter_source(1001, 0.2, 300)
+    gain48, notes = tracking_gain(tm.RESET_DET_GAIN, 48)
+    gain16 = (tm.to_signed(gain48, 20) * 3) & 0xFFFFF
+    stim = Stimulus(length, 1001, source)
+    stim.set_valid(TRAFFIC_START, length)
+    operations = program((tm.ADDR_GAIN, gain48), (tm.ADDR_CTRL, 0)) + [poll_status()]
+    operations += at(450, write(tm.ADDR_WINDOW, 16), write(tm.ADDR_GAIN, gain16), write(tm.ADDR_CTRL, 0), poll_status())
+    operations += at(700, write(tm.ADDR_CTRL, 1), poll_status())
+    operations += at(900, write(tm.ADDR_WINDOW, 48), write(tm.ADDR_GAIN, gain48), write(tm.ADDR_CTRL, 0),
+                     write(tm.ADDR_CTRL, 0), poll_status())
+    operations += at(1100, *read_all())
+    notes.append("STATUS polled after each CTRL write until it reads 0: window 16 with gain x3 near edge 450,"
+                 " bypass near 700, window 48 with two CTRL writes near 900")
+    run = Run("status_poll", "STATUS polled until 0 after every CTRL write, tracking jitter", stim.build(),
+              operations, stim.rst_n, notes).simulate()
+    run.info.extend(run.check_polls())
+    return run
+
+
+def run_status_release():
+    length = 1100
+    source, _ = jitter_source(1101, 0.15, 300)
+    stim = Stimulus(length, 1101, source)
+    stim.set_valid(TRAFFIC_START, length)
+    reset_first, reset_count = 420, 24
+    stim.core_reset(reset_first, reset_count)
+    release = reset_first + reset_count
+    operations = [("reset", APB_RESET_EDGES), read(tm.ADDR_STATUS), poll_status()]
+    operations += [write(tm.ADDR_WINDOW, 24), write(tm.ADDR_GAIN, 0x00c00), write(tm.ADDR_DET_GAIN, 0x023),
+                   write(tm.ADDR_CTRL, 1), poll_status()]
+    operations += at(release + 2, read(tm.ADDR_STATUS), poll_status())
+    operations += at(700, ("reset", 3), read(tm.ADDR_STATUS), poll_status())
+    operations += at(760, write(tm.ADDR_CTRL, 0), poll_status())
+    operations += at(950, *read_all())
+    notes = ["core_reset low edges %d to %d, the hub runs from edge %d" % (reset_first, release - 1, release + 2),
+             "STATUS read in the first answering cycle after the power-up resets, after the core reset and after"
+             " an apb reset near edge 700, then polled until 0"]
+    run = Run("status_release", "STATUS read at once after each reset ends, non-default set with bypass before"
+              " the resets", stim.build(), operations, stim.rst_n, notes).simulate()
+    run.info.extend(run.check_polls())
+    return run
+
+
+def ctrl_write_edges(run):
+    return [i for i, op, *data in run.master.log if op[0] == "write" and op[1] == tm.ADDR_CTRL]
+
+
+def send_edge(run, after):
+    for i in range(after + 1, len(run.apb_stim) - 1):
+        if run.state_before_apb_edge(i).request == 0 and run.state_before_apb_edge(i + 1).request == 1:
+            return i
+    raise ValueError("no send after apb edge %d" % after)
+
+
+def capture_edge(run, send):
+    return min(j for j, _, _ in run.tracker.set_events if tm.core_edge_time(j) > tm.apb_edge_time(send))
+
+
+def first_core_edge_after(i):
+    return (tm.apb_edge_time(i) - tm.core_edge_time(0)) // tm.CORE_PERIOD_PS + 1
+
+
+def run_status_handshake():
+    # each reset is placed on a model run of the events before it, so that it
+    # lands in the intended phase of the handshake that its CTRL write starts
+    length = 1500
+    seed = 1201
+    source, _ = jitter_source(seed, 0.2, 300)
+    gain48, notes = tracking_gain(tm.RESET_DET_GAIN, 48)
+    gain16 = (tm.to_signed(gain48, 20) * 3) & 0xFFFFF
+    gain32 = (tm.to_signed(gain48, 20) * 3 // 2) & 0xFFFFF
+    stim = Stimulus(length, seed, source)
+    stim.set_valid(TRAFFIC_START, length)
+    operations = program((tm.ADDR_WINDOW, 16), (tm.ADDR_GAIN, gain16), (tm.ADDR_CTRL, 0)) + [poll_status()]
+    core_events = []
+
+    def pilot():
+        return Run("status_handshake", "", stim.build(), operations, stim.rst_n).simulate()
+
+    # core reset with the request high and the acknowledge low
+    operations += at(330, write(tm.ADDR_WINDOW, 32), write(tm.ADDR_GAIN, gain32), write(tm.ADDR_CTRL, 0))
+    run = pilot()
+    capture = capture_edge(run, send_edge(run, ctrl_write_edges(run)[-1]))
+    stim.core_reset(capture - 2, 4)
+    core_events.append((capture, "request 1 acknowledge 0"))
+    operations += [poll_status()] + read_all()
+
+    # core reset with the request and the acknowledge high, after the apb side has seen the acknowledge
+    operations += at(600, write(tm.ADDR_CTRL, 1))
+    run = pilot()
+    send = send_edge(run, ctrl_write_edges(run)[-1])
+    held = first_core_edge_after(send + 2)
+    stim.core_reset(held - 2, 8)
+    core_events.append((held, "request 1 acknowledge 1"))
+    operations += [poll_status()]
+
+    # apb reset with the request high, before its synchronized acknowledge
+    operations += at(850, write(tm.ADDR_WINDOW, 16), write(tm.ADDR_GAIN, gain16), write(tm.ADDR_CTRL, 0),
+                     ("reset", 3), poll_status())
+    operations += read_all()
+
+    # apb reset after the request has fallen, with the synchronized acknowledge high
+    operations += at(1120, write(tm.ADDR_WINDOW, 24), write(tm.ADDR_CTRL, 0))
+    run = pilot()
+    send = send_edge(run, ctrl_write_edges(run)[-1])
+    operations += at_apb(send + 2, ("reset", 3), poll_status())
+    operations += read_all()
+
+    run = Run("status_handshake", "each reset alone in mid-handshake, STATUS polled until 0 after it",
+              stim.build(), operations, stim.rst_n, notes).simulate()
+    for edge, expected in core_events:
+        state = run.states[edge - 1]
+        seen = "request %d acknowledge %d" % (state.request, state.acknowledge)
+        run.info.append("core_reset holds the hub from edge %d with %s" % (edge, seen))
+        if not run.states[edge].hub_held or run.states[edge - 1].hub_held or seen != expected:
+            run.problems.append("core reset at edge %d missed its phase: %s" % (edge, seen))
+    apb_events = []
+    for i in range(2 * APB_RESET_EDGES, len(run.apb_stim)):
+        state = run.state_before_apb_edge(i)
+        if state.apb_held and not run.state_before_apb_edge(i - 1).apb_held:
+            seen = "request %d acknowledge_sync %d" % (state.request, state.acknowledge_sync)
+            run.info.append("apb_reset holds from edge %d with %s" % (i, seen))
+            apb_events.append(seen)
+    if apb_events != ["request 1 acknowledge_sync 0", "request 0 acknowledge_sync 1"]:
+        run.problems.append("apb resets missed their phases: %s" % ", ".join(apb_events))
+    run.info.extend(run.check_polls())
+    return run
+
+
+def run_status_lag():
+    # back-to-back reads answer every second apb edge, so the two short resets
+    # are read on opposite edges around the point where set wanted has passed
+    # its synchronizer
+    length = 1300
+    seed = 1301
+    source, _ = jitter_source(seed, 0.2, 300)
+    gain, notes = tracking_gain(tm.RESET_DET_GAIN, 48)
+    stim = Stimulus(length, seed, source)
+    stim.set_valid(TRAFFIC_START, length)
+    operations = program((tm.ADDR_GAIN, gain), (tm.ADDR_CTRL, 1)) + [poll_status()]
+    reads = [read(tm.ADDR_STATUS)] * 8
+    lag_edges = []
+
+    # short core resets that take hold just before apb edge 36 and 61, read on the first and on the second
+    # edge after the core has taken the reset set
+    for first_lag_edge, second in ((36, 0), (61, 1)):
+        held = first_core_edge_after(first_lag_edge - 1)
+        stim.core_reset(held - 2, 4)
+        operations += at_apb(first_lag_edge - 6 + second, *reads) + [poll_status()]
+        lag_edges.append((held, first_lag_edge + second))
+
+    # core reset at the end of a handshake, taking hold between the edge at which the synchronized
+    # acknowledge falls and the edge at which set wanted reaches the synchronizer
+    operations += at(850, write(tm.ADDR_CTRL, 1))
+    run = Run("status_lag", "", stim.build(), operations, stim.rst_n).simulate()
+    send = send_edge(run, ctrl_write_edges(run)[-1])
+    acknowledge_fall = next(j for j in range(capture_edge(run, send), length) if not run.states[j].acknowledge)
+    sampled = next(i for i in range(send, len(run.apb_stim)) if tm.apb_edge_time(i) > tm.core_edge_time(acknowledge_fall))
+    held = first_core_edge_after(sampled)
+    stim.core_reset(held - 2, 4)
+    operations += at_apb(sampled - 4, *reads[:6]) + [poll_status()]
+    lag_edges.append((held, sampled + 2))
+    operations += at(1200, *read_all())
+
+    run = Run("status_lag", "short core resets after STATUS has read 0 with bypass set, STATUS read at every apb"
+              " edge around each, the last at the end of a handshake", stim.build(), operations, stim.rst_n,
+              notes).simulate()
+    answers = dict(run.status_reads())
+    for held, edge in lag_edges:
+        state = run.state_before_apb_edge(edge)
+        line = "status_lag core reset holds the hub from edge %d, reads answered at apb edge %d and %d give %s and %s" % (
+            held, edge, edge + 2, answers.get(edge), answers.get(edge + 2))
+        run.info.append(line)
+        if answers.get(edge) != 0 or state.core_set != tm.RESET_SET or state.committed_set == tm.RESET_SET:
+            run.problems.append("no lagging read: " + line)
+        if answers.get(edge + 2) != 1:
+            run.problems.append("lag lasts too long: " + line)
+    run.info.extend(run.check_polls())
+    return run
+
+
+def run_status_write():
+    length = 900
+    source, _ = jitter_source(1401, 0.15, 300)
+    gain, notes = tracking_gain(tm.RESET_DET_GAIN, 24)
+    stim = Stimulus(length, 1401, source)
+    stim.set_valid(TRAFFIC_START, length)
+    operations = program((tm.ADDR_WINDOW, 24), (tm.ADDR_GAIN, gain), (tm.ADDR_CTRL, 0)) + [poll_status()]
+    operations += at(300, write(tm.ADDR_STATUS, 0), read(tm.ADDR_STATUS), write(tm.ADDR_STATUS, 1),
+                     read(tm.ADDR_STATUS), write(tm.ADDR_STATUS, 0xffffffff), read(tm.ADDR_STATUS),
+                     write(tm.ADDR_STATUS, 0x10), *read_all())
+    operations += at(500, write(tm.ADDR_WINDOW, 12), write(tm.ADDR_CTRL, 1), write(tm.ADDR_STATUS, 0),
+                     read(tm.ADDR_STATUS), write(tm.ADDR_STATUS, 0xfffffffe), poll_status())
+    operations += at(700, write(tm.ADDR_STATUS, 0x30), *read_all())
+    operations += [read(tm.ADDR_STATUS)]
+    notes.append("STATUS written with 0, 1, all ones and 0x10 while no set is due near edge 300, with 0 and"
+                 " 0xfffffffe while the set of a CTRL write is in flight near edge 500, and with 0x30 near edge 700")
+    run = Run("status_write", "writes to STATUS answered with an error, with no change to the registers or the core",
+              stim.build(), operations, stim.rst_n, notes).simulate()
+    run.info.extend(run.check_polls())
+    return run
+
+
 RUNS = ("workload", "jitter", "jitter_dgd", "jitter_rotated", "bypass", "sets", "gaps", "core_reset", "apb_reset",
-        "apb_errors", "boundary", "handshake")
+        "apb_errors", "boundary", "handshake", "status_poll", "status_release", "status_handshake", "status_lag",
+        "status_write")
 
 
 def make(name):
@@ -525,7 +780,7 @@
             run.info.extend(held_offsets(run))
         problems = run.write()
         status = "ok" if not problems else "FAILED %d, first: %s" % (len(problems), problems[0])
-        print("%-14s cycles %5d  apb %4d  %s" % (name, len(run.stim), len(run.apb_stim), status))
+        print("%-16s cycles %5d  apb %4d  %s" % (name, len(run.stim), len(run.apb_stim), status))
         failures += bool(problems)
     return 1 if failures else 0
 
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -201,5 +201,69 @@
         self.assertEqual(tracker.core_set, tm.RESET_SET)
 
 
+class StatusTest(unittest.TestCase):
+    def run_model(self, operations, resets=((0, 40),), length=500):
+        stim = []
+        for j in range(length):
+            rst_n = 0 if any(first <= j < last for first, last in resets) else 1
+            stim.append((rst_n, 0, impulse_word(False)))
+        held = []
+        result = tm.simulate(stim, operations, trace=lambda tracker, j: held.append(tracker.hub_reset_copy == 0))
+        return result + (held,)
+
+    def answers(self, master, apb_expect, kind):
+        return [(i - 1, apb_expect[i - 1][2]) for i, op, *_ in master.log if op[0] == kind]
+
+    def test_decode(self):
+        self.assertFalse(tm.transfer_error(0, tm.ADDR_STATUS, 0))
+        self.assertTrue(tm.transfer_error(1, tm.ADDR_STATUS, 0))
+        self.assertTrue(tm.transfer_error(1, tm.ADDR_STATUS, 1))
+        self.assertTrue(tm.transfer_error(0, 0x14, 0))
+
+    def test_reset_value(self):
+        _, master, _, _, apb_expect, _ = self.run_model([("reset", 3), ("read", tm.ADDR_STATUS)])
+        self.assertEqual(self.answers(master, apb_expect, "read"), [(5, 1)])
+        self.assertEqual(apb_expect[5], (1, 0, 1))
+
+    def test_poll_after_ctrl_write(self):
+        operations = [("reset", 3), ("poll", tm.ADDR_STATUS, 0), ("write", tm.ADDR_WINDOW, 16),
+                      ("write", tm.ADDR_CTRL, 1), ("poll", tm.ADDR_STATUS, 0)]
+        tracker, master, _, _, apb_expect, _ = self.run_model(operations)
+        ctrl = [i for i, op, *_ in master.log if op[:2] == ("write", tm.ADDR_CTRL)][0]
+        polls = [(i, data) for i, data in self.answers(master, apb_expect, "poll") if i > ctrl]
+        # a send takes one edge, the acknowledge two edges each way through its synchronizer
+        self.assertEqual(polls, [(ctrl + 1, 1), (ctrl + 3, 1), (ctrl + 5, 1), (ctrl + 7, 0)])
+        taken = tracker.set_events[-1]
+        self.assertEqual(taken[1], (1, 16, tm.RESET_GAIN, tm.RESET_DET_GAIN))
+        self.assertLess(tm.core_edge_time(taken[0]), tm.apb_edge_time(ctrl + 7))
+
+    def test_write_changes_nothing(self):
+        operations = [("reset", 3), ("poll", tm.ADDR_STATUS, 0), ("write", tm.ADDR_STATUS, 0xffffffff),
+                      ("write", tm.ADDR_STATUS, 0), ("read", tm.ADDR_STATUS)]
+        tracker, master, _, _, apb_expect, _ = self.run_model(operations)
+        sets_taken = len(tracker.set_events)
+        for i, op, *_ in master.log[-3:-1]:
+            self.assertEqual(apb_expect[i - 1], (1, 1, 0))
+        self.assertEqual(self.answers(master, apb_expect, "read"), [(master.log[-1][0] - 1, 0)])
+        self.assertEqual((tracker.apb_set, tracker.committed_set, tracker.send_pending), (tm.RESET_SET, tm.RESET_SET, 0))
+        self.assertEqual(len(tracker.set_events), sets_taken)
+
+    def test_lag_after_short_core_reset(self):
+        # back-to-back reads answer every second edge, so the edges around the
+        # reset are read in two runs one edge apart
+        resets = ((0, 40), (300, 304))
+        first_held = 302
+        lag_edge = min(i for i in range(100) if tm.apb_edge_time(i) > tm.core_edge_time(first_held))
+        seen = {}
+        for start in (lag_edge - 6, lag_edge - 5):
+            operations = [("reset", 3), ("write", tm.ADDR_CTRL, 1), ("poll", tm.ADDR_STATUS, 0),
+                          ("until", tm.apb_edge_time(start))] + [("read", tm.ADDR_STATUS)] * 6
+            tracker, master, _, _, apb_expect, held = self.run_model(operations, resets)
+            self.assertEqual(held.index(True, 100), first_held)
+            seen.update(self.answers(master, apb_expect, "read"))
+        expected = {lag_edge + k: 0 if k < 2 else 1 for k in range(-6, 6)}
+        self.assertEqual(seen, expected)
+
+
 if __name__ == "__main__":
     unittest.main()
diff -ruN -x __pycache__ a/model/tracker_model.py b/model/tracker_model.py
--- a/model/tracker_model.py
+++ b/model/tracker_model.py
@@ -21,6 +21,7 @@
 ADDR_WINDOW = 0x04
 ADDR_GAIN = 0x08
 ADDR_DET_GAIN = 0x0C
+ADDR_STATUS = 0x10
 
 RESET_BYPASS = 0
 RESET_WINDOW = 48
@@ -612,7 +613,8 @@
             error = transfer_error(pwrite, paddr, pwdata)
             new["pready"] = 1
             new["pslverr"] = 1 if error else 0
-            new["prdata"] = 0 if pwrite or error else register_value(self.apb_set, paddr)
+            # SET_BUSY as it stands before this edge
+            new["prdata"] = 0 if pwrite or error else register_value(self.apb_set, self.set_busy(), paddr)
 
         # a send carries the committed set as it stood before this edge
         idle = not self.request and not self.acknowledge_sync[1]
@@ -626,6 +628,9 @@
         else:
             new["request"] = 0 if self.acknowledge_sync[1] else self.request
 
+    def set_busy(self):
+        return int(bool(self.send_pending or self.wanted_sync[1] or self.request or self.acknowledge_sync[1]))
+
     # outputs
 
     def core_outputs(self):
@@ -638,14 +643,16 @@
 
 
 def transfer_error(pwrite, paddr, pwdata):
-    if paddr not in (ADDR_CTRL, ADDR_WINDOW, ADDR_GAIN, ADDR_DET_GAIN):
+    if paddr not in (ADDR_CTRL, ADDR_WINDOW, ADDR_GAIN, ADDR_DET_GAIN, ADDR_STATUS):
+        return True
+    if pwrite and paddr == ADDR_STATUS:
         return True
     return bool(pwrite) and paddr == ADDR_WINDOW and not 1 <= pwdata <= 48
 
 
-def register_value(register_set, paddr):
+def register_value(register_set, busy, paddr):
     bypass, length, gain, det_gain = register_set
-    return {ADDR_CTRL: bypass, ADDR_WINDOW: length, ADDR_GAIN: gain, ADDR_DET_GAIN: det_gain}[paddr]
+    return {ADDR_CTRL: bypass, ADDR_WINDOW: length, ADDR_GAIN: gain, ADDR_DET_GAIN: det_gain, ADDR_STATUS: busy}[paddr]
 
 
 class ApbMaster:
@@ -681,20 +688,26 @@
             presetn = 0 if op[-1] == "reset" else 1
             return (presetn, 1, 0 if self.phase == "setup" else 1, write, op[1], data)
 
-    def after_edge(self, i, drive, pready_before):
+    def after_edge(self, i, drive, pready_before, prdata=None):
         op = self._current()
         if op[0] == "reset":
             self.remaining -= 1
             if self.remaining == 0:
                 self.remaining = None
                 self.index += 1
-        elif op[0] in ("write", "read"):
+        elif op[0] in ("write", "read", "poll"):
             if self.phase == "setup":
                 self.phase = "access"
             elif pready_before == 1:
-                self.log.append((i, op))
                 self.phase = "setup"
-                self.index += 1
+                # a poll reads its address again until it returns the value given
+                if op[0] == "poll":
+                    self.log.append((i, op, prdata))
+                    if prdata == op[2]:
+                        self.index += 1
+                else:
+                    self.log.append((i, op))
+                    self.index += 1
 
 
 def simulate(core_stim, apb_operations, det_symbols=DET_SYMBOLS, period=CORE_PERIOD_PS, trace=None):
@@ -718,7 +731,7 @@
             drive = master.drive(i)
             pready_before = tracker.pready
             tracker.apb_edge(*drive)
-            master.after_edge(i, drive, pready_before)
+            master.after_edge(i, drive, pready_before, tracker.prdata)
             apb_stim.append(drive)
             apb_expect.append(tracker.apb_outputs())
             i += 1
