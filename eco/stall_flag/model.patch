diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-25 08:47:55.761922249 +0000
+++ b/model/make_cases.py	2026-12-25 08:47:55.764945518 +0000
@@ -31,6 +31,7 @@
 TOP_SIGNATURE_HIGH = 0x03
 TOP_ID = 0x04
 TOP_REVISION = 0x05
+INPUT_STALL = 0x06
 MASK0 = 0x08
 
 READY_ALWAYS = 0
@@ -1249,6 +1250,119 @@
     return case
 
 
+# input-stall flag runs; the testbench checks every read of INPUT_STALL against its own
+# monitor of the event pins, and the case files carry the model's 0
+
+def stall_flag():
+    case = Case("stall_flag", seed=20, start=2000)
+    generator = case.random
+    for address in (TOP_REVISION, INPUT_STALL, TOP_STATUS):
+        case.read(TOP, address)
+    case.load_weights(0, random_weights(generator))
+    case.settings(sum_shift=3, threshold=1)
+
+    # feat_ready low for 2,500 cycles fills the feature buffers, queues and FIFO, so the
+    # beats offered after that wait at the pins; the first read reports it, the second not
+    case.ready(READY_STALL, 2500)
+    for number in range(600):
+        case.beat([(generator.randrange(128), generator.randrange(128), generator.getrandbits(1),
+                    case.time) for _ in range(2)])
+        if number % 8 == 7:
+            case.step(1)
+    for _ in range(2):
+        case.read(TOP, INPUT_STALL)
+    case.drain()
+    case.ready(READY_ALWAYS)
+    for address in (TOP_STATUS, INPUT_STALL, TOP_REVISION):
+        case.read(TOP, address)
+
+    # writes to INPUT_STALL and REVISION change nothing, and STATUS after a BIST is 0x6
+    case.write(TOP, INPUT_STALL, 0xFFFF)
+    case.write(TOP, TOP_REVISION, 0x0000)
+    for address in (INPUT_STALL, TOP_REVISION):
+        case.read(TOP, address)
+    case.bist()
+    for address in (TOP_STATUS, INPUT_STALL):
+        case.read(TOP, address)
+    case.step(100)
+    for number in range(40):
+        case.beat([(generator.randrange(128), generator.randrange(128), 1, case.time), None])
+    case.end()
+    return case
+
+
+def stall_window():
+    case = Case("stall_window", seed=21, start=300)
+    for address in (TOP_REVISION, INPUT_STALL):
+        case.read(TOP, address)
+    case.settings(threshold=1)
+    for number in range(20):
+        case.beat([(4 * number, 3 * number, 1, case.time), (4 * number + 1, 100, 0, case.time)])
+    case.read(TOP, INPUT_STALL)
+    case.end()
+    return case
+
+
+def mask_room():
+    case = Case("mask_room", seed=22, start=4000)
+    generator = case.random
+    case.load_weights(0, random_weights(generator))
+    case.settings(sum_shift=3, threshold=1)
+
+    # Bursts at full rate for stripe 2 keep its queue full. Its hot pixels then reach the
+    # dispatcher while the queue has no room, in lane 0 ahead of an event of stripe 0, in
+    # lane 1, and alone, and must wait as an unmasked event would.
+    hot = ((80, 40), (70, 90))
+    case.set_mask(mask_all(hot))
+    for _ in range(6):
+        for number in range(60):
+            pixel = generator.choice(hot)
+            lanes = [(64 + 2 + generator.randrange(28), generator.randrange(128),
+                      generator.getrandbits(1), case.time) for _ in range(2)]
+            if number % 4 == 0:
+                lanes = [pixel + (1, case.time), (generator.randrange(2, 30), generator.randrange(128), 0, case.time)]
+            elif number % 4 == 1:
+                lanes[1] = pixel + (0, case.time)
+            elif number % 4 == 2:
+                lanes = [pixel + (1, case.time), None] if number % 8 == 2 else [None, pixel + (1, case.time)]
+            case.beat(lanes)
+            if number % 10 == 9:
+                case.step(generator.randint(1, 400))
+        case.drain()
+    case.end()
+    return case
+
+
+def mask_test_events():
+    case = Case("mask_test_events", seed=23, start=6000)
+    generator = case.random
+    weights = random_weights(generator)
+    case.load_weights(0, weights)
+    case.settings(sum_shift=3, threshold=1)
+    hot = ((20, 30), (63, 77), (96, 0), (110, 127))
+    case.set_mask(mask_all(hot))
+    hot_traffic(case, hot, rounds=1)
+
+    # In test mode only masked events are offered, with the timestamp of the last event, so
+    # no beat needs a time entry and the dispatcher must push nothing. A leaked own event would
+    # make a feature, and a leaked pixel or halo write would change its neighbours' sums.
+    case.mode(test=True)
+    for number in range(48):
+        pixel = hot[number % 4]
+        other = hot[(number + 1) % 4]
+        shapes = ([pixel + (1, case.time), other + (0, case.time)], [pixel + (0, case.time), None],
+                  [None, pixel + (1, case.time)])
+        case.beat(shapes[number % 3], filler=generator.getrandbits(64))
+    case.mode(test=False)
+    for kernel in range(case.kernels):
+        case.load_weights(kernel, weights if kernel == 0 else [0] * 25)
+    case.settings(decay=5, sum_shift=3, leak=0, threshold=1)
+    case.step(3)
+    hot_traffic(case, hot, rounds=1)
+    case.end()
+    return case
+
+
 RUNS = {
     "workload": workload,
     "halo": halo,
@@ -1269,6 +1383,10 @@
     "mask_time": mask_time,
     "mask_resets": mask_resets,
     "mask_test_mode": mask_test_mode,
+    "mask_room": mask_room,
+    "mask_test_events": mask_test_events,
+    "stall_flag": stall_flag,
+    "stall_window": stall_window,
 }
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 08:47:55.762067101 +0000
+++ b/model/test_model.py	2026-12-25 08:47:55.765078538 +0000
@@ -246,14 +246,15 @@
 
 def test_mask_registers():
     tse = model.Model(kernels=8)
