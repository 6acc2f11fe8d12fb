# Reference model tests

import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import mre_model as mre  # noqa: E402

CASES = ROOT / "tests" / "cases"
ONES = (1 << 64) - 1


def window(high, bitmap):
    return mre.pack_window(high, bitmap)


def fields(entry):
    return mre.get_field(entry, mre.WINDOW_HIGH), mre.get_field(entry, mre.WINDOW_BITMAP)


# Slice and table index

def test_slice_and_index():
    print("slice hash and table index")
    assert (mre.slice_of(0), mre.index_of(0)) == (0, 0)
    assert (mre.slice_of(0x3FF), mre.index_of(0x3FF)) == (3, 0xFF)
    assert (mre.slice_of(5), mre.index_of(5)) == (0, 1)
    assert (mre.slice_of(6), mre.index_of(6)) == (3, 1)
    assert (mre.slice_of(21), mre.index_of(21)) == (1, 5)
    assert mre.group_of(1, 5) == 21

    # Every group has its own place
    places = {(mre.slice_of(group), mre.index_of(group)) for group in range(1024)}
    assert len(places) == 1024


def test_descriptor_layout():
    print("packet and slice descriptor fields")
    descriptor = mre.Descriptor(group=0x2A5, slot=0x7E, sequence=0x0123_4567_89AB_CDEF,
                                handle=0xDEAD_BEEF, length=0x05DC)
    bits = descriptor.bits()
    assert bits & 0x3FF == 0x2A5
    assert (bits >> 10) & 0xFF == 0x7E
    assert (bits >> 18) & ONES == 0x0123_4567_89AB_CDEF
    assert (bits >> 82) & 0xFFFF_FFFF == 0xDEAD_BEEF
    assert (bits >> 114) == 0x05DC
    assert mre.Descriptor.from_bits(bits | (1 << 200)) == descriptor

    slice_bits = descriptor.slice_bits()
    assert slice_bits & 0xFF == 0xA9
    assert (slice_bits >> 8) & 0xFF == 0x7E
    assert (slice_bits >> 16) & ONES == 0x0123_4567_89AB_CDEF
    assert (slice_bits >> 80) & 0xFFFF_FFFF == 0xDEAD_BEEF
    assert slice_bits >> 112 == 0x05DC

    # Accept raw descriptor bits, ignoring the reserved field
    engine = mre.Engine()
    result = engine.accept(bits | (1 << 255))
    assert result.descriptor == descriptor
    assert result.slice_number == mre.slice_of(0x2A5)
    assert result.verdict == mre.DISABLED


# Anti-replay window

def test_window_zeros_accepts_zero_once():
    print("window of zeros and sequence 0")
    verdict, entry = mre.check_window(0, 0)
    assert verdict == mre.FRESH
    assert fields(entry) == (0, 1)
    verdict, again = mre.check_window(entry, 0)
    assert verdict == mre.REPLAYED
    assert again == entry


def test_window_jump_of_64_or_more():
    print("window jump by 63, 64 and more")
    verdict, entry = mre.check_window(window(100, ONES), 163)
    assert verdict == mre.FRESH
    assert fields(entry) == (163, 0x8000_0000_0000_0001)

    verdict, entry = mre.check_window(window(100, ONES), 164)
    assert verdict == mre.FRESH
    assert fields(entry) == (164, 1)

    verdict, entry = mre.check_window(window(100, ONES), 100 + 5000)
    assert fields(entry) == (5100, 1)


def test_window_distance_63_and_64():
    print("window distance 63 fresh, 64 stale")
    start = window(1000, 1)
    verdict, entry = mre.check_window(start, 937)
    assert verdict == mre.FRESH
    assert fields(entry) == (1000, 1 | (1 << 63))
    verdict, _ = mre.check_window(entry, 937)
    assert verdict == mre.REPLAYED

    verdict, entry = mre.check_window(start, 936)
    assert verdict == mre.STALE
    assert entry == start


def test_window_small_steps():
    print("window shift by one and fill in")
    verdict, entry = mre.check_window(window(10, 0b101), 12)
    assert verdict == mre.FRESH
    assert fields(entry) == (12, 0b10101)
    verdict, entry = mre.check_window(entry, 11)
    assert verdict == mre.FRESH
    assert fields(entry) == (12, 0b10111)
    verdict, _ = mre.check_window(entry, 10)
    assert verdict == mre.REPLAYED


def test_window_no_wrap():
    print("sequence numbers do not wrap")
    verdict, entry = mre.check_window(window(ONES, 1), 0)
    assert verdict == mre.STALE
    verdict, entry = mre.check_window(window(ONES - 1, 1), ONES)
    assert verdict == mre.FRESH
    assert fields(entry) == (ONES, 0b11)


# Engine set-up

