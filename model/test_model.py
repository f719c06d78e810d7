import pathlib
import subprocess
import sys

import pytest

import scrb_model as m
from make_cases import CASES, CORRECTION_BASE, SplitMix64

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"


def carryless_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return product


def random_stripe(n, seed):
    rng = SplitMix64(seed)
    data = {member: rng.strip() for member in range(n - 2)}
    p, q = m.parity(n, data)
    strips = dict(data)
    strips[m.P_MEMBER] = p
    strips[m.Q_MEMBER] = q
    return strips


def flip(strips, member, positions, value=0x5A):
    strip = bytearray(strips[member])
    for position in positions:
        strip[position] ^= value
    changed = dict(strips)
    changed[member] = bytes(strip)
    return changed


def read_hex(path):
    words = {}
    address = 0
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if line.startswith("@"):
            address = int(line[1:], 16)
            continue
        words[address] = int(line, 16)
        address += 1
    return words


# GF(2^8)

def test_hand_worked_powers():
    assert m.gf_pow2(7) == 0x80
    assert m.gf_pow2(8) == 0x1D
    assert m.gf_pow2(9) == 0x3A
    assert m.gf_pow2(12) == 0xCD
    assert m.gf_pow2(14) == 0x13
    assert m.gf_pow2(255) == 1


def test_hand_worked_logs():
    assert m.gf_log(0x01) == 0
    assert m.gf_log(0x02) == 1
    assert m.gf_log(0x03) == 25
    assert m.gf_log(0x05) == 50
    assert m.gf_log(0x1D) == 8
    assert m.gf_log(0x28) == 53
    with pytest.raises(ValueError):
        m.gf_log(0)


def test_hand_worked_products():
    assert m.gf_mul(0x03, 0x03) == 0x05
    assert m.gf_mul(0x80, 0x02) == 0x1D
    assert m.gf_mul(0x80, 0x80) == 0x13
    assert m.gf_mul(0x08, 0x05) == 0x28
    assert m.gf_mul(0x02, 0x8E) == 0x01
    assert m.gf_inv(0x02) == 0x8E
    assert m.gf_mul(0x00, 0x53) == 0


def test_tables_against_carryless_multiply():
    assert sorted(m.EXP[:255]) == list(range(1, 256))
    for a in range(256):
        for b in range(0, 256, 7):
            assert m.gf_mul(a, b) == carryless_mul(a, b)
    for member in range(14):
        assert m.SCALE[member][0x01] == m.gf_pow2(member)


# CLASSES AND VERDICTS

def test_byte_classes():
    assert m.classify(0, 0) == (m.BOTH_ZERO, None)
    assert m.classify(0x07, 0) == (m.P_ONLY, None)
    assert m.classify(0, 0x07) == (m.Q_ONLY, None)
    assert m.classify(0x05, 0x28) == (m.BOTH_NONZERO, 3)
    assert m.classify(0x28, 0x05) == (m.BOTH_NONZERO, 252)


def test_hand_worked_stripe():
    zero = bytes(m.STRIP_BYTES)
    strips = {0: zero, 1: flip({1: zero}, 1, [7], 0x05)[1], m.P_MEMBER: zero, m.Q_MEMBER: zero}
    sp, sq = m.syndromes(4, strips)
    assert sp[7] == 0x05 and sq[7] == 0x0A
    result = m.localize(4, sp, sq)
    assert (result.verdict, result.z, result.bad_bytes) == (m.DATA_BAD, 1, 1)
    assert result.correction[7] == 0x05 and result.correction.count(0) == m.STRIP_BYTES - 1
    repaired = dict(strips)
    repaired[1] = m.apply_correction(strips[1], result.correction)
    assert m.localize(4, *m.syndromes(4, repaired)).verdict == m.CLEAN


@pytest.mark.parametrize("n", [4, 9, 16])
def test_corrupted_data_strip_gives_z(n):
    clean = random_stripe(n, 100 + n)
    assert m.localize(n, *m.syndromes(n, clean)).verdict == m.CLEAN
    for z in range(n - 2):
        strips = flip(clean, z, [z, 1000 + z, 4095])
        result = m.localize(n, *m.syndromes(n, strips))
        assert (result.verdict, result.z, result.bad_bytes) == (m.DATA_BAD, z, 3)
        repaired = dict(strips)
        repaired[z] = m.apply_correction(strips[z], result.correction)
        assert repaired == clean


