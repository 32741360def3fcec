#!/usr/bin/env python3

import pathlib
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import tse_model as model
from tse_model import KIND_HALO, KIND_OWN

# decay table as printed in the specification
SPECIFICATION_TABLE = (
    255, 250, 244, 239, 234, 229, 224, 219,
    214, 210, 205, 201, 197, 192, 188, 184,
    180, 176, 173, 169, 165, 162, 158, 155,
    152, 148, 145, 142, 139, 136, 133, 130,
)

COMBINED_SIGNATURE = 0x6116D551


def lane(x, y, polarity, timestamp):
    return 1 << 31 | timestamp << 15 | polarity << 14 | y << 7 | x


def small_model(weights=1, sum_shift=0, threshold=1, decay=5, leak=0):
    """A model with every weight of kernel 0 set to one value."""
    tse = model.Model(kernels=8)
    nibble = weights & 0xF
    for word in range(7):
        tse.ring_write(4, word, nibble * 0x1111)
    tse.ring_write(4, 0x80, decay)
    tse.ring_write(4, 0x81, sum_shift)
    tse.ring_write(4, 0x82, leak)
    tse.ring_write(4, 0x83, threshold)
    return tse


def sums_of(beats, kernels=8):
    record = 0
    for number, (stripe, last, word) in enumerate(beats):
        record |= word << 64 * number
    sums = []
    for kernel in range(kernels):
        value = record >> 25 + 12 * kernel & 0xFFF
        sums.append(value - 4096 if value & 0x800 else value)
    return record & 0x3FF, record >> 10 & 0x7FFF, sums


def check_decay_table(table):
    assert tuple(table) == SPECIFICATION_TABLE, "decay table differs from the specification"


def test_decay_table():
    check_decay_table(model.DECAY_TABLE)


def test_table_check_rejects_wrong_table():
    wrong = list(model.DECAY_TABLE)
    wrong[5] -= 1
    try:
        check_decay_table(wrong)
    except AssertionError:
        return
    raise AssertionError("the table check passed a wrong table")


def test_age_and_expiry():
    value = model.surface_value
    assert value(0, 0) == 255
    assert value(32, 0) == 127
    assert value(1000, 5) == 130
    assert value(1024, 5) == 127
    assert value(8191, 5) == 1
    assert value(8192, 5) == 0
    assert value(16383, 6) == 1
    assert value(16384, 6) == 0
    assert value(16383, 15) == 255
    assert value(16384, 15) == 0


def test_wrap_and_sign_by_polarity():
    # 32760 then 5 is 13 us in true time, so the neighbour is fresh
    tse = small_model()
    tse.beat(lane(10, 10, 1, 32760))
    beats = tse.beat(lane(11, 10, 1, 5))
    assert sums_of(beats)[2][0] == 255
    beats = tse.beat(lane(12, 10, 0, 6))
    assert sums_of(beats)[2][0] == -2 * 255
    try:
        tse.beat(lane(13, 10, 0, 6 + 8192))
    except model.StreamError:
        return
    raise AssertionError("a step of 8,192 us was taken")


def test_never_written_and_first_timestamp():
    tse = small_model()
    beats = tse.beat(lane(64, 64, 1, 32767))
    assert sums_of(beats)[2][0] == 0
    beats = tse.beat(lane(65, 64, 1, 0))
    assert sums_of(beats)[2][0] == 255


def test_sum_shift():
    tse = small_model(sum_shift=4)
    tse.beat(lane(10, 10, 1, 100))
    assert sums_of(tse.beat(lane(11, 10, 1, 100)))[2][0] == 15
    assert sums_of(tse.beat(lane(12, 10, 0, 100)))[2][0] == -32


