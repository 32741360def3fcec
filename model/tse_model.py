#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "tse_pkg.sv"

SENSOR = 128
STRIPES = 4
STRIPE_COLUMNS = 32
LOCAL_COLUMNS = 36
STORED_ROWS = SENSOR + 4
TAPS = 25
CELLS = 256

TIMESTAMP_MODULUS = 1 << 15
EXPIRY = 1 << 14
MAXIMUM_STEP = 8192
STATE_MINIMUM = -2048
STATE_MAXIMUM = 2047

DECAY_TABLE = tuple(round(255 * 2 ** (-k / 32)) for k in range(32))

KIND_OWN = 1
KIND_HALO = 2

SIGNATURE_POLY = 0x04C11DB7
SIGNATURE_SEED = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
WORDS = 256

ID_CODE = 0x7E5

OP_BEAT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_WAIT = 0x04
OP_DRAIN = 0x05
OP_READY = 0x06
OP_BIST = 0x07
OP_RESET = 0x08
OP_MARK = 0x09
OP_END = 0xFF

END_BEAT = (1 << 80) - 1


class StreamError(ValueError):
    pass


def read_kernels(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"localparam\s+int\s+KERNELS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no KERNELS localparam in {path}")
    kernels = int(match.group(1))
    if not 4 <= kernels <= 10:
        raise ValueError(f"KERNELS = {kernels} is outside 4 to 10")
    return kernels


def record_beats(kernels):
    return (25 + 12 * kernels + 63) // 64