def test_parity_strips():
    clean = random_stripe(6, 7)
    p_bad = m.localize(6, *m.syndromes(6, flip(clean, m.P_MEMBER, [0, 1])))
    q_bad = m.localize(6, *m.syndromes(6, flip(clean, m.Q_MEMBER, [2])))
    assert (p_bad.verdict, p_bad.bad_bytes) == (m.P_BAD, 2)
    assert (q_bad.verdict, q_bad.bad_bytes) == (m.Q_BAD, 1)
    assert q_bad.correction[2] == 0x5A


def test_uncorrectable_mixes():
    n = 6
    clean = random_stripe(n, 8)
    two_z = flip(flip(clean, 0, [10]), 2, [20])
    mixed = flip(flip(clean, 1, [10]), m.P_MEMBER, [20])
    phantom = flip(flip(clean, m.P_MEMBER, [30], 0x01), m.Q_MEMBER, [30], m.gf_pow2(n - 2))
    for strips, bad in ((two_z, 2), (mixed, 2), (phantom, 1)):
        result = m.localize(n, *m.syndromes(n, strips))
        assert (result.verdict, result.z, result.bad_bytes, result.correction) == (m.UNCORRECTABLE, 0, bad, None)


def test_final_verdict_precedence():
    assert m.final_verdict(m.DATA_BAD) == m.DATA_BAD
    assert m.final_verdict(m.DATA_BAD, flags=m.FLAG_LATE) == m.PROTOCOL_ERROR
    assert m.final_verdict(m.CLEAN, stale=True, retry=2, retry_limit=3, flags=m.FLAG_ORDER) == m.STALE_REQUEUED
    assert m.final_verdict(m.CLEAN, stale=True, retry=3, retry_limit=3) == m.STALE_DROPPED
    assert m.final_verdict(m.CLEAN, stale=True, retry=0, retry_limit=0) == m.STALE_DROPPED


# STATUS RECORD AND EGRESS

def test_record_hand_packed():
    record = m.StatusRecord(stripe=0x12345678, members=15, verdict=3, z=13, retry=2, tag=1,
                            follows=1, bad_bytes=4096)
    assert record.pack() == 0x00000000_00001000_00052D3F_12345678
    flagged = m.StatusRecord(stripe=0, members=3, verdict=7,
                             flags=m.FLAG_MEMBER | m.FLAG_TIMEOUT, bad_bytes=1)
    assert flagged.pack() == 0x00000000_00000001_11000073_00000000


def test_record_round_trip():
    rng = SplitMix64(1)
    for _ in range(200):
        record = m.StatusRecord(
            stripe=rng.next() >> 32, members=3 + rng.below(13), verdict=rng.below(8),
            z=rng.below(14), retry=rng.below(16), tag=rng.below(4), follows=rng.below(2),
            flags=rng.below(32), bad_bytes=rng.below(4097))
        assert m.StatusRecord.unpack(record.pack()) == record
    with pytest.raises(ValueError):
        m.StatusRecord.unpack(1 << 51)
    with pytest.raises(ValueError):
        m.StatusRecord.unpack(1 << 77)
    with pytest.raises(ValueError):
        m.StatusRecord(stripe=0, members=16, verdict=0).pack()