-    assert tse.ring_read(5, 0x05) == 0x0001
+    assert tse.ring_read(5, 0x05) == 0x0002 and tse.ring_read(5, 0x06) == 0
     assert [tse.ring_read(5, address) for address in range(0x08, 0x0C)] == [0, 0, 0, 0]
     tse.ring_write(5, 0x05, 0xFFFF)
     tse.ring_write(5, 0x08, 0xFFFF)
     tse.ring_write(5, 0x0B, 0x5555)
     tse.ring_write(5, 0x0C, 0xFFFF)
+    tse.ring_write(5, 0x06, 0xFFFF)
     tse.ring_write(4, 0x09, 0x1234)
-    assert tse.ring_read(5, 0x05) == 0x0001
+    assert tse.ring_read(5, 0x05) == 0x0002 and tse.ring_read(5, 0x06) == 0
     assert tse.ring_read(5, 0x08) == 0xBFFF and tse.ring_read(5, 0x0B) == 0x1555
     assert tse.ring_read(5, 0x09) == 0 and tse.ring_read(5, 0x0C) == 0
     assert tse.ring_read(2, 0x09) == 0x1234 and tse.ring_read(2, 0x08) == 0
@@ -320,6 +321,7 @@
     assert refused(lambda: tse.apply(model.OP_BEAT, 0, 0, lane(41, 40, 1, 10)))
     assert refused(lambda: read(tse, 1, 0x00))
 
+
     # back in func mode the mask acts, and an event needs every weight written again
     tse.apply(model.OP_MODE, 0, 0, 0)
     assert tse.beat(lane(40, 40, 1, 10)) == []
@@ -334,6 +336,21 @@
     assert read(tse, 5, 0x08) == 0
 
 
+def test_test_mode_masked_beats():
+    # in test mode a beat is taken only when its events are masked and it needs no time entry
+    tse = small_model()
+    tse.ring_write(5, 0x08, model.mask_entry(40, 40))
+    tse.apply(model.OP_MODE, 0, 1, 0)
+    assert refused(lambda: tse.apply(model.OP_BEAT, 0, 0, lane(40, 40, 1, 10)))
+    tse.apply(model.OP_MODE, 0, 0, 0)
+    tse.beat(lane(40, 40, 1, 10))
+    tse.apply(model.OP_MODE, 0, 1, 0)
+    assert tse.apply(model.OP_BEAT, 0, 0, lane(40, 40, 1, 1023) | lane(40, 40, 0, 1023) << 32)[0] == []
+    assert refused(lambda: tse.apply(model.OP_BEAT, 0, 0, lane(40, 40, 1, 1024)))
+    assert refused(lambda: tse.apply(model.OP_BEAT, 0, 0, lane(40, 40, 1, 1023) | lane(41, 40, 1, 1023) << 32))
+    assert refused(lambda: tse.apply(model.OP_BEAT, 0, 0, 1023 << 15))
+
+
 def in_flight_records(near):
     """A MASK write in flight over hot events, with a later event next to the hot pixel or not."""
     write = model.OP_WRITE << 120 | (5 | 0x08 << 8 | model.WRITE_IN_FLIGHT) << 64 | model.mask_entry(40, 40)