def engine_with_group(count, head=5, enable=True):
    engine = mre.Engine()
    header = mre.ipv6_header(payload_length=16, destination=0x20010DB8 << 96 | 1)
    engine.write_template(1, 1, mre.pack_template(header, 0x1234))
    engine.write_template(1, 2, mre.pack_template(mre.ipv6_header(payload_length=8), 0x0042))
    engine.write_node(1, 5, mre.pack_node(1, 0x1111, 2, 0x2222, 9))
    engine.write_node(1, 9, mre.pack_node(1, 0x3333, 2, 0x4444, 5))
    engine.write_window(1, 7, 0, 0)
    engine.write_group(21, head, count, enable)
    return engine


def tags(result):
    return [copy.tag for copy in result.copies]


def last_bits(result):
    return [mre.get_field(copy.bits, mre.COPY_LAST) for copy in result.copies]


# Replication

def test_copy_fields():
    print("copy descriptor built bit for bit")
    engine = engine_with_group(1)
    result = engine.accept(mre.Descriptor(21, 7, 0, handle=0xCAFEF00D, length=100))
    assert result.verdict == mre.FRESH
    assert len(result.copies) == 1
    assert result.copies[0].bits == int(
        "9234" "1111" "cafef00d" "60000000" "0074" "32" "40"
        "20010db8000000000000000000000001", 16)


def test_payload_length_wraps():
    print("payload length modulo 2^16")
    template = mre.pack_template(mre.ipv6_header(payload_length=0xFFF0), 0)
    copy = mre.build_copy(template, 0x0020, 0, 0, False)
    assert mre.get_field(copy, mre.COPY_PAYLOAD_LENGTH) == 0x0010


def test_odd_count():
    print("odd count leaves receiver 1 of the last node")
    engine = engine_with_group(3)
    result = engine.accept(mre.Descriptor(21, 7, 0))
    assert tags(result) == [0x1111, 0x2222, 0x3333]
    assert last_bits(result) == [0, 0, 1]
    assert [copy.template_index for copy in result.copies] == [1, 2, 1]


def test_count_zero():
    print("count 0 accepts and emits nothing")
    engine = engine_with_group(0)
    result = engine.accept(mre.Descriptor(21, 7, 0))
    assert result.verdict == mre.FRESH
    assert result.copies == []
    assert engine.read(0x4000 | mre.SLICE_ACCEPTED) == 1
    assert engine.read(0x4000 | mre.SLICE_COPIES) == 0
    assert fields(engine.slices[1].windows[7]) == (0, 1)


def test_count_beyond_list_revisits_nodes():
    print("count larger than the list follows next pointers")
    engine = engine_with_group(6)
    result = engine.accept(mre.Descriptor(21, 7, 0))
    assert tags(result) == [0x1111, 0x2222, 0x3333, 0x4444, 0x1111, 0x2222]


def test_count_2048_over_1024_nodes():
    print("count 2,048 over every node of a slice")
    engine = mre.Engine()
    engine.write_template(2, 0, mre.pack_template(mre.ipv6_header(), 0))
    for node in range(1024):
        engine.write_node(2, node, mre.pack_node(0, 2 * node, 0, 2 * node + 1, (node + 1) % 1024))
    group = mre.group_of(2, 17)
    engine.write_group(group, 0, 2048)
    engine.write_window(2, 3, 0, 0)
    result = engine.accept(mre.Descriptor(group, 3, 1))
    assert tags(result) == list(range(2048))
    assert last_bits(result) == [0] * 2047 + [1]
    assert engine.read((2 << 14) | mre.SLICE_COPIES) == 2048
    assert engine.read((2 << 14) | mre.GROUP_BASE | 17) == (2048 << 10) | (1 << 22)


def test_disabled_group():
    print("disabled group drops without a window change")
    engine = engine_with_group(2, enable=False)
    result = engine.accept(mre.Descriptor(21, 7, 0))
    assert result.verdict == mre.DISABLED
    assert result.copies == []
    assert engine.read(0x4000 | mre.SLICE_DISABLED) == 1
    assert engine.read(0x4000 | mre.SLICE_ACCEPTED) == 0
    assert fields(engine.slices[1].windows[7]) == (0, 0)

    engine.write_group(21, 5, 2, True)
    assert engine.accept(mre.Descriptor(21, 7, 0)).verdict == mre.FRESH


def test_two_slots_of_one_sender():
    print("one sender in two groups uses two slots")
    engine = engine_with_group(1)
    other = mre.group_of(1, 6)
    engine.write_group(other, 9, 1)
    engine.write_window(1, 8, 0, 0)
    assert engine.accept(mre.Descriptor(21, 7, 40)).verdict == mre.FRESH
    assert engine.accept(mre.Descriptor(other, 8, 40)).verdict == mre.FRESH
    assert engine.accept(mre.Descriptor(21, 7, 40)).verdict == mre.REPLAYED
    assert engine.accept(mre.Descriptor(other, 8, 39)).verdict == mre.FRESH
    assert fields(engine.slices[1].windows[7]) == (40, 1)
    assert fields(engine.slices[1].windows[8]) == (40, 0b11)