def test_leak_and_saturation():
    assert model.leak(-5, 1) == -2
    assert model.leak(100, 2) == 75
    assert model.leak(-2048, 1) == -1024
    assert model.leak(-1, 3) == 0
    assert model.leak(1234, 0) == 1234
    assert model.saturate(2048) == 2047
    assert model.saturate(-2049) == -2048

    # two fresh neighbours of weight 7 give 3,570, saturated at either end by polarity
    tse = small_model(weights=7)
    tse.beat(lane(20, 20, 1, 50))
    assert sums_of(tse.beat(lane(21, 20, 1, 50)))[2][0] == 1785
    assert sums_of(tse.beat(lane(22, 20, 1, 50)))[2][0] == 2047
    assert sums_of(tse.beat(lane(23, 20, 0, 50)))[2][0] == -2048

    # the first event of cell 5 stores 255, the second adds 510 to 255 - 127
    tse = small_model(threshold=2, leak=1)
    tse.beat(lane(19, 20, 1, 50))
    assert tse.beat(lane(20, 20, 1, 50)) == []
    assert sums_of(tse.beat(lane(20, 21, 1, 50)))[2][0] == 638

    # a negative state leaks by its floor shift: -255 - (-128) + 0
    tse = small_model(threshold=2, leak=1)
    tse.beat(lane(19, 20, 1, 50))
    assert tse.beat(lane(20, 20, 0, 50)) == []
    assert sums_of(tse.beat(lane(20, 21, 0, 50)))[2][0] == -127


def test_threshold_and_clear():
    tse = small_model(threshold=2)
    assert tse.beat(lane(40, 40, 1, 10)) == []
    beats = tse.beat(lane(41, 40, 1, 10))
    assert len(beats) == 2 and [last for _, last, _ in beats] == [0, 1]
    index, timestamp, sums = sums_of(beats)
    assert (index, timestamp, sums[0]) == (10 * 32 + 10, 10, 255)
    assert tse.beat(lane(42, 40, 1, 11)) == []
    tse.ring_write(4, 0x83, 0)
    assert sums_of(tse.beat(lane(43, 40, 1, 12)))[2][0] == 2 * 255 + 2 * 255


def test_halo_entry_mapping():
    assert model.dispatch(0) == [(0, 2, KIND_OWN)]
    assert model.dispatch(1) == [(0, 3, KIND_OWN)]
    assert model.dispatch(30) == [(0, 32, KIND_OWN), (1, 0, KIND_HALO)]
    assert model.dispatch(31) == [(0, 33, KIND_OWN), (1, 1, KIND_HALO)]
    assert model.dispatch(32) == [(1, 2, KIND_OWN), (0, 34, KIND_HALO)]
    assert model.dispatch(33) == [(1, 3, KIND_OWN), (0, 35, KIND_HALO)]
    assert model.dispatch(96) == [(3, 2, KIND_OWN), (2, 34, KIND_HALO)]
    assert model.dispatch(127) == [(3, 33, KIND_OWN)]
    assert model.cell_index(37, 9) == 73
    assert model.cell_address(9, 37 % 32 + 2) == 17

    # a pixel written in stripe 0 is read through the halo copy in stripe 1
    tse = small_model()
    assert sums_of(tse.beat(lane(31, 5, 1, 0)))[2][0] == 0
    beats = tse.beat(lane(33, 5, 0, 0))
    assert beats[0][0] == 1
    assert sums_of(beats)[2][0] == -255


