diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-27 00:58:05.242584466 +0000
+++ b/model/make_cases.py	2026-12-27 01:38:53.417636413 +0000
@@ -1363,6 +1363,170 @@
     return case
 
 
+# Ring writes to a partition's CONTROL, the time entries of either lane, and the ring's
+# response word. The testbench drives its own ring sequences ahead of the last two cases.
+
+def partition_control(name, seed, target):
+    """Pixels and half-full cells, a ring write of 1 to CONTROL, then events beside them."""
+    case = Case(name, seed=seed, start=6000)
+    generator = case.random
+    stripes = [target] if target < 4 else list(range(4))
+    for kernel in range(case.kernels):
+        case.load_weights(kernel, random_weights(generator), target=target)
+    case.settings(decay=15, sum_shift=3, threshold=2)
+
+    # 20 events in a row of each stripe, and one more in each of its cells
+    for offset in range(20):
+        case.beat([(32 * stripe + 4 + offset, 40, generator.getrandbits(1), case.time)
+                   for stripe in stripes[:2]])
+        if len(stripes) > 2:
+            case.beat([(32 * stripe + 4 + offset, 40, generator.getrandbits(1), case.time)
+                       for stripe in stripes[2:]])
+    for stripe in stripes:
+        for cell in range(5):
+            case.beat([(32 * stripe + 4 + 4 * cell, 42, 1, case.time), None])
+    case.drain()
+
+    # The write is performed and changes nothing. A march started by it would show in STATUS
+    # at once, and in SIGNATURE, the pixels and the cells afterwards.
+    case.write(target, CONTROL, 1)
+    for stripe in stripes:
+        case.read(stripe, STATUS)
+    case.wait(5000)
+    for stripe in stripes:
+        for address in (SIGNATURE_LOW, SIGNATURE_HIGH, STATUS):
+            case.read(stripe, address)
+    case.read(TOP, TOP_STATUS)
+    case.step(5)
+    for offset in range(20):
+        for stripe in stripes:
+            case.beat([(32 * stripe + 4 + offset, 41, generator.getrandbits(1), case.time), None])
+    case.end()
+    return case
+
+
+def control_write():
+    return partition_control("control_write", seed=24, target=2)
+
+
+def control_broadcast():
+    return partition_control("control_broadcast", seed=25, target=BROADCAST)
+
+
+# Every feature leaves within this many cycles of the last beat. An entry may wait for the
+# scrub base to catch up, two passes of about 1,230 cycles each with the banks idle.
+HOLD_BOUND = 5000
+
+
+def within(case, cycles):
+    """Every expected beat so far must leave within the given cycles after the last beat."""
+    case.records[-1] |= (len(case.expected) << 16 | cycles) << 64
+
+
+def one_per_stripe(case, generator, y):
+    for stripe in range(4):
+        case.beat([(32 * stripe + 12, y, generator.getrandbits(1), case.time), None])
+
+
+def time_lanes():
+    case = Case("time_lanes", seed=26, start=30000)
+    generator = case.random
+    case.load_weights(0, random_weights(generator))
+    case.settings(sum_shift=3, threshold=1)
+
+    # After a reset the time steps 6,144 us in lane 1 of the first beat, which only stripe 1
+    # owns, and 6,144 us again in lane 0 of the next beat, in stripe 3, across the wrap of
+    # the timestamps.
+    first = case.time
+    case.beat([(70, 10, 1, first), (40, 20, 0, first + 6144)])
+    case.time = first + 12288
+    case.beat([(100, 30, 1, case.time), None])
+    one_per_stripe(case, generator, 50)
+    within(case, HOLD_BOUND)
+
+    # ev_ready comes back: more beats than the FIFO and queues hold
+    for number in range(300):
+        case.beat([(generator.randrange(128), generator.randrange(128), generator.getrandbits(1),
+                    case.time) for _ in range(2)])
+        if number % 50 == 49:
+            case.step(1)
+    within(case, HOLD_BOUND)
+    case.drain()
+
+    # the same after a BIST
+    case.bist()
+    first = case.time + 100
+    case.time = first
+    case.beat([(70, 10, 0, first), (40, 20, 1, first + 6144)])
+    case.time = first + 12288
+    case.beat([(100, 30, 0, case.time), None])
+    one_per_stripe(case, generator, 60)
+    within(case, HOLD_BOUND)
+    case.drain()
+
+    # the step in lane 0, with lane 1 of the same stripe and time
+    case.bist()
+    first = case.time + 100
+    case.time = first
+    case.beat([(70, 10, 1, first), None])
+    case.time = first + 6144
+    case.beat([(40, 20, 0, case.time), (44, 21, 1, case.time)])
+    case.time = first + 12288
+    case.beat([(100, 30, 1, case.time), None])
+    one_per_stripe(case, generator, 70)
+    within(case, HOLD_BOUND)
+    case.drain()
+
+    # the step in lane 1 beside an invalid lane 0
+    case.bist()
+    first = case.time + 100
+    case.time = first
+    case.beat([(70, 10, 1, first), None])
+    case.time = first + 6144
+    case.beat([None, (40, 20, 0, case.time)], filler=generator.getrandbits(64))
+    case.time = first + 12288
+    case.beat([(100, 30, 1, case.time), None])
+    one_per_stripe(case, generator, 80)
+    within(case, HOLD_BOUND)
+    case.drain()
+
+    # After a time beat at the start of a window of bits 14:10, stripe 1 alone runs 1,000 us
+    # ahead of the others' time before the step in lane 1, so the next entry falls 12,500 us
+    # after their last time entry.
+    case.bist()
+    first = (case.time // 1024 + 1) * 1024 + 2
+    case.time_beat(first)
+    for number in range(10):
+        case.time = first + 100 * number + 98
+        case.beat([(40 + number % 8, 90, 1, case.time), None])
+    case.time = first + 1000
+    case.beat([(48, 91, 0, case.time), (49, 92, 1, case.time + 6000)])
+    case.time = first + 12500
+    case.beat([(100, 30, 1, case.time), None])
+    one_per_stripe(case, generator, 100)
+    within(case, HOLD_BOUND)
+    case.end()
+    return case
+
+
+def ring_reset_response():
+    case = Case("ring_reset_response", seed=27, start=1000)
+    case.read(TOP, TOP_ID)
+    case.settings(threshold=1)
+    case.beat([(5, 5, 1, case.time), (37, 5, 1, case.time)])
+    case.end()
+    return case
+
+
+def ring_short_frames():
+    case = Case("ring_short_frames", seed=28, start=1000)
+    case.read(TOP, TOP_ID)
+    case.settings(threshold=1)
+    case.beat([(69, 5, 1, case.time), (101, 5, 1, case.time)])
+    case.end()
+    return case
+
+
 RUNS = {
     "workload": workload,
     "halo": halo,
@@ -1387,6 +1551,11 @@
     "mask_test_events": mask_test_events,
     "stall_flag": stall_flag,
     "stall_window": stall_window,
+    "control_write": control_write,
+    "control_broadcast": control_broadcast,
+    "time_lanes": time_lanes,
+    "ring_reset_response": ring_reset_response,
+    "ring_short_frames": ring_short_frames,
 }
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-27 00:58:05.242909744 +0000
+++ b/model/test_model.py	2026-12-27 00:59:30.188964127 +0000
@@ -244,9 +244,24 @@
     assert tse.ring_read(3, 6) == 0 and tse.ring_read(1, 0x83) == 2
 
 
+def test_partition_control_write():
+    # a ring write of 1 to a partition's CONTROL, addressed or broadcast, changes nothing
+    def run(written):
+        tse = small_model(threshold=2)
+        tse.beat(lane(70, 40, 1, 100))
+        if written:
+            tse.ring_write(2, 0x84, 1)
+            tse.ring_write(4, 0x84, 0xFFFF)
+        return tse, tse.beat(lane(71, 40, 0, 105))
+
+    tse, beats = run(True)
+    assert beats and beats == run(False)[1]
+    assert [tse.ring_read(2, address) for address in (0x84, 0x85, 0x86, 0x87)] == [0, 2, 0, 0]
+
+
 def test_mask_registers():
     tse = model.Model(kernels=8)
-    assert tse.ring_read(5, 0x05) == 0x0003 and tse.ring_read(5, 0x06) == 0
+    assert tse.ring_read(5, 0x05) == 0x0004 and tse.ring_read(5, 0x06) == 0
     assert [tse.ring_read(5, address) for address in range(0x08, 0x0C)] == [0, 0, 0, 0]
     tse.ring_write(5, 0x05, 0xFFFF)
     tse.ring_write(5, 0x08, 0xFFFF)
@@ -254,7 +269,7 @@
     tse.ring_write(5, 0x0C, 0xFFFF)
     tse.ring_write(5, 0x06, 0xFFFF)
     tse.ring_write(4, 0x09, 0x1234)
-    assert tse.ring_read(5, 0x05) == 0x0003 and tse.ring_read(5, 0x06) == 0
+    assert tse.ring_read(5, 0x05) == 0x0004 and tse.ring_read(5, 0x06) == 0
     assert tse.ring_read(5, 0x08) == 0xBFFF and tse.ring_read(5, 0x0B) == 0x1555
     assert tse.ring_read(5, 0x09) == 0 and tse.ring_read(5, 0x0C) == 0
     assert tse.ring_read(2, 0x09) == 0x1234 and tse.ring_read(2, 0x08) == 0
@@ -349,6 +364,26 @@
     assert refused(lambda: tse.apply(model.OP_BEAT, 0, 0, lane(40, 40, 1, 1024)))
     assert refused(lambda: tse.apply(model.OP_BEAT, 0, 0, lane(40, 40, 1, 1023) | lane(41, 40, 1, 1023) << 32))
     assert refused(lambda: tse.apply(model.OP_BEAT, 0, 0, 1023 << 15))
+    assert refused(lambda: tse.apply(model.OP_BEAT, 0, 0, lane(40, 40, 1, 1023) | lane(40, 40, 0, 1024) << 32))
+
+
+def test_time_entries():
+    # ahead of the first event after a clear, of every event in either lane whose timestamp
+    # bits 14:10 differ from the last entry's, and of every time beat
+    tse = small_model()
+
+    def needed(data):
+        lanes = [data & model.MASK32, data >> 32]
+        return tse.needs_time_entry(lanes, [word for word in lanes if word >> 31])
+
+    assert needed(lane(70, 10, 1, 3000))
+    tse.beat(lane(70, 10, 1, 3000) | lane(40, 20, 0, 9144) << 32)
+    assert not needed(lane(41, 20, 0, 9200) | lane(100, 30, 1, 9215) << 32)
+    assert needed(lane(41, 20, 0, 9215) | lane(100, 30, 1, 10240) << 32)
+    assert needed(lane(100, 30, 1, 10240) << 32)
+    assert needed(9200 << 15)
+    tse.bist()
+    assert needed(lane(41, 20, 0, 9200) | lane(100, 30, 1, 9201) << 32)
 
 
 def in_flight_records(near):
diff -ruN a/model/tse_model.py b/model/tse_model.py
--- a/model/tse_model.py	2026-12-27 00:58:05.242803385 +0000
+++ b/model/tse_model.py	2026-12-27 00:59:06.237246525 +0000
@@ -34,7 +34,7 @@
 WORDS = 256
 
 ID_CODE = 0x7E5
-REVISION = 0x0003
+REVISION = 0x0004
 
 # the testbench checks INPUT_STALL against its own monitor of the event pins, since the flag
 # depends on cycle timing that the model does not keep, so the model reads it as 0
@@ -408,14 +408,28 @@
             self.free_beats.extend([self.free] * len(produced))
         return beats
 
-    def needs_time_entry(self, lanes, events):
+    def time_entries(self, lanes, events):
+        """Timestamps of the time entries of one beat, in order: one for a beat without events,
+        and one ahead of each valid event, in either lane, that is the first since a clear or
+        whose timestamp differs in bits 14:10 from the last time entry's."""
         if not events:
-            return True
-        return self.entry_high is None or (events[0] >> 15 & 0x7FFF) >> 10 != self.entry_high
+            return [lanes[0] >> 15 & 0x7FFF]
+        entries = []
+        high = self.entry_high
+        for lane in events:
+            timestamp = lane >> 15 & 0x7FFF
+            if high is None or timestamp >> 10 != high:
+                entries.append(timestamp)
+                high = timestamp >> 10
+        return entries
+
+    def needs_time_entry(self, lanes, events):
+        return bool(self.time_entries(lanes, events))
 
     def note_time_entry(self, lanes, events):
-        if self.needs_time_entry(lanes, events):
-            self.entry_high = ((events[0] if events else lanes[0]) >> 15 & 0x7FFF) >> 10
+        entries = self.time_entries(lanes, events)
+        if entries:
+            self.entry_high = entries[-1] >> 10
 
     def masked(self, x, y):
         """Whether the dispatcher masks the event; free where the possible contents disagree."""
