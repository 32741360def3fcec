diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-25 04:09:26.282570724 +0000
+++ b/model/make_cases.py	2026-12-25 04:09:26.297060875 +0000
@@ -6,8 +6,9 @@
 import sys
 
 import tse_model
-from tse_model import (OP_BEAT, OP_BIST, OP_DRAIN, OP_END, OP_MARK, OP_READ, OP_READY,
-                       OP_RESET, OP_WAIT, OP_WRITE, END_BEAT, MAXIMUM_STEP, Model)
+from tse_model import (OP_BEAT, OP_BIST, OP_DRAIN, OP_END, OP_MARK, OP_MODE, OP_READ,
+                       OP_READY, OP_RESET, OP_SYNC, OP_WAIT, OP_WRITE, END_BEAT, MAXIMUM_STEP,
+                       WRITE_IN_FLIGHT, Model, expect_line, mask_entry)
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
@@ -29,6 +30,8 @@
 TOP_SIGNATURE_LOW = 0x02
 TOP_SIGNATURE_HIGH = 0x03
 TOP_ID = 0x04
+TOP_REVISION = 0x05
+MASK0 = 0x08
 
 READY_ALWAYS = 0
 READY_RANDOM = 1
@@ -83,6 +86,7 @@
         self.settle = False
         self.ready_mode = READY_ALWAYS
         self.ready_count = 0
+        self.in_flight = False
         self.segment = {"input": 0, "events": [0] * 4, "output": 0}
         self.totals = {"beats": 0, "events": 0, "frames": 0, "cycles": 0.0}
 
@@ -150,6 +154,7 @@
     # register ring
 
     def write(self, target, address, data):
+        self.check_ring_free()
         if self.undrained:
             self.drain()
         self.add(OP_WRITE, 0, target | address << 8, data & 0xFFFF)
@@ -157,9 +162,35 @@
         self.settle = True
 
     def read(self, target, address):
+        self.check_ring_free()
         self.add(OP_READ, 0, target | address << 8)
         self.frame()
 
+    def check_ring_free(self):
+        if self.in_flight:
+            raise ValueError(f"{self.name}: a frame while a MASK write is in flight")
+
+    def set_mask(self, entries):
+        """MASK writes {entry: value}, and a read of the last one, whose frame reports the
+        writes performed before the next beat."""
+        for entry, value in entries.items():
+            self.write(TOP, MASK0 + entry, value)
+        self.read(TOP, MASK0 + entry)
+
+    def mask_in_flight(self, entry, value):
+        """A MASK write shifted while the beats that follow are offered, up to sync()."""
+        self.check_ring_free()
+        self.close_segment()
+        self.add(OP_WRITE, 0, TOP | (MASK0 + entry) << 8 | WRITE_IN_FLIGHT, value & 0xFFFF)
+        self.in_flight = True
+        self.totals["frames"] += 2
+        self.totals["cycles"] += 2 * RING_CYCLES_PER_FRAME * CLK_PER_RING_CYCLE
+
+    def sync(self):
+        self.close_segment()
+        self.add(OP_SYNC)
+        self.in_flight = False
+
     def frame(self):
         self.close_segment()
         self.totals["frames"] += 1
@@ -183,6 +214,7 @@
         self.settle = False
 
     def drain(self):
+        self.check_ring_free()
         # queued entries wait for up to two scrub passes (2,500 cycles each) per
         # 12,288 us of stream time that a partition has to catch up
         span = 0
@@ -201,7 +233,16 @@
         self.ready_mode = mode
         self.ready_count = count
 
+    def mode(self, test):
+        """test_mode for the records that follow, which hold no beat until it is low again."""
+        self.check_ring_free()
+        if self.undrained:
+            self.drain()
+        self.close_segment()
+        self.add(OP_MODE, 0, int(test))
+
     def bist(self, early=None):
+        self.check_ring_free()
         self.close_segment()
         if early is None:
             self.add(OP_BIST)
@@ -214,6 +255,7 @@
         self.totals["cycles"] += MARCH_CYCLES + 3 * RING_CYCLES_PER_FRAME * CLK_PER_RING_CYCLE
 
     def reset(self, resets, length=RESET_LENGTH):
+        self.check_ring_free()
         # events lost in a core reset must owe no feature, or the expected beats would depend on timing
         if resets & RESET_CORE and self.undrained and self.features_undrained:
             raise ValueError(f"{self.name}: core reset with features in flight")
@@ -247,11 +289,17 @@
         self.segment = {"input": 0, "events": [0] * 4, "output": 0}
 
     def save(self, folder):
+        # the replay marks the records of events whose mask outcome is free
+        beats, faults = tse_model.expected_beats(self.records, self.kernels)
+        if faults:
+            raise ValueError(f"{self.name}: {faults[0]}")
+        if not any(beat[3] for beat in beats) and [beat[:3] for beat in beats] != self.expected:
+            raise ValueError(f"{self.name}: the replay differs from the generator's model")
         path = folder / self.name
         path.mkdir(parents=True, exist_ok=True)
         stimulus = [f"{record:032x}\n" for record in self.records]
         (path / "stim.hex").write_text(HEADER + "".join(stimulus))
-        beats = [f"{stripe << 72 | last << 64 | word:020x}\n" for stripe, last, word in self.expected]
+        beats = [f"{expect_line(beat):020x}\n" for beat in beats]
         (path / "expect.hex").write_text(HEADER + "".join(beats) + f"{END_BEAT:020x}\n")
 
     def summary(self):
@@ -788,6 +836,419 @@
     return case
 
 