diff -ruN a/model/tse_model.py b/model/tse_model.py
--- a/model/tse_model.py	2026-12-25 08:47:55.762118958 +0000
+++ b/model/tse_model.py	2026-12-25 08:47:55.765132008 +0000
@@ -34,7 +34,11 @@
 WORDS = 256
 
 ID_CODE = 0x7E5
-REVISION = 0x0001
+REVISION = 0x0002
+
+# the testbench checks INPUT_STALL against its own monitor of the event pins, since the flag
+# depends on cycle timing that the model does not keep, so the model reads it as 0
+INPUT_STALL = 0x06
 
 # hot-pixel mask at the top: MASK0 to MASK3, bits 6:0 x, 13:7 y, 15 enable
 MASK_FIRST = 0x08
@@ -369,6 +373,7 @@
     def restart_time(self):
         self.last_timestamp = None
         self.now = 0
+        self.entry_high = None
 
     # time is kept unbounded and ages are true ages, which the partitions'
     # time base and expiry scrub make the hardware reproduce exactly
@@ -388,6 +393,7 @@
         events = [lane for lane in lanes if lane >> 31 & 1]
         self.free_beats = []
         self.free_events = 0
+        self.note_time_entry(lanes, events)
         if not events:
             self.advance(lanes[0] >> 15 & 0x7FFF)
             return []
@@ -402,6 +408,15 @@
             self.free_beats.extend([self.free] * len(produced))
         return beats
 
+    def needs_time_entry(self, lanes, events):
+        if not events:
+            return True
+        return self.entry_high is None or (events[0] >> 15 & 0x7FFF) >> 10 != self.entry_high
+
+    def note_time_entry(self, lanes, events):
+        if self.needs_time_entry(lanes, events):
+            self.entry_high = ((events[0] if events else lanes[0]) >> 15 & 0x7FFF) >> 10
+
     def masked(self, x, y):
         """Whether the dispatcher masks the event; free where the possible contents disagree."""
         options = self.options or [self.mask]
@@ -455,6 +470,7 @@
                 0x03: self.signature >> 16,
                 0x04: ID_CODE << 4 | self.kernels,
                 0x05: REVISION,
+                INPUT_STALL: 0,
             }
             for entry, value in enumerate(self.mask):
                 registers[MASK_FIRST + entry] = value
@@ -478,13 +494,26 @@
         if operation == OP_MODE:
             self.test_mode = bool(argument & 1)
         if self.test_mode and operation == OP_BEAT:
-            raise StreamError("a beat in test mode, where functional operation is not specified")
+            self.check_test_mode_beat(data)
         result = self.apply_record(operation, count, argument, data)
         if self.test_mode:
             for partition in self.partitions:
                 partition.forget_weights()
         return result
 
+    def check_test_mode_beat(self, data):
+        # Functional operation is not specified in test mode. A beat whose valid events are all
+        # masked for certain and that needs no time entry sends no entry to any partition, so
+        # only the mask is exercised and the outcome is defined.
+        lanes = [data & MASK32, data >> 32 & MASK32]
+        events = [lane for lane in lanes if lane >> 31 & 1]
+        options = self.options or [self.mask]
+        if (not events or self.needs_time_entry(lanes, events)
+                or not all(is_masked(entries, lane & 0x7F, lane >> 7 & 0x7F)
+                           for entries in options for lane in events)):
+            raise StreamError("a beat in test mode that forms an entry, where functional "
+                              "operation is not specified")
+
     def apply_record(self, operation, count, argument, data):
         if operation == OP_BEAT:
             return self.beat(data), None