def test_record_and_egress_for_stale_and_correction():
    strips = flip(random_stripe(5, 9), 2, [100])
    record, correction = m.scrub(0xABCD, 5, strips, tag=2, retry=1)
    assert (record.verdict, record.z, record.follows, record.tag, record.retry) == (3, 2, 1, 2, 1)
    beats = m.egress_beats(record, correction)
    assert len(beats) == 257
    assert (beats[0].user, beats[0].last, beats[0].data) == (1, 0, record.pack())
    assert [beat.last for beat in beats[1:]] == [0] * 255 + [1]
    assert beats[1 + 100 // 16].data == 0x5A << (8 * (100 % 16))

    stale, none = m.scrub(0xABCD, 5, strips, tag=2, retry=1, stale=True)
    assert (stale.verdict, stale.z, stale.follows, stale.bad_bytes, none) == (5, 0, 0, 1, None)
    only = m.egress_beats(stale)
    assert len(only) == 1 and (only[0].user, only[0].last) == (1, 1)


# FILL AND PROTOCOL CHECKS

def beats_of(tag, strips):
    for member, strip in strips.items():
        for offset, word in enumerate(m.strip_to_words(strip)):
            yield m.Beat(tag, member, offset, word)


def test_fill_syndromes_match_strips():
    strips = flip(random_stripe(4, 11), 0, [17])
    checker = m.FillChecker()
    checker.allocate(0, 4)
    stream = list(beats_of(0, strips))
    for beat0, beat1 in zip(stream[0::2], stream[1::2]):
        assert checker.cycle(beat0, beat1) == (m.Outcome(m.ACCEPT), m.Outcome(m.ACCEPT))
    assert checker.ended(0) and checker.flags(0) == 0
    assert checker.syndromes(0) == m.syndromes(4, strips)
    assert checker.localize(0).verdict == m.DATA_BAD
    assert checker.commit(0) == 0
    assert checker.release_buffer(0)


def test_protocol_flags():
    checker = m.FillChecker()
    checker.allocate(0, 4)
    drop = m.DROP
    assert checker.beat(m.Beat(0, 2, 0)) == m.Outcome(drop, m.FLAG_MEMBER)
    assert checker.beat(m.Beat(0, 0, 0)) == m.Outcome(m.ACCEPT)
    assert checker.beat(m.Beat(0, 0, 0)) == m.Outcome(drop, m.FLAG_DUPLICATE)
    assert checker.cycle(m.Beat(0, 1, 1), m.Beat(0, 1, 1)) == (m.Outcome(m.ACCEPT),
                                                              m.Outcome(drop, m.FLAG_DUPLICATE))
    assert checker.cycle(m.Beat(0, 1, 0), m.Beat(0, 14, 0)) == (m.Outcome(m.ACCEPT), m.Outcome(m.ACCEPT))
    assert checker.cycle(m.Beat(0, 15, 0), m.Beat(0, 15, 0)) == (m.Outcome(m.ACCEPT),
                                                                m.Outcome(drop, m.FLAG_DUPLICATE))
    assert checker.beat(m.Beat(0, 14, 0)) == m.Outcome(drop, m.FLAG_LATE)
    assert checker.flags(0) == m.FLAG_MEMBER | m.FLAG_DUPLICATE | m.FLAG_LATE
    assert checker.beat(m.Beat(3, 0, 0)) == m.Outcome(m.FOREIGN)
    assert checker.foreign_beats == 1


def test_order_wait_and_timeouts():
    checker = m.FillChecker()
    checker.allocate(0, 4)
    checker.allocate(1, 4)
    checker.allocate(2, 4)
    assert checker.beat(m.Beat(0, 0, 0)) == m.Outcome(m.ACCEPT)
    assert checker.beat(m.Beat(1, 0, 0)) == m.Outcome(m.ACCEPT)
    assert checker.beat(m.Beat(2, 0, 0)) == m.Outcome(m.DROP, m.FLAG_ORDER)

    checker.timeout_entry(0, 0)
    assert checker.syndromes(0)[0][:16] == bytes(16)
    assert checker.beat(m.Beat(0, 1, 0)) == m.Outcome(m.DROP, m.FLAG_LATE)
    checker.timeout_stripe(0)
    assert checker.ended(0) and checker.flags(0) == m.FLAG_TIMEOUT | m.FLAG_LATE
    assert checker.beat(m.Beat(0, 0, 9)) == m.Outcome(m.DROP, m.FLAG_LATE)
    assert checker.localize(0).verdict == m.CLEAN

    assert checker.beat(m.Beat(2, 0, 0)) == m.Outcome(m.WAIT)
    assert checker.commit(0) == m.FLAG_TIMEOUT | m.FLAG_LATE
    assert checker.beat(m.Beat(2, 0, 0)) == m.Outcome(m.WAIT)
    assert checker.release_buffer(0)
    assert checker.beat(m.Beat(2, 0, 0)) == m.Outcome(m.ACCEPT)
    assert checker.flags(2) == m.FLAG_ORDER


def test_protocol_error_record():
    strips = flip(random_stripe(4, 12), 1, [40])
    checker = m.FillChecker()
    checker.allocate(1, 4, stripe=0x31)
    for beat in beats_of(1, strips):
        assert checker.beat(beat).action == m.ACCEPT
        if (beat.member, beat.offset) == (0, 2):
            assert checker.beat(m.Beat(1, 3, 2, 0xFF)) == m.Outcome(m.DROP, m.FLAG_MEMBER)
    localization = checker.localize(1)
    flags = checker.commit(1)
    record, correction = m.make_record(0x31, 4, localization, tag=1, flags=flags)
    assert (record.verdict, record.flags, record.bad_bytes, correction) == (m.PROTOCOL_ERROR, m.FLAG_MEMBER, 1, None)


# LOCK TABLE AND WRITE NOTIFY

def notify_case(alloc_edge, commit_edge, notify_edge, stripe=0x77):
    lock = m.LockTable()
    hit = None
    commit = None
    for edge in sorted({alloc_edge, commit_edge, notify_edge} - {None}):
        result, answers = lock.step(
            edge,
            allocate=(1, stripe, 3, 0) if edge == alloc_edge else None,
            commit=1 if edge == commit_edge else None,
            notifies=[(0, stripe)] if edge == notify_edge else [])
        if answers:
            assert answers[0].edge == edge + 3
            hit = answers[0].hit
        if result is not None:
            commit = result
    return hit, commit


def test_meeting_table():
    t = 10
    assert notify_case(t, None, t) == (True, None)
    assert notify_case(t + 1, None, t)[0] is False
    hit, commit = notify_case(t - 5, t, t)
    assert hit is False and commit.stale is False
    hit, commit = notify_case(t - 5, t + 1, t)
    assert hit is True and commit.stale is True and commit.verdict == m.STALE_REQUEUED


def test_lock_table_agrees_with_meeting_rule():
    for alloc_edge in range(1, 6):
        for commit_edge in range(alloc_edge + 1, 8):
            for notify_edge in range(0, 9):
                hit, commit = notify_case(alloc_edge, commit_edge, notify_edge)
                expected = m.notify_hits(notify_edge, alloc_edge, commit_edge)
                assert hit == expected
                assert commit.stale == expected


def test_both_ports_and_two_entries():
    lock = m.LockTable()
    lock.step(1, allocate=(0, 0x10, 3, 0))
    lock.step(2, allocate=(1, 0x10, 3, 0))
    _, answers = lock.step(3, notifies=[(0, 0x10), (1, 0x10)])
    assert [(answer.port, answer.edge, answer.hit) for answer in answers] == [(0, 6, True), (1, 6, True)]
    assert lock.entries[0].stale and lock.entries[1].stale
    _, answers = lock.step(4, notifies=[(1, 0x11)])
    assert answers[0].hit is False


def test_requeue_and_retry_limit():
    lock = m.LockTable(retry_limit=2)
    lock.step(1, allocate=(0, 0x20, 5, 1))
    lock.step(2, allocate=(1, 0x21, 5, 2))
    lock.step(3, notifies=[(0, 0x20), (1, 0x21)])
    first, _ = lock.step(4, commit=0)
    second, _ = lock.step(5, commit=1)
    assert (first.verdict, first.requeue) == (m.STALE_REQUEUED, (0x20, 5, 2))
    assert (second.verdict, second.requeue) == (m.STALE_DROPPED, None)
    assert lock.valid_mask() == 0


def test_queue_order():
    queue = m.StripeQueue()
    lock = m.LockTable()
    assert not queue.push(0x1, 2)
    for stripe in range(8):
        assert queue.push(stripe, 3)
    assert not queue.push(8, 3)
    assert queue.take(False, lock) is None
    assert queue.take(True, lock) == (0, 0, 3, 0)
    lock.step(1, allocate=(0, 0, 3, 0))
    queue.requeue(0x99, 7, 1)
    assert queue.take(True, lock) == (1, 0x99, 7, 1)
    assert queue.take(True, lock) == (2, 1, 3, 0)
    queue.next_tag = 0
    assert queue.take(True, lock) is None


# REGISTER RING

def test_header_encoding():
    assert m.request(0x07, hops=1) == 0x00010007
    assert m.request(0x01, write=True) == 0x40000001
    assert m.Header(reply=True, error=True, address=0x06).encode() == 0xA0000006
    assert m.Header.decode(0xC0030005) == m.Header(True, True, False, 3, 5)


def test_node_forwarding():
    node = m.RingNode()
    assert node.forward(0x80000001, 0x1234) == (0x80000001, 0x1234)
    assert node.forward(m.request(0x01, write=True, hops=2), 0) == (m.request(0x01, write=True, hops=1), 0)
    assert node.forward(m.request(0x00), 0xFFFF) == (0x80000000, 0x53435242)


def test_register_reset_values():
    node = m.RingNode()
    expected = {0x00: 0x53435242, 0x01: 0x1, 0x02: 0x1000, 0x03: 0x10000, 0x04: 0x3,
                0x05: 0x0, 0x07: 0x0, 0x08: 0x0}
    for address in list(expected) + list(range(0x10, 0x1B)):
        assert node.serve(False, address, 0) == (False, expected.get(address, 0))


def test_register_access_rules():
    node = m.RingNode()
    assert node.serve(True, 0x01, 0xFFFFFFFE) == (False, 0xFFFFFFFE)
    assert node.serve(False, 0x01, 0) == (False, 0)
    assert node.core.config["CONTROL"] == 0
    assert node.serve(True, 0x00, 5) == (True, 5)
    assert node.serve(True, 0x10, 5) == (True, 5)
    assert node.serve(False, 0x09, 0) == (True, 0)
    assert node.serve(False, 0x06, 0) == (True, 0)
    assert node.serve(True, 0x05, 0xCAFE) == (False, 0xCAFE)
    assert node.serve(True, 0x06, 2) == (True, 2)
    for count in range(8):
        assert node.serve(True, 0x06, 15)[0] is False
    assert node.serve(True, 0x06, 15)[0] is True
    assert node.core.queue.descriptors[0] == (0xCAFE, 15, 0)
    assert node.serve(False, 0x07, 0) == (False, 8)


def test_core_reset_and_resend():
    node = m.RingNode()
    node.serve(True, 0x04, 7)
    node.core.count_record(m.DATA_BAD)
    node.core_reset_begin()
    assert node.serve(False, 0x08, 0) == (False, 1)
    assert node.serve(False, 0x10, 0) == (True, 0)
    assert node.serve(True, 0x06, 3) == (True, 3)
    assert node.serve(True, 0x02, 0x40) == (False, 0x40)
    assert node.core.config["ENTRY_TIMEOUT"] == 0x1000
    node.core_reset_end()
    assert node.core.config["ENTRY_TIMEOUT"] == 0x40 and node.core.config["RETRY_LIMIT"] == 7
    assert node.core.lock.retry_limit == 7
    assert node.serve(False, 0x14, 0) == (False, 0)
    node.ring_reset()
    assert node.core.config["RETRY_LIMIT"] == 3


def test_counters_and_status():
    core = m.CoreDomain()
    core.counters["CLEAN"] = 0xFFFFFFFF
    core.count_record(m.CLEAN)
    assert core.counters["CLEAN"] == 0 and core.counters["STRIPES"] == 1
    core.lock.step(1, allocate=(2, 5, 3, 0))
    core.queue.push(6, 4)
    core.queue.requeue(7, 4, 1)
    assert core.status() == 0x1 | 0x4 << 4 | 0x1 << 8


# GENERATED CASES

def test_cases_are_reproducible(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    made = sorted(path.name for path in tmp_path.iterdir())
    kept = sorted(path.name for path in CASE_DIR.glob("*.hex"))
    assert made == kept
    for name in made:
        assert (tmp_path / name).read_bytes() == (CASE_DIR / name).read_bytes(), name


def test_case_files_agree_with_model():
    records = read_hex(CASE_DIR / "cases.hex")
    assert len(records) == len(CASES) + 1 and records[len(CASES)] == 0
    seen = set()
    for index, (name, n, _, verdict, z) in enumerate(CASES):
        path = CASE_DIR / f"case_{index:02d}.hex"
        assert path.read_text().startswith("// generated by model/make_cases.py")
        words = read_hex(path)
        strips = {member: m.words_to_strip([words[256 * member + beat] for beat in range(256)])
                  for member in m.member_codes(n)}
        record = m.StatusRecord.unpack(records[index])
        expected, correction = m.scrub(record.stripe, n, strips)
        assert record == expected and (record.verdict, record.z) == (verdict, z), name
        strip_words = [words.get(CORRECTION_BASE + beat) for beat in range(256)]
        if correction is None:
            assert strip_words == [None] * 256, name
        else:
            assert strip_words == m.strip_to_words(correction), name
        seen.add(record.verdict)
    assert seen == {m.CLEAN, m.P_BAD, m.Q_BAD, m.DATA_BAD, m.UNCORRECTABLE}