+# hot-pixel mask runs
+
+NEIGHBOURS = ((-1, 0), (1, 0), (-2, 1), (2, -1), (0, 1), (-1, -2), (1, 2), (0, -1), (-2, 0),
+              (2, 0), (-1, 1), (1, -1))
+
+
+class Neighbourhood:
+    """Pixels around a hot pixel, taken in turn from both sides of it."""
+
+    def __init__(self):
+        self.turn = 0
+
+    def pixel(self, x, y):
+        while True:
+            dx, dy = NEIGHBOURS[self.turn % len(NEIGHBOURS)]
+            self.turn += 1
+            if 0 <= x + dx < 128 and 0 <= y + dy < 128:
+                return x + dx, y + dy
+
+
+def hot_traffic(case, pixels, rounds, around=None):
+    """Each hot pixel in lane 0 and in lane 1, alone in either lane with the other lane invalid,
+    and paired with another hot pixel, mixed with events in its 5x5 neighbourhood, which reads
+    its pixel and its halo copy."""
+    generator = case.random
+    around = around or Neighbourhood()
+    for _ in range(rounds):
+        for number, (x, y) in enumerate(pixels):
+            polarity = generator.getrandbits(1)
+            other = pixels[(number + 1) % len(pixels)]
+            near = around.pixel(x, y)
+            shapes = ([(x, y, polarity, case.time), near + (1 - polarity, case.time)],
+                      [near + (polarity, case.time), (x, y, polarity, case.time)],
+                      [None, (x, y, 1 - polarity, case.time)],
+                      [(x, y, polarity, case.time), None],
+                      [(x, y, polarity, case.time), other + (polarity, case.time)])
+            for lanes in shapes:
+                case.beat(list(lanes), filler=generator.getrandbits(64))
+                case.step(generator.randint(1, 12))
+            for _ in range(2):
+                first = around.pixel(x, y)
+                second = around.pixel(x, y)
+                case.beat([first + (polarity, case.time), second + (1 - polarity, case.time)])
+                case.step(generator.randint(1, 12))
+
+
+def mask_all(pixels, enabled=0b1111):
+    return {entry: mask_entry(x, y, enabled >> entry & 1) for entry, (x, y) in enumerate(pixels)}
+
+
+def mask_regs():
+    case = Case("mask_regs", seed=13, start=100)
+    top_unused = (0x06, 0x07, 0x0C, 0xFF)
+
+    # reset values, the read-only REVISION and the unused addresses around the mask
+    for address in (TOP_REVISION, MASK0, MASK0 + 1, MASK0 + 2, MASK0 + 3) + top_unused:
+        case.read(TOP, address)
+    case.write(TOP, TOP_REVISION, 0xFFFE)
+    for address in top_unused:
+        case.write(TOP, address, 0xFFFF)
+    for address in (TOP_REVISION,) + top_unused:
+        case.read(TOP, address)
+
+    # every bit of every entry written 1 and 0, unused bit 14 reading 0
+    for patterns in ((0xFFFF, 0x5555, 0xAAAA, 0x4000), (0x4000, 0xAAAA, 0x5555, 0xFFFF)):
+        for entry, value in enumerate(patterns):
+            case.write(TOP, MASK0 + entry, value)
+        for entry in range(4):
+            case.read(TOP, MASK0 + entry)
+
+    # partition registers at the same addresses are separate from the mask
+    case.write(BROADCAST, MASK0, 0x1234)
+    case.write(2, MASK0 + 3, 0x0F0F)
+    case.write(6, MASK0, 0x7777)
+    case.read(TOP, MASK0)
+    case.read(TOP, MASK0 + 3)
+    case.read(1, MASK0)
+    case.read(2, MASK0 + 3)
+    case.write(TOP, MASK0 + 1, 0x9999)
+    case.read(0, MASK0 + 1)
+    case.read(TOP, MASK0 + 1)
+
+    # a ring reset keeps the mask, a core reset clears it
+    case.reset(RESET_RING)
+    for entry in range(4):
+        case.read(TOP, MASK0 + entry)
+    case.reset(RESET_CORE)
+    for address in (MASK0, MASK0 + 1, MASK0 + 2, MASK0 + 3, TOP_REVISION):
+        case.read(TOP, address)
+    case.read(2, MASK0 + 3)
+    case.end()
+    return case
+
+
+def mask_pixels():
+    case = Case("mask_pixels", seed=14, start=1500)
+    case.load_weights(0, random_weights(case.random))
+    case.settings(sum_shift=3, threshold=1)
+
+    # Four hot pixels at a time: inside a stripe and at columns 0, 1, 30 and 31 of a stripe,
+    # where a masked event must also drop its halo write. Each group is sent unmasked first,
+    # so that its pixels hold values that the neighbours then see age.
+    groups = (((45, 20), (32, 70), (65, 90), (94, 110)),
+              ((95, 30), (30, 50), (63, 5), (96, 127)),
+              ((1, 64), (33, 127), (62, 0), (126, 33)))
+    for group in groups:
+        hot_traffic(case, group, rounds=1)
+        case.set_mask(mask_all(group))
+        hot_traffic(case, group, rounds=2)
+
+    # with THRESHOLD 3, a masked event that still counted would move its cell's features
+    case.settings(threshold=3)
+    case.set_mask(mask_all(groups[0]))
+    hot_traffic(case, groups[0], rounds=2)
+    case.set_mask(mask_all(groups[0], enabled=0))
+    hot_traffic(case, groups[0], rounds=1)
+    case.end()
+    return case
+
+
+def mask_entries():
+    case = Case("mask_entries", seed=15, start=5000)
+    case.load_weights(0, random_weights(case.random))
+    case.settings(sum_shift=3, threshold=1)
+    generator = case.random
+
+    # each bit of x and y is 1 in one entry and 0 in another
+    pixels = ((85, 42), (42, 85), (127, 0), (0, 127))
+    case.set_mask(mask_all(pixels))
+
+    # a pixel one bit of x or y away from an entry is not masked, in either lane
+    for x, y in pixels:
+        for bit in range(14):
+            near = (x ^ 1 << bit, y) if bit < 7 else (x, y ^ 1 << bit - 7)
+            polarity = generator.getrandbits(1)
+            if bit % 2:
+                lanes = [near + (polarity, case.time), (x, y, polarity, case.time)]
+            else:
+                lanes = [(x, y, polarity, case.time), near + (polarity, case.time)]
+            case.beat(lanes)
+            case.step(generator.randint(2, 9))
+
+    # the enables toggled, all four entries holding their pixels throughout
+    enabled = 0b1111
+    for change in (0b0101, 0b1010, 0b0000, 0b1111):
+        entries = mask_all(pixels, change)
+        case.set_mask({entry: entries[entry] for entry in range(4) if (change ^ enabled) >> entry & 1})
+        enabled = change
+        hot_traffic(case, pixels, rounds=1)
+
+    # two entries with one pixel act as one
+    case.set_mask({1: mask_entry(*pixels[0])})
+    hot_traffic(case, pixels[:2], rounds=1)
+    case.set_mask({0: mask_entry(*pixels[0], False)})
+    hot_traffic(case, pixels[:2], rounds=1)
+
+    # both cleared, pixel (0, 0) masked by the enable bit alone, and the corner (127, 127)
+    # with bit 14 written too
+    case.set_mask({1: mask_entry(*pixels[0], False), 2: 0xC000, 3: 0xFFFF})
+    hot_traffic(case, (pixels[0], (0, 0), (127, 127)), rounds=1)
+    case.end()
+    return case
+
+
+def away_from(generator, avoid, weights):
+    """A pixel outside the 5x5 neighbourhood of every pixel in avoid."""
+    while True:
+        stripe = generator.choices(range(4), weights)[0]
+        x = 32 * stripe + generator.randrange(32)
+        y = generator.randrange(128)
+        if all(abs(x - other_x) > 2 or abs(y - other_y) > 2 for other_x, other_y in avoid):
+            return x, y
+
+
+def mask_flow():
+    case = Case("mask_flow", seed=16, start=3000)
+    generator = case.random
+
+    # Tap 12, the event's own pixel, has weight 0, and no event after the first mask write
+    # falls near a hot pixel, so a hot event whose outcome is free changes nothing that a
+    # later event reads.
+    weights = random_weights(generator)
+    weights[12] = 0
+    case.load_weights(0, weights)
+    case.settings(sum_shift=3, threshold=1)
+    hot = ((80, 64), (20, 100), (110, 30))
+    idle_entry = (5, 5)
+    avoid = hot + (idle_entry,)
+
+    # neighbourhoods of the hot pixels, written before any mask write
+    for x, y in hot:
+        ring = [(x + dx, y + dy) for dy in range(-2, 3) for dx in range(-2, 3)]
+        for first, second in zip(ring[0::2], ring[1::2]):
+            case.beat([first + (generator.getrandbits(1), case.time),
+                       second + (generator.getrandbits(1), case.time)])
+            case.step(2)
+    case.drain()
+
+    def flowing(beats, idle, burst):
+        for number in range(beats):
+            weights = (1, 6, 1, 1) if burst else (1, 1, 1, 1)
+            lanes = [away_from(generator, avoid, weights) + (generator.getrandbits(1), case.time)
+                     for _ in range(2)]
+            if number % 3 == 0:
+                lanes[number // 3 % 2] = generator.choice(hot) + (generator.getrandbits(1), case.time)
+            case.beat(lanes, idle)
+            case.step(1)
+
+    # Each write is shifted over a burst mostly for stripe 1, which fills the FIFO, and then
+    # over slower beats until the next frame has reported it. A DRAIN follows the beats offered
+    # after the report, because a later write could still meet them in the FIFO. The last
+    # two writes follow each other without one.
+    writes = ((0, mask_entry(*hot[0])), (0, mask_entry(*hot[1])), (0, mask_entry(*hot[1], False)),
+              (3, mask_entry(*idle_entry)), (1, mask_entry(*hot[2])))
+    for number, (entry, value) in enumerate(writes):
+        case.mask_in_flight(entry, value)
+        flowing(120, 0, True)
+        flowing(80, 4, False)
+        case.sync()
+        flowing(40, 1, False)
+        if number != 3:
+            case.drain()
+    for entry in range(4):
+        case.read(TOP, MASK0 + entry)
+    case.end()
+    return case
+
+
+def garbage_filler(generator, timestamp):
+    """Lane bits with a given timestamp and the valid bit clear."""
+    return generator.getrandbits(64) & ~(0x7FFF << 15 | 1 << 31) | timestamp % 32768 << 15
+
+
+def mask_time():
+    case = Case("mask_time", seed=17, start=32767)
+    generator = case.random
+    case.load_weights(0, random_weights(generator))
+    case.settings(decay=15, sum_shift=4, threshold=1)
+    hot = ((40, 40), (100, 20), (32, 80), (31, 81))
+    case.set_mask(mask_all(hot))
+
+    # The first beat after reset holds one masked event, in lane 1, and lane 0 carries a
+    # timestamp that as a time entry would make every cleared pixel young at the events below.
+    # A masked event 6,200 us later, in lane 0, moves time alone. Then events 12,287 us after
+    # the first, one short of the scrub's hold, must be prompt and see only expired pixels.
+    first = case.time
+    young = first + 12287 - 16484
+    case.beat([None, (40, 40, 1, first)], filler=garbage_filler(generator, young))
+    case.time = first + 6200
+    case.beat([(100, 20, 0, case.time), None], filler=garbage_filler(generator, young))
+    case.time = first + 12287
+    since = len(case.expected)
+    case.beat([(10, 60, 1, case.time), (74, 60, 0, case.time)], idle=20)
+    case.beat([(42, 60, 1, case.time), (106, 60, 0, case.time)])
+    prompt(case, since)
+    case.drain()
+
+    # Pixels in every stripe, then only masked events for over 32,768 us, with no time beat:
+    # both lanes, either lane alone beside an invalid lane, and steps that stay within bits
+    # 14:10 of the timestamp or cross them. With DECAY 15 a pixel aliased young gives 255.
+    case.step(50)
+    start = case.time
+    marks = [(32 * stripe + 10, 70) for stripe in range(4)]
+    for x, y in marks:
+        case.beat([(x, y, 1, start), (x + 1, y, 1, start)])
+    shapes = ([0, 1], [0, None], [None, 2], [3, 3], [2, 0], [None, 1])
+    number = 0
+    while case.time < start + 36000:
+        case.step(7900 if number % 50 == 25 else generator.randint(0, 160))
+        lanes = []
+        for choice in shapes[number % len(shapes)]:
+            if choice is None:
+                lanes.append(None)
+            else:
+                lanes.append(hot[choice] + (generator.getrandbits(1), case.time))
+        case.beat(lanes, filler=garbage_filler(generator, generator.getrandbits(15)))
+        number += 1
+    case.step(20)
+    for x, y in marks:
+        case.beat([(x + 2, y, 1, case.time), (x - 1, y + 1, 0, case.time)])
+    case.step(20)
+    for x, y in marks:
+        case.beat([(x + 2, y + 1, 1, case.time)])
+    case.drain()
+
+    # Stripes 1 to 3 written, then events in stripe 0 alone for over 32,768 us, in which every
+    # change of timestamp bits 14:10 comes with a masked event: in lane 0 beside an event, in
+    # lane 1 beside an invalid lane 0, or in lane 1 after an event of the old bits.
+    case.step(30)
+    start = case.time
+    quiet = [(32 * stripe + 20, 100) for stripe in (1, 2, 3)]
+    for x, y in quiet:
+        case.beat([(x, y, 0, start), (x, y + 1, 0, start)])
+    for window in range(37):
+        boundary = (case.time // 1024 + 1) * 1024
+        masked = hot[window % 4] + (generator.getrandbits(1), boundary + 3)
+        own = (8 + window % 16, 20 + window % 7, generator.getrandbits(1))
+        if window % 3 == 0:
+            case.time = boundary + 3
+            case.beat([masked, own + (boundary + 4,)])
+        elif window % 3 == 1:
+            case.time = boundary + 3
+            case.beat([None, masked], filler=garbage_filler(generator, generator.getrandbits(15)))
+        else:
+            case.time = boundary - 10
+            case.beat([own + (boundary - 10,), masked])
+        case.time = boundary + 300
+        case.beat([(9, 40 + window % 50, 1, case.time), (14, 40 + window % 50, 0, case.time)])
+        case.time = boundary + 700
+        case.beat([(11, 90, 1, case.time)])
+    case.step(40)
+    for x, y in quiet:
+        case.beat([(x + 1, y, 1, case.time), (x - 2, y + 1, 1, case.time)])
+    case.end()
+    return case
+
+
+def mask_resets():
+    case = Case("mask_resets", seed=18, start=7000)
+    generator = case.random
+    case.load_weights(0, random_weights(generator))
+    case.settings(sum_shift=3, threshold=1)
+    hot = ((33, 12), (62, 40), (75, 100), (127, 64))
+    case.set_mask(mask_all(hot))
+    hot_traffic(case, hot, rounds=1)
+
+    # a ring reset alone in mid-traffic keeps the mask
+    case.reset(RESET_RING)
+    for entry in range(4):
+        case.read(TOP, MASK0 + entry)
+    hot_traffic(case, hot, rounds=1)
+
+    # A BIST keeps it too. The first beat after it has lane 0 masked and lane 1 not, and lane 1's
+    # neighbours, written before the BIST, must read as cleared.
+    case.bist()
+    for entry in range(4):
+        case.read(TOP, MASK0 + entry)
+    case.step(100)
+    case.beat([hot[1] + (1, case.time), (hot[1][0] + 1, hot[1][1], 1, case.time)])
+    case.step(5)
+    hot_traffic(case, hot, rounds=1)
+
+    # a core reset alone, with only masked events in flight, which owe no feature, clears it
+    case.drain()
+    for number in range(30):
+        case.beat([hot[number % 4] + (1, case.time), hot[(number + 1) % 4] + (0, case.time)])
+        case.step(3)
+    case.reset(RESET_CORE)
+    for entry in range(4):
+        case.read(TOP, MASK0 + entry)
+    case.step(50)
+    hot_traffic(case, hot, rounds=1)
+
+    # written again after the reset, two entries, the first beat masked in lane 0 alone
+    case.set_mask(mask_all(hot[:2]))
+    case.step(8000 - 60)
+    case.beat([hot[0] + (0, case.time), None], filler=garbage_filler(generator, case.time - 9000))
+    case.step(5)
+    hot_traffic(case, hot, rounds=1)
+
+    # both resets together clear it
+    case.drain()
+    case.reset(RESET_CORE | RESET_RING)
+    for entry in range(4):
+        case.read(TOP, MASK0 + entry)
+    case.end()
+    return case
+
+
+def mask_test_mode():
+    case = Case("mask_test_mode", seed=19, start=9000)
+    generator = case.random
+    weights = random_weights(generator)
+    case.load_weights(0, weights)
+    case.settings(sum_shift=3, threshold=1)
+    hot = ((20, 30), (63, 77), (96, 0), (110, 127))
+    moved = (33, 64)
+    case.set_mask(mask_all(hot))
+    hot_traffic(case, hot, rounds=1)
+
+    # In test mode the entries stay through the bus traffic of a partition write, which the
+    # open clock gates let every WEIGHT register follow, and through a ring reset. A write as
+    # the first frame after the ring reset is performed, and a core reset clears the entries.
+    case.mode(test=True)
+    for entry in range(4):
+        case.read(TOP, MASK0 + entry)
+    case.write(BROADCAST, DECAY, 9)
+    case.read(1, DECAY)
+    for entry in range(4):
+        case.read(TOP, MASK0 + entry)
+    case.reset(RESET_RING)
+    case.write(TOP, MASK0 + 2, mask_entry(*moved))
+    for entry in range(4):
+        case.read(TOP, MASK0 + entry)
+    case.reset(RESET_CORE)
+    for entry in range(4):
+        case.read(TOP, MASK0 + entry)
+    case.write(TOP, MASK0 + 1, mask_entry(*hot[1]))
+    case.write(TOP, MASK0 + 3, mask_entry(*hot[3], False))
+    for entry in range(4):
+        case.read(TOP, MASK0 + entry)
+
+    # back in func mode every weight and setting is written again, and the entries written in
+    # test mode act on the events
+    case.mode(test=False)
+    for kernel in range(case.kernels):
+        case.load_weights(kernel, weights if kernel == 0 else [0] * 25)
+    case.settings(sum_shift=3, threshold=1)
+    hot_traffic(case, hot + (moved,), rounds=1)
+    case.end()
+    return case
+
+
 RUNS = {
     "workload": workload,
     "halo": halo,
@@ -801,6 +1262,13 @@
     "ring": ring,
     "random": random_run,
     "timebase": timebase,
+    "mask_regs": mask_regs,
+    "mask_pixels": mask_pixels,
+    "mask_entries": mask_entries,
+    "mask_flow": mask_flow,
+    "mask_time": mask_time,
+    "mask_resets": mask_resets,
+    "mask_test_mode": mask_test_mode,
 }
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 04:09:26.282919408 +0000
+++ b/model/test_model.py	2026-12-25 04:09:26.296718804 +0000
@@ -244,6 +244,120 @@
     assert tse.ring_read(3, 6) == 0 and tse.ring_read(1, 0x83) == 2
 
 
+def test_mask_registers():
+    tse = model.Model(kernels=8)
+    assert tse.ring_read(5, 0x05) == 0x0001
+    assert [tse.ring_read(5, address) for address in range(0x08, 0x0C)] == [0, 0, 0, 0]
+    tse.ring_write(5, 0x05, 0xFFFF)
+    tse.ring_write(5, 0x08, 0xFFFF)
+    tse.ring_write(5, 0x0B, 0x5555)
+    tse.ring_write(5, 0x0C, 0xFFFF)
+    tse.ring_write(4, 0x09, 0x1234)
+    assert tse.ring_read(5, 0x05) == 0x0001
+    assert tse.ring_read(5, 0x08) == 0xBFFF and tse.ring_read(5, 0x0B) == 0x1555
+    assert tse.ring_read(5, 0x09) == 0 and tse.ring_read(5, 0x0C) == 0
+    assert tse.ring_read(2, 0x09) == 0x1234 and tse.ring_read(2, 0x08) == 0
+    tse.bist()
+    assert tse.ring_read(5, 0x08) == 0xBFFF
+    tse.apply(model.OP_RESET, 3, 2, 0)
+    assert tse.ring_read(5, 0x0B) == 0x1555
+    tse.apply(model.OP_RESET, 3, 1, 0)
+    assert tse.ring_read(5, 0x08) == 0 and tse.ring_read(5, 0x0B) == 0
+
+
+def test_masked_event_writes_nothing():
+    # the masked event at x 32 writes neither its pixel nor its halo copy in stripe 0
+    tse = small_model()
+    tse.ring_write(5, 0x0A, model.mask_entry(32, 5))
+    assert tse.beat(lane(32, 5, 1, 0)) == []
+    assert sums_of(tse.beat(lane(31, 5, 1, 0)))[2][0] == 0
+    assert sums_of(tse.beat(lane(34, 5, 1, 0)))[2][0] == 0
+    assert tse.beat(lane(32, 5, 1, 1) << 32) == []
+
+    # a masked event does not count toward the threshold
+    tse = small_model(threshold=2)
+    tse.ring_write(5, 0x08, model.mask_entry(40, 40))
+    assert tse.beat(lane(40, 40, 1, 10)) == []
+    assert tse.beat(lane(41, 40, 1, 10)) == []
+    assert len(tse.beat(lane(41, 41, 1, 10))) == 2
+
+    # a disabled entry and one bit of difference do not mask
+    tse = small_model()
+    tse.ring_write(5, 0x09, model.mask_entry(40, 40, False))
+    tse.ring_write(5, 0x08, model.mask_entry(40, 41))
+    assert len(tse.beat(lane(40, 40, 1, 10))) == 2
+
+
+def test_masked_events_move_time():
+    # steps of 7,000 us are legal only if the masked events count, and the pixel expires
+    tse = small_model(decay=15)
+    tse.ring_write(5, 0x08, model.mask_entry(100, 100))
+    tse.beat(lane(10, 10, 1, 0))
+    for step in range(1, 4):
+        tse.beat(lane(100, 100, 1, 7000 * step))
+    assert sums_of(tse.beat(lane(11, 10, 1, 22000)))[2][0] == 0
+
+
+def refused(action):
+    try:
+        action()
+    except model.StreamError:
+        return True
+    return False
+
+
+def read(tse, target, address):
+    return tse.apply(model.OP_READ, 0, target | address << 8, 0)[1] & 0xFFFF
+
+
+def test_test_mode():
+    # a ring reset keeps the mask and the settings, and a beat or a WEIGHT read is refused
+    tse = small_model()
+    tse.ring_write(5, 0x08, model.mask_entry(40, 40))
+    tse.apply(model.OP_MODE, 0, 1, 0)
+    tse.apply(model.OP_RESET, 3, 2, 0)
+    assert read(tse, 5, 0x08) == model.mask_entry(40, 40) and read(tse, 1, 0x80) == 5
+    assert refused(lambda: tse.apply(model.OP_BEAT, 0, 0, lane(41, 40, 1, 10)))
+    assert refused(lambda: read(tse, 1, 0x00))
+
+    # back in func mode the mask acts, and an event needs every weight written again
+    tse.apply(model.OP_MODE, 0, 0, 0)
+    assert tse.beat(lane(40, 40, 1, 10)) == []
+    assert refused(lambda: tse.beat(lane(41, 40, 1, 10)))
+    for address in range(0x40):
+        tse.ring_write(4, address, 0x1111)
+    assert len(tse.beat(lane(41, 40, 1, 11))) == 2
+
+    # a core reset in test mode clears the mask
+    tse.apply(model.OP_MODE, 0, 1, 0)
+    tse.apply(model.OP_RESET, 3, 1, 0)
+    assert read(tse, 5, 0x08) == 0
+
+
+def in_flight_records(near):
+    """A MASK write in flight over hot events, with a later event next to the hot pixel or not."""
+    write = model.OP_WRITE << 120 | (5 | 0x08 << 8 | model.WRITE_IN_FLIGHT) << 64 | model.mask_entry(40, 40)
+    records = [model.OP_WRITE << 120 | (4 | 0x83 << 8) << 64 | 1]
+    records += [model.OP_WRITE << 120 | (4 | word << 8) << 64 | 0x1111 for word in range(7)]
+    records += [model.OP_DRAIN << 120, write, model.OP_BEAT << 120 | lane(40, 40, 1, 5),
+                model.OP_SYNC << 120, model.OP_BEAT << 120 | lane(40, 40, 1, 6),
+                model.OP_BEAT << 120 | lane(41 if near else 60, 40, 1, 7), model.OP_END << 120]
+    return records
+
+
+def test_free_outcomes():
+    beats, faults = model.expected_beats(in_flight_records(near=False), kernels=8)
+    assert faults == []
+    assert [optional for _, _, _, optional in beats] == [True, True, False, False]
+    assert model.fit_fault(beats, beats[2:]) is None
+    assert model.fit_fault(beats, beats[:2]) is not None
+    try:
+        model.expected_beats(in_flight_records(near=True), kernels=8)
+    except model.StreamError:
+        return
+    raise AssertionError("a free event that a later event reads was accepted")
+
+
 def test_case_check_rejects_wrong_file():
     tse = model.Model(kernels=8)
     records = [model.OP_WRITE << 120 | (4 | 0x83 << 8) << 64 | 1,
diff -ruN a/model/tse_model.py b/model/tse_model.py
--- a/model/tse_model.py	2026-12-25 04:09:26.283017602 +0000
+++ b/model/tse_model.py	2026-12-25 04:09:26.296951841 +0000
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 import argparse
 import pathlib
+import random
 import re
 import sys
 
@@ -33,6 +34,13 @@
 WORDS = 256
 
 ID_CODE = 0x7E5
+REVISION = 0x0001
+
+# hot-pixel mask at the top: MASK0 to MASK3, bits 6:0 x, 13:7 y, 15 enable
+MASK_FIRST = 0x08
+MASK_ENTRIES = 4
+MASK_BITS = 0xBFFF
+MASK_ENABLE = 0x8000
 
 OP_BEAT = 0x01
 OP_WRITE = 0x02
@@ -43,10 +51,18 @@
 OP_BIST = 0x07
 OP_RESET = 0x08
 OP_MARK = 0x09
+OP_SYNC = 0x0A
+OP_MODE = 0x0B
 OP_END = 0xFF
 
+# a WRITE with this argument bit is shifted while the following beats flow, up to a SYNC
+WRITE_IN_FLIGHT = 1 << 16
+
 END_BEAT = (1 << 80) - 1
 
+# expect.hex: a record whose first line has this bit may be missing
+OPTIONAL_BIT = 74
+
 
 class StreamError(ValueError):
     pass
@@ -114,6 +130,15 @@
     return (y // 4) * 32 + x // 4
 
 
+def mask_entry(x, y, enable=True):
+    return (MASK_ENABLE if enable else 0) | y << 7 | x
+
+
+def is_masked(entries, x, y):
+    return any(entry & MASK_ENABLE and entry & 0x7F == x and entry >> 7 & 0x7F == y
+               for entry in entries)
+
+
 def pack_record(index, timestamp, sums):
     record = index | timestamp << 10
     for kernel, value in enumerate(sums):
@@ -240,7 +265,14 @@
                 values.append(signed_value(stored_polarity, polarity, value))
         return values
 
+    def forget_weights(self):
+        # the open clock gates of test mode let every WEIGHT register follow the register bus
+        self.weights = [[None] * TAPS for _ in range(self.kernels)]
+
     def tree_sums(self, taps):
+        if any(None in weights for weights in self.weights):
+            raise StreamError(f"partition {self.index}: an event before every weight was written "
+                              "again after test mode")
         sums = []
         for weights in self.weights:
             total = sum(weight * value for weight, value in zip(weights, taps))
@@ -292,6 +324,9 @@
             for nibble in range(4):
                 tap = 4 * word + nibble
                 if tap < TAPS:
+                    if self.weights[kernel][tap] is None:
+                        raise StreamError(f"partition {self.index}: a WEIGHT read after test mode "
+                                          "before the register was written again")
                     data |= (self.weights[kernel][tap] & 0xF) << 4 * nibble
             return data
 
@@ -314,6 +349,13 @@
         self.kernels = read_kernels() if kernels is None else kernels
         self.beats_per_record = record_beats(self.kernels)
         self.partitions = [Partition(index, self.kernels) for index in range(STRIPES)]
+        # mask contents that a beat can meet, and the outcome where they disagree, from replay()
+        self.options = None
+        self.policy = None
+        self.free = False
+        self.free_beats = []
+        self.free_events = 0
+        self.test_mode = False
         self.reset()
 
     def reset(self):
@@ -321,6 +363,7 @@
             partition.reset()
         self.signature = 0
         self.bist_done = False
+        self.mask = [0] * MASK_ENTRIES
         self.restart_time()
 
     def restart_time(self):
@@ -343,6 +386,8 @@
         """Feature beats (stripe, last, data) that one input beat causes."""
         lanes = [data & MASK32, data >> 32 & MASK32]
         events = [lane for lane in lanes if lane >> 31 & 1]
+        self.free_beats = []
+        self.free_events = 0
         if not events:
             self.advance(lanes[0] >> 15 & 0x7FFF)
             return []
@@ -352,11 +397,26 @@
             y = lane >> 7 & 0x7F
             polarity = lane >> 14 & 1
             timestamp = lane >> 15 & 0x7FFF
-            beats.extend(self.event(x, y, polarity, timestamp))
+            produced = self.event(x, y, polarity, timestamp)
+            beats.extend(produced)
+            self.free_beats.extend([self.free] * len(produced))
         return beats
 
+    def masked(self, x, y):
+        """Whether the dispatcher masks the event; free where the possible contents disagree."""
+        options = self.options or [self.mask]
+        outcomes = {is_masked(entries, x, y) for entries in options}
+        self.free = len(outcomes) > 1
+        if self.free:
+            self.free_events += 1
+            return self.policy(x, y, options)
+        return outcomes.pop()
+
     def event(self, x, y, polarity, timestamp):
+        # a masked event still moves time, as its time entry does in the hardware
         self.advance(timestamp)
+        if self.masked(x, y):
+            return []
         sums = None
         for queue, column, kind in dispatch(x):
             partition = self.partitions[queue]
@@ -380,6 +440,8 @@
                 partition.write(address, data)
         elif target == 5 and address == 0x00 and data & 1:
             raise ValueError("the BIST is started by a BIST record")
+        elif target == 5 and MASK_FIRST <= address < MASK_FIRST + MASK_ENTRIES:
+            self.mask[address - MASK_FIRST] = data & MASK_BITS
 
     def ring_read(self, target, address):
         if target < STRIPES:
@@ -392,7 +454,10 @@
                 0x02: self.signature & 0xFFFF,
                 0x03: self.signature >> 16,
                 0x04: ID_CODE << 4 | self.kernels,
+                0x05: REVISION,
             }
+            for entry, value in enumerate(self.mask):
+                registers[MASK_FIRST + entry] = value
             return registers.get(address, 0)
         return 0
 
@@ -410,6 +475,17 @@
 
     def apply(self, operation, count, argument, data):
         """Applies one stimulus record; returns (beats, data the record checks)."""
+        if operation == OP_MODE:
+            self.test_mode = bool(argument & 1)
+        if self.test_mode and operation == OP_BEAT:
+            raise StreamError("a beat in test mode, where functional operation is not specified")
+        result = self.apply_record(operation, count, argument, data)
+        if self.test_mode:
+            for partition in self.partitions:
+                partition.forget_weights()
+        return result
+
+    def apply_record(self, operation, count, argument, data):
         if operation == OP_BEAT:
             return self.beat(data), None
         if operation == OP_WRITE:
@@ -423,7 +499,7 @@
             if argument & 1:
                 self.reset()
             return [], None
-        if operation in (OP_WAIT, OP_DRAIN, OP_READY, OP_MARK, OP_END):
+        if operation in (OP_WAIT, OP_DRAIN, OP_READY, OP_MARK, OP_SYNC, OP_MODE, OP_END):
             return [], None
         raise ValueError(f"unknown operation {operation:#x}")
 
@@ -441,24 +517,147 @@
     return record >> 120 & 0xFF, record >> 96 & 0xFFFFFF, record >> 64 & MASK32, record & MASK64
 
 
-def check_case(folder, kernels=None):
-    """Replays stim.hex and compares it with expect.hex; returns a list of faults."""
-    folder = pathlib.Path(folder)
+def is_mask_write(operation, argument):
+    address = argument >> 8 & 0xFF
+    return (operation == OP_WRITE and argument & 7 == 5
+            and MASK_FIRST <= address < MASK_FIRST + MASK_ENTRIES)
+
+
+def mask_options(records):
+    """The mask contents that the events of each BEAT record can meet, oldest first.
+
+    A MASK write applies for certain to the beats offered after a later frame has reported it
+    performed. A beat taken before that can still wait in the FIFO or the dispatcher, so it can
+    meet every content written until the design is next known to be empty: at a DRAIN, a BIST,
+    a core reset or the end.
+    """
+    options = {}
+    history = [(0,) * MASK_ENTRIES]
+    reported = 0
+    segment = []
+    for number, record in enumerate(records):
+        operation, count, argument, data = split_record(record)
+        if operation in (OP_WRITE, OP_READ, OP_DRAIN, OP_BIST, OP_RESET, OP_SYNC, OP_END):
+            reported = len(history) - 1
+        if operation == OP_BEAT:
+            segment.append((number, reported))
+        elif is_mask_write(operation, argument):
+            entries = list(history[-1])
+            entries[(argument >> 8 & 0xFF) - MASK_FIRST] = data & MASK_BITS
+            history.append(tuple(entries))
+        core_reset = operation == OP_RESET and argument & 1
+        if operation in (OP_DRAIN, OP_BIST, OP_END) or core_reset:
+            for beat, first in segment:
+                options[beat] = history[first:]
+            segment = []
+            history = [(0,) * MASK_ENTRIES] if core_reset else [history[-1]]
+            reported = 0
+        if operation == OP_END:
+            break
+    return options
+
+
+def replay(records, kernels=None, options=None, policy=None):
+    """Feature beats (stripe, last, word, free) of a stimulus, the faults of its READ and BIST
+    data, and the number of free events."""
     model = Model(kernels)
+    model.policy = policy
     beats = []
     faults = []
-    for number, record in enumerate(read_hex(folder / "stim.hex")):
+    free_events = 0
+    for number, record in enumerate(records):
         operation, count, argument, data = split_record(record)
+        model.options = None if options is None else options.get(number)
         produced, checked = model.apply(operation, count, argument, data)
-        beats.extend(produced)
+        if operation == OP_BEAT:
+            beats.extend(beat + (free,) for beat, free in zip(produced, model.free_beats))
+            free_events += model.free_events
         if operation == OP_READ and data >> 16 & 1 and (data & 0xFFFF) != (checked & 0xFFFF):
             faults.append(f"record {number}: read data {data & 0xFFFF:#06x}, model {checked:#06x}")
         if operation == OP_BIST and (data & MASK32) != checked:
             faults.append(f"record {number}: signature {data & MASK32:#010x}, model {checked:#010x}")
         if operation == OP_END:
             break
+    return beats, faults, free_events
+
+
+def feature_records(beats):
+    records = [[] for _ in range(STRIPES)]
+    current = []
+    for beat in beats:
+        current.append(beat)
+        if beat[1]:
+            records[beat[0]].append(current)
+            current = []
+    return records
+
+
+def fit_fault(expected, produced):
+    """Whether produced beats pass the testbench's check against expected beats, which takes a
+    record as optional when its first line is, and skips an optional record whose first beat
+    differs from the one received."""
+    wanted = feature_records(expected)
+    received = feature_records(produced)
+    for stripe in range(STRIPES):
+        position = 0
+        for number, record in enumerate(received[stripe]):
+            first = record[0][1:3]
+            while (position < len(wanted[stripe]) and wanted[stripe][position][0][3]
+                   and wanted[stripe][position][0][1:3] != first):
+                position += 1
+            if position == len(wanted[stripe]):
+                return f"stripe {stripe} record {number} is beyond the expected records"
+            if [beat[1:3] for beat in record] != [beat[1:3] for beat in wanted[stripe][position]]:
+                return f"stripe {stripe} record {number} differs from expected record {position}"
+            position += 1
+        for record in wanted[stripe][position:]:
+            if not record[0][3]:
+                return f"stripe {stripe} misses a required record"
+    return None
+
+
+def outcome_policies():
+    yield "unmasked", lambda x, y, options: False
+    yield "masked", lambda x, y, options: True
+    yield "oldest", lambda x, y, options: is_masked(options[0], x, y)
+    yield "newest", lambda x, y, options: is_masked(options[-1], x, y)
+    for seed in (1, 2, 3):
+        generator = random.Random(seed)
+        yield f"random {seed}", lambda x, y, options, generator=generator: generator.random() < 0.5
+
+
+def expected_beats(records, kernels=None):
+    """Expected beats (stripe, last, word, optional) and the faults of the READ and BIST data.
+
+    A free event is one whose mask outcome the specification leaves open. The expected beats
+    are those with every free event unmasked, and a record of a free event is optional. Every
+    other outcome policy must then give beats that pass against them, or the case is rejected.
+    """
+    options = mask_options(records)
+    expected, faults, free_events = replay(records, kernels, options, lambda x, y, entries: False)
+    if free_events:
+        for name, policy in outcome_policies():
+            produced, _, _ = replay(records, kernels, options, policy)
+            fault = fit_fault(expected, produced)
+            if fault is not None:
+                raise StreamError(f"free events masked as in policy {name}: {fault}")
+    return expected, faults
+
+
+def expect_line(beat):
+    stripe, last, word, optional = beat
+    return int(optional) << OPTIONAL_BIT | stripe << 72 | last << 64 | word
+
+
+def check_case(folder, kernels=None):
+    """Replays stim.hex and compares it with expect.hex; returns a list of faults."""
+    folder = pathlib.Path(folder)
+    try:
+        beats, faults = expected_beats(read_hex(folder / "stim.hex"), kernels)
+    except StreamError as error:
+        return [str(error)]
     expected = read_hex(folder / "expect.hex")
-    produced = [stripe << 72 | last << 64 | word for stripe, last, word in beats] + [END_BEAT]
+    produced = [expect_line(beat) for beat in beats] + [END_BEAT]
     if expected != produced:
         faults.append(f"expect.hex has {len(expected)} lines, the model gives {len(produced)}, "
                       "or their contents differ")