def test_counters():
    print("counters count, wrap and take written values")
    engine = engine_with_group(2)
    engine.write_window(1, 7, 1000, 1)
    engine.write(0x4000 | mre.SLICE_ACCEPTED, 0xFFFF_FFFF)
    engine.accept(mre.Descriptor(21, 7, 1001))
    engine.accept(mre.Descriptor(21, 7, 1001))
    engine.accept(mre.Descriptor(21, 7, 900))
    assert engine.read(0x4000 | mre.SLICE_ACCEPTED) == 0
    assert engine.read(0x4000 | mre.SLICE_REPLAYED) == 1
    assert engine.read(0x4000 | mre.SLICE_STALE) == 1
    assert engine.read(0x4000 | mre.SLICE_COPIES) == 2
    assert engine.read(mre.SPINE_INGRESS_COUNT) == 3
    assert engine.read(mre.SPINE_EGRESS_COUNT) == 2


# Register port

def test_staging_and_commit():
    print("window entry staged and committed by its last word")
    engine = mre.Engine()
    base = 0x8000 | mre.WINDOW_BASE | (9 << 2)
    engine.write(base + 0, 0x1111_1111)
    engine.write(base + 1, 0x2222_2222)
    engine.write(base + 2, 0x3333_3333)
    assert engine.read(base + 0) == 0
    engine.write(base + 3, 0x4444_4444)
    assert [engine.read(base + word) for word in range(4)] == [
        0x1111_1111, 0x2222_2222, 0x3333_3333, 0x4444_4444]

    # Keep the staged words after a commit
    engine.write(base + 4 + 3, 0x5555_5555)
    assert [engine.read(base + 4 + word) for word in range(4)] == [
        0x1111_1111, 0x2222_2222, 0x3333_3333, 0x5555_5555]

    # Share one staging register between tables
    node = 0x8000 | mre.NODE_BASE | (300 << 1)
    engine.write(node + 1, 0x0000_0003)
    assert engine.read(node) == 0x1111_1111
    assert engine.slices[2].nodes[300] == (3 << 32) | 0x1111_1111


def test_address_map():
    print("address decode, unmapped space and slice registers")
    engine = mre.Engine()
    assert engine.decode(0x2003) == ("slice", 0, 0x2003)
    assert engine.decode(0xC400) == ("slice", 3, 0x0400)
    assert engine.decode(0x3004) == ("spine", 0x3004)
    for address in (0x7000, 0x7FFF, 0xB123, 0xF000):
        assert engine.decode(address) == ("unmapped",)
        engine.write(address, 0xFFFF_FFFF)
        assert engine.read(address) == 0
    assert engine.read(0x4000 | 0x2009) == 0
    assert engine.read(0x4000 | mre.SLICE_QUOTA) == 8
    engine.write(0x4000 | mre.SLICE_QUOTA, 0x1FF)
    assert engine.read(0x4000 | mre.SLICE_QUOTA) == 0xFF
    assert engine.read(0x4000 | mre.SLICE_CONFIG) == 4
    engine.write(0x4000 | mre.SLICE_CONFIG, 7)
    assert engine.read(0x4000 | mre.SLICE_CONFIG) == 4

    # Group entry with reserved bits reads back whole
    engine.write(0x4000 | mre.GROUP_BASE | 5, 0xFF80_0000 | (1 << 22) | (7 << 10) | 3)
    assert engine.read(0x4000 | mre.GROUP_BASE | 5) == 0xFFC0_1C03


def test_reset_keeps_tables():
    print("core reset clears counters and keeps tables")
    engine = engine_with_group(2)
    engine.accept(mre.Descriptor(21, 7, 5))
    engine.write(0x4000 | mre.SLICE_QUOTA, 3)
    engine.reset()
    assert engine.read(0x4000 | mre.SLICE_ACCEPTED) == 0
    assert engine.read(0x4000 | mre.SLICE_QUOTA) == 8
    assert fields(engine.slices[1].windows[7]) == (5, 1)
    assert engine.accept(mre.Descriptor(21, 7, 5)).verdict == mre.REPLAYED


# Order checker

def two_descriptor_results():
    engine = engine_with_group(3)
    first = engine.accept(mre.Descriptor(21, 7, 1, handle=1))
    second = engine.accept(mre.Descriptor(21, 7, 2, handle=2))
    return [first, second]