def surface_value(age, decay):
    if age >= EXPIRY:
        return 0
    scaled = age >> decay
    if scaled >= 256:
        return 0
    return DECAY_TABLE[scaled % 32] >> (scaled // 32)


def signed_value(stored_polarity, polarity, value):
    return value if stored_polarity == polarity else -value


def leak(value, shift):
    if shift == 0:
        return value
    return value - (value >> shift)


def saturate(value):
    return max(STATE_MINIMUM, min(STATE_MAXIMUM, value))


def signed4(nibble):
    return nibble - 16 if nibble & 8 else nibble


def dispatch(x):
    """Entries (queue, local column, kind) that one event at column x gives."""
    stripe = x // STRIPE_COLUMNS
    offset = x % STRIPE_COLUMNS
    entries = [(stripe, offset + 2, KIND_OWN)]
    if offset < 2 and stripe > 0:
        entries.append((stripe - 1, offset + 34, KIND_HALO))
    if offset >= 30 and stripe < STRIPES - 1:
        entries.append((stripe + 1, offset - 30, KIND_HALO))
    return entries


def cell_address(y, column):
    return (y // 4) * 8 + (column - 2) // 4


def cell_index(x, y):
    return (y // 4) * 32 + x // 4


def pack_record(index, timestamp, sums):
    record = index | timestamp << 10
    for kernel, value in enumerate(sums):
        record |= (value & 0xFFF) << (25 + 12 * kernel)
    return record


# memory BIST

def background_one(address):
    word = 0
    for byte in range(8):
        word = word << 8 | (address if byte % 2 == 0 else ~address & 0xFF)
    return word


def background_zero(address):
    return ~background_one(address) & MASK64


MARCH = (
    (True, None, background_zero),
    (True, background_zero, background_one),
    (True, background_one, background_zero),
    (False, background_zero, background_one),
    (False, background_one, background_zero),
    (True, background_zero, None),
)


def march_reads(width):
    """Read data of one good macro through March C-, in issue order."""
    mask = (1 << width) - 1
    memory = [None] * WORDS
    reads = []
    for ascending, expected, written in MARCH:
        addresses = range(WORDS) if ascending else range(WORDS - 1, -1, -1)
        for address in addresses:
            if expected is not None:
                word = memory[address]
                if word != expected(address) & mask:
                    raise AssertionError("march read differs on a good memory")
                reads.append(word)
            if written is not None:
                memory[address] = written(address) & mask
    return reads


def rotl32(value, amount):
    value &= MASK32
    return (value << amount | value >> (32 - amount)) & MASK32


def fold(word, macro, width):
    if width == 64:
        return (word & MASK32) ^ rotl32(word >> 32, 2 * macro + 1)
    return rotl32(word, 2 * macro + 1)


def signature_step(signature, compact):
    feedback = SIGNATURE_POLY if signature >> 31 & 1 else 0
    return (signature << 1 & MASK32) ^ feedback ^ (compact & MASK32)


def level_signature(widths):
    reads = {width: march_reads(width) for width in set(widths)}
    signature = SIGNATURE_SEED
    for step in range(len(reads[widths[0]])):
        compact = 0
        for macro, width in enumerate(widths):
            compact ^= fold(reads[width][step], macro, width)
        signature = signature_step(signature, compact)
    return signature


PARTITION_MACROS = (64,) * 7
TOP_MACROS = (32, 32)


def partition_signature():
    return level_signature(PARTITION_MACROS)


def combined_signature(partition_signatures):
    signature = level_signature(TOP_MACROS)
    for value in partition_signatures:
        signature = signature_step(signature, value)
    return signature


class Partition:
    def __init__(self, index, kernels):
        self.index = index
        self.kernels = kernels
        self.reset()

    def reset(self):
        self.weights = [[0] * TAPS for _ in range(self.kernels)]
        self.decay = 5
        self.sum_shift = 6
        self.leak = 0
        self.threshold = 2
        self.signature = 0
        self.bist_done = False
        self.clear()

    def clear(self):
        # None is a pixel never written since the clear, which is expired
        self.pixels = [[None] * LOCAL_COLUMNS for _ in range(STORED_ROWS)]
        self.sums = [[0] * self.kernels for _ in range(CELLS)]
        self.counts = [0] * CELLS

    def taps(self, column, y, polarity, now):
        values = []
        for dy in range(-2, 3):
            row = self.pixels[y + 2 + dy]
            for dx in range(-2, 3):
                pixel = row[column + dx]
                if pixel is None:
                    values.append(0)
                    continue
                written, stored_polarity = pixel
                value = surface_value(now - written, self.decay)
                values.append(signed_value(stored_polarity, polarity, value))
        return values

    def tree_sums(self, taps):
        sums = []
        for weights in self.weights:
            total = sum(weight * value for weight, value in zip(weights, taps))
            sums.append(total >> self.sum_shift)
        return sums

    def own_event(self, column, y, polarity, now):
        """Returns the feature sums when the event completes its cell."""
        shifted = self.tree_sums(self.taps(column, y, polarity, now))
        address = cell_address(y, column)
        updated = [saturate(leak(state, self.leak) + value)
                   for state, value in zip(self.sums[address], shifted)]
        count = self.counts[address] + 1
        self.pixels[y + 2][column] = (now, polarity)
        if count >= max(self.threshold, 1):
            self.sums[address] = [0] * self.kernels
            self.counts[address] = 0
            return updated
        self.sums[address] = updated
        self.counts[address] = count
        return None

    def halo_write(self, column, y, polarity, now):
        self.pixels[y + 2][column] = (now, polarity)

    def write(self, address, data):
        kernel, word = divmod(address, 8)
        if address < 0x80:
            if kernel < self.kernels and word < 7:
                for nibble in range(4):
                    tap = 4 * word + nibble
                    if tap < TAPS:
                        self.weights[kernel][tap] = signed4(data >> 4 * nibble & 0xF)
        elif address == 0x80:
            self.decay = data & 0xF
        elif address == 0x81:
            self.sum_shift = data & 0xF
        elif address == 0x82:
            self.leak = data & 0xF
        elif address == 0x83:
            self.threshold = data & 0xFF

    def read(self, address):
        kernel, word = divmod(address, 8)
        if address < 0x80:
            if kernel >= self.kernels or word >= 7:
                return 0
            data = 0
            for nibble in range(4):
                tap = 4 * word + nibble
                if tap < TAPS:
                    data |= (self.weights[kernel][tap] & 0xF) << 4 * nibble
            return data

        # status is read only while the partition is idle
        registers = {
            0x80: self.decay,
            0x81: self.sum_shift,
            0x82: self.leak,
            0x83: self.threshold,
            0x85: 0x2 | (0x8 if self.bist_done else 0),
            0x86: self.signature & 0xFFFF,
            0x87: self.signature >> 16,
            0x88: self.kernels,
        }
        return registers.get(address, 0)


class Model:
    def __init__(self, kernels=None):
        self.kernels = read_kernels() if kernels is None else kernels
        self.beats_per_record = record_beats(self.kernels)
        self.partitions = [Partition(index, self.kernels) for index in range(STRIPES)]
        self.reset()

    def reset(self):
        for partition in self.partitions:
            partition.reset()
        self.signature = 0
        self.bist_done = False
        self.restart_time()

    def restart_time(self):
        self.last_timestamp = None
        self.now = 0

    # time is kept unbounded and ages are true ages, which the partitions'
    # time base and expiry scrub make the hardware reproduce exactly
    def advance(self, timestamp):
        if self.last_timestamp is not None:
            step = (timestamp - self.last_timestamp) % TIMESTAMP_MODULUS
            if step >= MAXIMUM_STEP:
                raise StreamError(
                    f"timestamp {timestamp} follows {self.last_timestamp}: "
                    f"{step} us is not less than {MAXIMUM_STEP} us")
            self.now += step
        self.last_timestamp = timestamp

    def beat(self, data):
        """Feature beats (stripe, last, data) that one input beat causes."""
        lanes = [data & MASK32, data >> 32 & MASK32]
        events = [lane for lane in lanes if lane >> 31 & 1]
        if not events:
            self.advance(lanes[0] >> 15 & 0x7FFF)
            return []
        beats = []
        for lane in events:
            x = lane & 0x7F
            y = lane >> 7 & 0x7F
            polarity = lane >> 14 & 1
            timestamp = lane >> 15 & 0x7FFF
            beats.extend(self.event(x, y, polarity, timestamp))
        return beats

    def event(self, x, y, polarity, timestamp):
        self.advance(timestamp)
        sums = None
        for queue, column, kind in dispatch(x):
            partition = self.partitions[queue]
            if kind == KIND_OWN:
                sums = partition.own_event(column, y, polarity, self.now)
            else:
                partition.halo_write(column, y, polarity, self.now)
        if sums is None:
            return []
        record = pack_record(cell_index(x, y), timestamp, sums)
        stripe = x // STRIPE_COLUMNS
        count = self.beats_per_record
        return [(stripe, int(beat == count - 1), record >> 64 * beat & MASK64)
                for beat in range(count)]

    def ring_write(self, target, address, data):
        if target < STRIPES:
            self.partitions[target].write(address, data)
        elif target == 4:
            for partition in self.partitions:
                partition.write(address, data)
        elif target == 5 and address == 0x00 and data & 1:
            raise ValueError("the BIST is started by a BIST record")

    def ring_read(self, target, address):
        if target < STRIPES:
            return self.partitions[target].read(address)
        if target == 4:
            return self.partitions[0].read(address)
        if target == 5:
            registers = {
                0x01: 0x4 | (0x2 if self.bist_done else 0),
                0x02: self.signature & 0xFFFF,
                0x03: self.signature >> 16,
                0x04: ID_CODE << 4 | self.kernels,
            }
            return registers.get(address, 0)
        return 0

    def bist(self):
        signatures = []
        for partition in self.partitions:
            partition.signature = partition_signature()
            partition.bist_done = True
            partition.clear()
            signatures.append(partition.signature)
        self.signature = combined_signature(signatures)
        self.bist_done = True
        self.restart_time()
        return self.signature

    def apply(self, operation, count, argument, data):
        """Applies one stimulus record; returns (beats, data the record checks)."""
        if operation == OP_BEAT:
            return self.beat(data), None
        if operation == OP_WRITE:
            self.ring_write(argument & 7, argument >> 8 & 0xFF, data & 0xFFFF)
            return [], None
        if operation == OP_READ:
            return [], 1 << 16 | self.ring_read(argument & 7, argument >> 8 & 0xFF)
        if operation == OP_BIST:
            return [], self.bist()
        if operation == OP_RESET:
            if argument & 1:
                self.reset()
            return [], None
        if operation in (OP_WAIT, OP_DRAIN, OP_READY, OP_MARK, OP_END):
            return [], None
        raise ValueError(f"unknown operation {operation:#x}")


def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def split_record(record):
    return record >> 120 & 0xFF, record >> 96 & 0xFFFFFF, record >> 64 & MASK32, record & MASK64


def check_case(folder, kernels=None):
    """Replays stim.hex and compares it with expect.hex; returns a list of faults."""
    folder = pathlib.Path(folder)
    model = Model(kernels)
    beats = []
    faults = []
    for number, record in enumerate(read_hex(folder / "stim.hex")):
        operation, count, argument, data = split_record(record)
        produced, checked = model.apply(operation, count, argument, data)
        beats.extend(produced)
        if operation == OP_READ and data >> 16 & 1 and (data & 0xFFFF) != (checked & 0xFFFF):
            faults.append(f"record {number}: read data {data & 0xFFFF:#06x}, model {checked:#06x}")
        if operation == OP_BIST and (data & MASK32) != checked:
            faults.append(f"record {number}: signature {data & MASK32:#010x}, model {checked:#010x}")
        if operation == OP_END:
            break
    expected = read_hex(folder / "expect.hex")
    produced = [stripe << 72 | last << 64 | word for stripe, last, word in beats] + [END_BEAT]
    if expected != produced:
        faults.append(f"expect.hex has {len(expected)} lines, the model gives {len(produced)}, "
                      "or their contents differ")
    return faults


def main():
    parser = argparse.ArgumentParser(description="replay case files through the reference model")
    parser.add_argument("cases", nargs="+", help="case folders holding stim.hex and expect.hex")
    parser.add_argument("--kernels", type=int, help="kernel count instead of the package's")
    arguments = parser.parse_args()
    failed = False
    for folder in arguments.cases:
        faults = check_case(folder, arguments.kernels)
        print(f"{folder}: {'FAIL' if faults else 'PASS'}")
        for fault in faults:
            print(f"  {fault}")
        failed |= bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