def test_bist_signature():
    assert model.background_one(0x00) == 0x00FF00FF00FF00FF
    assert model.background_one(0xA5) == 0xA55AA55AA55AA55A
    assert model.background_zero(0xA5) == 0x5AA55AA55AA55AA5
    assert model.signature_step(0xFFFFFFFF, 0) == 0xFB3EE249
    assert model.signature_step(0x00000001, 0x10) == 0x12
    assert model.fold(0x00FF00FF00FF00FF, 0, 64) == 0x01010101
    assert model.fold(0x00FF00FF, 1, 32) == 0x07F807F8
    reads = model.march_reads(64)
    assert len(reads) == 5 * 256
    assert reads[0] == 0xFF00FF00FF00FF00
    assert reads[256] == 0x00FF00FF00FF00FF
    assert reads[512] == 0x00FF00FF00FF00FF

    # a second implementation straight from the read order of March C-
    order = []
    for ascending, one in ((True, False), (True, True), (False, False), (False, True), (True, False)):
        addresses = range(256) if ascending else range(255, -1, -1)
        order += [(address, one) for address in addresses]

    def rotate(value, amount):
        return (value << amount | value >> 32 - amount) & 0xFFFFFFFF

    def pattern(address, one):
        byte = address if one else 255 - address
        return byte << 24 | (255 - byte) << 16 | byte << 8 | (255 - byte)

    def misr(signature, compact):
        top = signature >> 31
        return (signature << 1 & 0xFFFFFFFF) ^ (0x04C11DB7 if top else 0) ^ compact

    partition = 0xFFFFFFFF
    top = 0xFFFFFFFF
    for address, one in order:
        low = pattern(address, one)
        compact = 0
        for macro in range(7):
            compact ^= low ^ rotate(low, 2 * macro + 1)
        partition = misr(partition, compact)
        top = misr(top, rotate(low, 1) ^ rotate(low, 3))
    for _ in range(4):
        top = misr(top, partition)
    assert model.partition_signature() == partition
    tse = model.Model(kernels=8)
    assert tse.bist() == top == COMBINED_SIGNATURE


def test_bist_clears_and_keeps_registers():
    tse = small_model(decay=9)
    tse.beat(lane(70, 70, 1, 300))
    signature = tse.bist()
    assert tse.ring_read(5, 0x02) == signature & 0xFFFF
    assert tse.ring_read(5, 0x03) == signature >> 16
    assert tse.ring_read(5, 0x01) == 0x6
    assert tse.ring_read(1, 0x85) == 0xA
    assert tse.ring_read(2, 0x80) == 9
    assert sums_of(tse.beat(lane(71, 70, 1, 30000)))[2][0] == 0


def test_registers():
    tse = model.Model(kernels=8)
    assert [tse.ring_read(0, address) for address in range(0x80, 0x89)] == [5, 6, 0, 2, 0, 2, 0, 0, 8]
    assert tse.ring_read(5, 0x04) == 0x7E58
    tse.ring_write(4, 6, 0xFFFF)
    tse.ring_write(4, 0x83, 0x1234)
    assert tse.ring_read(3, 6) == 0xF
    assert tse.ring_read(4, 0x83) == 0x34
    tse.ring_write(2, 0x0F, 0xBEEF)
    assert tse.ring_read(2, 0x0F) == 0
    tse.reset()
    assert tse.ring_read(3, 6) == 0 and tse.ring_read(1, 0x83) == 2


def test_case_check_rejects_wrong_file():
    tse = model.Model(kernels=8)
    records = [model.OP_WRITE << 120 | (4 | 0x83 << 8) << 64 | 1,
               model.OP_READ << 120 | (2 | 0x83 << 8) << 64 | 1 << 16 | 1,
               model.OP_BEAT << 120 | lane(5, 5, 1, 7),
               model.OP_END << 120]
    beats = []
    for record in records:
        beats += tse.apply(*model.split_record(record))[0]
    lines = [f"{stripe << 72 | last << 64 | word:020x}" for stripe, last, word in beats]
    lines.append(f"{model.END_BEAT:020x}")
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder)
        (path / "stim.hex").write_text("".join(f"{record:032x}\n" for record in records))
        (path / "expect.hex").write_text("\n".join(lines) + "\n")
        assert model.check_case(path, kernels=8) == []
        lines[0] = lines[0][:-1] + ("0" if lines[0][-1] != "0" else "1")
        (path / "expect.hex").write_text("\n".join(lines) + "\n")
        assert len(model.check_case(path, kernels=8)) == 1


def main():
    if "--wrong" in sys.argv:
        # shows that the table test fails on a wrong table
        table = list(model.DECAY_TABLE)
        table[5] -= 1
        model.DECAY_TABLE = tuple(table)
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