def test_order_checker_accepts_legal_trace():
    print("order checker passes a legal two-port trace")
    results = two_descriptor_results()
    a = [copy.bits for copy in results[0].copies]
    b = [copy.bits for copy in results[1].copies]
    trace = [(10, 0, a[0]), (10, 1, a[1]), (11, 1, b[0]), (11, 0, a[2]),
             (12, 0, b[1]), (14, 1, b[2])]
    assert mre.check_trace(results, trace) == 6

    # Copies of one cycle may be taken in either port order
    trace = [(10, 1, a[0]), (10, 0, a[1]), (11, 0, a[2]), (12, 0, b[0]),
             (12, 1, b[1]), (13, 0, b[2])]
    assert mre.check_trace(results, trace) == 6


def test_order_checker_rejects_bad_traces():
    print("order checker rejects bad traces")
    results = two_descriptor_results()
    a = [copy.bits for copy in results[0].copies]
    b = [copy.bits for copy in results[1].copies]

    # Swap list order inside one descriptor
    with pytest.raises(mre.OrderError, match="list order"):
        mre.check_trace(results, [(1, 0, a[1]), (2, 0, a[0]), (3, 0, a[2]),
                                  (4, 0, b[0]), (5, 0, b[1]), (6, 0, b[2])])

    # Let the later descriptor overtake on one receiver
    with pytest.raises(mre.OrderError, match="overtook"):
        mre.check_trace(results, [(1, 0, a[0]), (2, 0, b[0]), (3, 1, b[1]),
                                  (4, 0, a[1]), (5, 0, a[2]), (6, 0, b[2])])

    # Drop a copy
    with pytest.raises(mre.OrderError, match="missing"):
        mre.check_trace(results, [(1, 0, a[0]), (2, 0, a[1]), (3, 0, a[2]),
                                  (4, 0, b[0]), (5, 0, b[1])])

    # Change one bit of a copy
    with pytest.raises(mre.OrderError, match="unexpected"):
        mre.check_trace(results, [(1, 0, a[0] ^ (1 << 255)), (2, 0, a[1]), (3, 0, a[2]),
                                  (4, 0, b[0]), (5, 0, b[1]), (6, 0, b[2])])

    # Two copies on one port in one cycle
    with pytest.raises(mre.OrderError, match="more than one"):
        mre.check_trace(results, [(1, 0, a[0]), (1, 0, a[1])])


def test_order_checker_other_groups_free():
    print("copies of different groups may interleave freely")
    engine = engine_with_group(2)
    other = mre.group_of(1, 6)
    engine.write_group(other, 5, 2)
    engine.write_window(1, 8, 0, 0)
    first = engine.accept(mre.Descriptor(21, 7, 1, handle=1))
    second = engine.accept(mre.Descriptor(other, 8, 1, handle=2))
    a = [copy.bits for copy in first.copies]
    b = [copy.bits for copy in second.copies]
    assert mre.check_trace([first, second], [(1, 0, b[0]), (2, 0, b[1]), (3, 0, a[0]), (4, 0, a[1])]) == 4


# Case files

CASE_FILES = sorted(CASES.glob("model_*.json"))


@pytest.mark.parametrize("path", CASE_FILES, ids=[path.stem for path in CASE_FILES])
def test_case_file(path):
    case = json.loads(path.read_text())
    print(f"case {path.name}: {case['title']}")
    engine, results = mre.run_case(case)
    expect = case["expect"]

    assert [result.verdict for result in results] == expect["verdicts"]
    copies = expect.get("copies")
    if isinstance(copies, list):
        assert [[f"{copy.bits:064x}" for copy in result.copies] for result in results] == copies
    for slice_number, counters in expect.get("counters", {}).items():
        for name, value in counters.items():
            assert engine.slices[int(slice_number)].counters[name] == value, name
    for item in expect.get("windows", []):
        entry = engine.slices[item["slice"]].windows[item["slot"]]
        assert fields(entry) == (item["high"], item["bitmap"])

    # Check the model's own copies in order on one port
    trace = [(cycle, 0, copy.bits) for cycle, copy in
             enumerate(copy for result in results for copy in result.copies)]
    mre.check_trace(results, trace)


def test_case_files_present():
    print(f"{len(CASE_FILES)} case files")
    assert len(CASE_FILES) >= 5


def test_command_line():
    print("command line prints the expected copies")
    output = subprocess.run(
        [sys.executable, "-m", "model.mre_model", str(CASES / "model_list_walk.json")],
        cwd=ROOT, capture_output=True, text=True, check=True).stdout
    assert "descriptor 0 group 21 slice 1 slot 7 sequence 0: fresh, 3 copies" in output
    assert "  80013333cafef00d60000000008c324000000000000000000000000000000003" in output
    assert "descriptor 1 group 21 slice 1 slot 7 sequence 0: replayed, 0 copies" in output
