# ============================================================================
# test_model.py : self-test of the reference model
# ============================================================================

import sys

from emuwren_ord_model import (
    DEFAULT_DEPTH,
    ID_VALUE,
    ORDER_LOCK_BIT,
    OrderingModel,
    completion_word,
    decode,
    group_of,
    make_word,
    with_group,
)

SELF_ID = 0x0A00
PRODUCER = 0x0100
CONSUMER = 0x0200


# ----------------------------------------------------------------------------
# Headers
# ----------------------------------------------------------------------------
def request(fmt, kind, seq, requester, tag=0, ro=False, ido=False, dw2=0, dw3=0, inline=False, be=0xF):
    dw0 = (fmt << 29) | (kind << 24) | (int(ido) << 18) | (int(ro) << 13) | 1
    dw1 = (requester << 16) | (tag << 8) | be
    return make_word([dw0, dw1, dw2, dw3], seq, inline=inline, handle=seq + 7)


def write(seq, requester=PRODUCER, **attributes):
    return request(0b010, 0b00000, seq, requester, **attributes)


def read(seq, requester=CONSUMER, **attributes):
    return request(0b000, 0b00000, seq, requester, **attributes)


def completion(seq, completer, requester, tag, ro=False, ido=False):
    dw0 = (0b010 << 29) | (0b01010 << 24) | (int(ido) << 18) | (int(ro) << 13) | 1
    return make_word([dw0, (completer << 16) | 4, (requester << 16) | (tag << 8), 0], seq)


def cfg_read(seq, register):
    return request(0b000, 0b00100, seq, CONSUMER, tag=seq, dw2=(SELF_ID << 16) | (register << 2))


def cfg_write(seq, register, data, inline=True, be=0xF, ro=False, ido=False):
    return request(0b010, 0b00100, seq, CONSUMER, tag=seq, dw2=(SELF_ID << 16) | (register << 2),
                   dw3=data, inline=inline, be=be, ro=ro, ido=ido)


def released(word, shift=8):
    return with_group(word, group_of(decode(word).order_id, shift))


def ack(group, count):
    return (count << 4) | group


def run(ingress, releases, acks=()):
    model = OrderingModel(SELF_ID)
    events = [(cycle, 0, port, word) for cycle, port, word in ingress]
    events += [(cycle, 1, lane, word) for cycle, lane, word in releases]
    events += [(cycle, 2, port, value) for cycle, port, value in acks]
    for cycle, kind, index, value in sorted(events, key=lambda event: event[:3]):
        (model.ingress, model.release, model.acknowledge)[kind](cycle, index, value)
    return model.finish()


def in_order(words, first_cycle=20):
    return [(first_cycle + index, 0, word) for index, word in enumerate(words)]


# ----------------------------------------------------------------------------
# Sequence order
# ----------------------------------------------------------------------------
def test_sequence_restored_across_ports():
    words = [write(seq, ro=True) for seq in range(8)]
    arrivals = [(0, 2, words[2]), (0, 3, words[3]), (1, 0, words[0]), (1, 1, words[1]),
                (2, 0, words[4]), (2, 3, words[7]), (3, 1, words[5]), (3, 2, words[6])]
    releases = [(20 + seq // 2, seq % 2, released(words[seq])) for seq in range(8)]
    assert run(arrivals, releases) == []


def test_missing_release_reported():
    words = [write(0, ro=True), write(1, ro=True)]
    errors = run([(0, 0, words[0]), (0, 1, words[1])], in_order([released(words[0])]))
    assert any("never released" in error for error in errors)


def test_lane_one_alone_rejected():
    word = write(0, ro=True)
    errors = run([(0, 0, word)], [(20, 1, released(word))])
    assert any("lanes" in error for error in errors)


# ----------------------------------------------------------------------------
# Ordering rules
# ----------------------------------------------------------------------------
def test_strong_write_passing_write_rejected():
    first, second = write(0, ro=True), write(1)
    errors = run([(0, 0, first), (0, 1, second)], in_order([released(second), released(first)]))
    assert any("passed seq 0" in error for error in errors)


def test_relaxed_write_may_pass():
    first, second = write(0), write(1, ro=True)
    assert run([(0, 0, first), (0, 1, second)], in_order([released(second), released(first)])) == []


def test_ido_read_passes_other_requester_only():
    older = write(0, ro=True)
    for requester, legal in ((CONSUMER, True), (PRODUCER, False)):
        newer = read(1, requester=requester, ido=True)
        errors = run([(0, 0, older), (0, 1, newer)], in_order([released(newer), released(older)]))
        assert (errors == []) == legal, errors


def test_completions_of_one_transaction_stay_in_order():
    for tags, legal in (((5, 5), False), ((5, 6), True)):
        first = completion(0, 0x0900, CONSUMER, tags[0])
        second = completion(1, 0x0900, CONSUMER, tags[1])
        errors = run([(0, 0, first), (0, 1, second)], in_order([released(second), released(first)]))
        assert (errors == []) == legal, errors


# ----------------------------------------------------------------------------
# Visibility
# ----------------------------------------------------------------------------
def test_flag_waits_for_acknowledge():
    data_write = write(0, ro=True)
    flag_read = read(1)
    arrivals = [(0, 0, data_write), (0, 1, flag_read)]
    group = group_of(PRODUCER, 8)
    releases = [(20, 0, released(data_write)), (30, 0, released(flag_read))]

    assert run(arrivals, releases, [(25, 0, ack(group, 1))]) == []
    assert run(arrivals, releases, [(30, 0, ack(group, 1))]) != []
    assert run(arrivals, releases, [(25, 0, ack(group + 1, 1))]) != []


def test_second_acknowledge_of_a_group_underflows():
    data_write = write(0, ro=True)
    status_read = cfg_read(1, 8)
    group = group_of(PRODUCER, 8)
    expected = completion_word(status_read, SELF_ID, 0, 1)
    errors = run([(0, 0, data_write), (30, 0, status_read)],
                 [(20, 0, released(data_write)), (40, 0, released(expected))],
                 [(25, 0, ack(group, 1)), (25, 1, ack(group, 1))])
    assert errors == []


def test_count_never_exceeds_limit():
    words = [write(seq, ro=True) for seq in range(1024)]
    arrivals = [(seq // 2, seq % 2, word) for seq, word in enumerate(words)]
    releases = [(600 + seq // 2, seq % 2, released(word)) for seq, word in enumerate(words)]
    errors = run(arrivals, releases)
    assert any("1024 writes" in error for error in errors)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
def test_identification_read():
    word = cfg_read(0, 0)
    dw0 = (0b010 << 29) | (0b01010 << 24) | 1
    dw1 = (SELF_ID << 16) | 4
    dw2 = (CONSUMER << 16) | (0 << 8)
    expected = make_word([dw0, dw1, dw2, ID_VALUE], 0, inline=True, group=0xA)
    assert run([(0, 0, word)], in_order([expected])) == []

    wrong = expected ^ (1 << 96)
    assert run([(0, 0, word)], in_order([wrong])) != []


def test_identification_metal_revision():
    assert ID_VALUE == 0x4F520002
    word = cfg_read(0, 0)
    for value, legal in ((0x4F520002, True), (0x4F520101, False), (0x4F520102, False), (0x4F520001, False)):
        expected = released(completion_word(word, SELF_ID, 0, value))
        assert (run([(0, 0, word)], in_order([expected])) == []) == legal, hex(value)


def test_window_limit_clamped_and_unclaimed_write():
    requests = [cfg_write(0, 1, 0), cfg_read(1, 1), cfg_write(2, 1, 64), cfg_read(3, 1),
                cfg_write(4, 1, 5, inline=False), cfg_read(5, 1)]
    expected = [completion_word(requests[0], SELF_ID, 0, None),
                completion_word(requests[1], SELF_ID, 0, 2),
                completion_word(requests[2], SELF_ID, 0, None),
                completion_word(requests[3], SELF_ID, 0, DEFAULT_DEPTH),
                completion_word(requests[4], SELF_ID, 1, None),
                completion_word(requests[5], SELF_ID, 0, DEFAULT_DEPTH)]
    arrivals = [(seq, 0, word) for seq, word in enumerate(requests)]
    assert run(arrivals, in_order([released(word) for word in expected])) == []


def test_behind_header_dropped_and_counted():
    words = [write(seq, ro=True) for seq in range(3)]
    stale = write(4095, ro=True)
    reads = [cfg_read(3, 4), cfg_read(4, 3)]
    arrivals = [(0, 0, words[0]), (0, 1, words[1]), (1, 0, words[2]), (5, 2, stale),
                (6, 0, reads[0]), (7, 0, reads[1])]
    expected = [released(word) for word in words]
    expected += [released(completion_word(reads[0], SELF_ID, 0, 1)),
                 released(completion_word(reads[1], SELF_ID, 0, 1))]
    acks = [(22, 0, ack(group_of(PRODUCER, 8), 3))]
    assert run(arrivals, in_order(expected), acks) == []


def test_default_depth_is_32():
    assert DEFAULT_DEPTH == 32
    word = cfg_read(0, 1)
    expected = released(completion_word(word, SELF_ID, 0, 32))
    assert run([(0, 0, word)], in_order([expected])) == []


def test_counter_read_between_bounds():
    counter_read = cfg_read(0, 4)
    stale = write(4000, ro=True)
    arrivals = [(0, 0, counter_read), (5, 1, stale)]
    for value, legal in ((0, True), (1, True), (2, False)):
        expected = released(completion_word(counter_read, SELF_ID, 0, value))
        errors = run(arrivals, [(20, 0, expected)])
        assert (errors == []) == legal, (value, errors)


def status_case(late_ack_cycle, value):
    data_write = write(0, ro=True)
    clear = cfg_write(1, 3, 0b10)
    status_read = cfg_read(2, 3)
    group = group_of(PRODUCER, 8)
    arrivals = [(0, 0, data_write), (30, 0, clear), (50, 0, status_read)]
    releases = [(20, 0, released(data_write)),
                (40, 0, released(completion_word(clear, SELF_ID, 0, None))),
                (60, 0, released(completion_word(status_read, SELF_ID, 0, value)))]
    acks = [(22, 0, ack(group, 2)), (23, 0, ack(group, 1))]
    if late_ack_cycle is not None:
        acks.append((late_ack_cycle, 0, ack(group, 1)))
    return run(arrivals, releases, acks)


def test_status_read_after_clear():
    # the underflow at 22 was cleared, nothing since: the bit reads 0
    assert status_case(None, 0b00) == []
    assert status_case(None, 0b10) != []

    # an underflow after the clear's release and before the read: 1
    assert status_case(45, 0b10) == []
    assert status_case(45, 0b00) != []

    # an underflow while the clear is in flight: either value
    assert status_case(35, 0b00) == []
    assert status_case(35, 0b10) == []

    # seq_dropped never happened
    assert status_case(45, 0b11) != []


def test_group_map_commit():
    older = write(0, requester=0x0305, ro=True)
    remap = cfg_write(1, 2, 0)
    newer = write(2, requester=0x0305, ro=True)
    arrivals = [(0, 0, older), (0, 1, remap), (1, 0, newer)]
    commit = released(completion_word(remap, SELF_ID, 0, None))
    old_group = group_of(0x0305, 8)
    legal = [(20, 0, released(older)), (30, 0, commit), (31, 0, released(newer, shift=0))]
    assert run(arrivals, legal, [(25, 0, ack(old_group, 1))]) == []

    early_ack = [(20, 0, released(older)), (30, 0, commit), (31, 0, released(newer, shift=0))]
    assert run(arrivals, early_ack, [(30, 0, ack(old_group, 1))]) != []

    passing = [(20, 0, released(older)), (30, 0, released(newer, shift=0)), (31, 0, commit)]
    errors = run(arrivals, passing, [(25, 0, ack(old_group, 1))])
    assert any("map commit" in error for error in errors)


# ----------------------------------------------------------------------------
# ORDER_CTRL
# ----------------------------------------------------------------------------
def test_order_ctrl_register():
    requests = [cfg_read(0, 10), cfg_write(1, 10, 0x7FFFFFFF), cfg_read(2, 10),
                cfg_write(3, 10, 0x0, be=0xE), cfg_read(4, 10),
                cfg_write(5, 10, 0x1, inline=False), cfg_read(6, 10),
                cfg_write(7, 10, 0x2, be=0x1), cfg_read(8, 10),
                cfg_write(9, 11, 0x3), cfg_read(10, 11)]
    values = [0, None, 3, None, 3, None, 3, None, 2, None, 0]
    expected = []
    for word, value in zip(requests, values):
        unsupported = word == requests[5]
        expected.append(released(completion_word(word, SELF_ID, int(unsupported), value)))
    arrivals = [(seq, 0, word) for seq, word in enumerate(requests)]
    assert run(arrivals, in_order(expected)) == []

    wrong = list(expected)
    wrong[4] = released(completion_word(requests[4], SELF_ID, 0, 0))
    assert run(arrivals, in_order(wrong)) != []


def test_order_ctrl_cleared_by_reset():
    for value, legal in ((0, True), (3, False)):
        model = OrderingModel(SELF_ID)
        setting = cfg_write(0, 10, 3)
        model.ingress(0, 0, setting)
        model.release(20, 0, released(completion_word(setting, SELF_ID, 0, None)))
        model.reset()
        probe = cfg_read(0, 10)
        model.ingress(40, 0, probe)
        model.release(60, 0, released(completion_word(probe, SELF_ID, 0, value)))
        assert (model.finish() == []) == legal, value


def strict_case(order_ctrl, older, newer, swapped, acks=()):
    setting = cfg_write(0, 10, order_ctrl)
    first = older(1)
    second = newer(2)
    arrivals = [(0, 0, setting), (1, 0, first), (1, 1, second)]
    words = [released(first), released(second)]
    if swapped:
        words.reverse()
    releases = [(20, 0, released(completion_word(setting, SELF_ID, 0, None))),
                (30, 0, words[0]), (40, 0, words[1])]
    return run(arrivals, releases, acks)


def test_strict_ro_write_may_not_pass_write():
    older = lambda seq: write(seq)
    newer = lambda seq: write(seq, requester=CONSUMER, ro=True)
    group = group_of(PRODUCER, 8)
    acks = [(35, 0, ack(group, 1))]
    assert strict_case(0, older, newer, True, acks) == []
    assert strict_case(2, older, newer, True, acks) == []
    errors = strict_case(1, older, newer, True, acks)
    assert any("passed seq 1" in error for error in errors), errors
    assert strict_case(1, older, newer, False, acks) == []


def test_strict_ro_makes_every_header_a_flag():
    older = lambda seq: write(seq, ro=True)
    newer = lambda seq: completion(seq, 0x0900, CONSUMER, 3, ro=True)
    group = group_of(PRODUCER, 8)
    assert strict_case(0, older, newer, False, [(40, 0, ack(group, 1))]) == []
    errors = strict_case(1, older, newer, False, [(40, 0, ack(group, 1))])
    assert any("was visible" in error for error in errors), errors
    assert strict_case(1, older, newer, False, [(35, 0, ack(group, 1))]) == []


def test_strict_ido_read_may_not_pass_other_requester():
    older = lambda seq: write(seq)
    newer = lambda seq: read(seq, ido=True)
    acks = [(25, 0, ack(group_of(PRODUCER, 8), 1))]
    assert strict_case(0, older, newer, True, acks) == []
    assert strict_case(1, older, newer, True, acks) == []
    errors = strict_case(2, older, newer, True, acks)
    assert any("passed seq 1" in error for error in errors), errors


def test_strict_ido_widens_flag_scope():
    older = lambda seq: write(seq, ro=True)
    newer = lambda seq: write(seq, requester=CONSUMER, ido=True)
    group = group_of(PRODUCER, 8)
    assert strict_case(0, older, newer, False, [(40, 0, ack(group, 1))]) == []
    assert strict_case(1, older, newer, False, [(40, 0, ack(group, 1))]) == []
    errors = strict_case(2, older, newer, False, [(40, 0, ack(group, 1))])
    assert any("was visible" in error for error in errors), errors


def test_both_bits_order_as_map_commit():
    older = lambda seq: write(seq)
    newer = lambda seq: completion(seq, 0x0900, CONSUMER, 3, ro=True, ido=True)
    acks = [(35, 0, ack(group_of(PRODUCER, 8), 1))]
    for order_ctrl, legal in ((0, True), (1, True), (2, True), (3, False)):
        errors = strict_case(order_ctrl, older, newer, True, acks)
        assert (errors == []) == legal, (order_ctrl, errors)


# The completion of the write is ordered under the value before it, and the
# header right after the write under the new value.
def test_order_ctrl_sequence_point():
    group = group_of(PRODUCER, 8)
    for order_ctrl, new_value in ((0, 3), (3, 0)):
        setting = cfg_write(0, 10, order_ctrl)
        data_write = write(1, ro=True)
        change = cfg_write(2, 10, new_value, ro=True, ido=True)
        after = completion(3, 0x0900, CONSUMER, 3, ro=True, ido=True)
        arrivals = [(0, 0, setting), (1, 0, data_write), (2, 0, change), (2, 1, after)]
        change_done = released(completion_word(change, SELF_ID, 0, None))
        head = [(20, 0, released(completion_word(setting, SELF_ID, 0, None))),
                (21, 0, released(data_write))]
        for early in (change_done, released(after)):
            late = released(after) if early == change_done else change_done
            errors = run(arrivals, head + [(22, 0, early), (40, 0, late)],
                         [(30, 0, ack(group, 1))])
            strict_early = (early == change_done) == (order_ctrl == 3)
            assert (errors == []) != strict_early, (order_ctrl, errors)


# ----------------------------------------------------------------------------
# ORDER_CTRL LOCK
# ----------------------------------------------------------------------------
LOCK = 1 << ORDER_LOCK_BIT


# Accesses to ORDER_CTRL taken one a cycle, each read answered with the value
# given beside it, and every write completing with SC.
def register_case(accesses):
    requests = []
    expected = []
    for seq, (register, data, be, value) in enumerate(accesses):
        if data is None:
            word = cfg_read(seq, register)
        else:
            word = cfg_write(seq, register, data, be=be)
        requests.append(word)
        expected.append(released(completion_word(word, SELF_ID, 0, value)))
    arrivals = [(seq, 0, word) for seq, word in enumerate(requests)]
    return run(arrivals, in_order(expected))


def read_back(value):
    return (10, None, 0xF, value)


def order_write(data, be=0xF):
    return (10, data, be, None)


def test_lock_set_and_read_back():
    accesses = [order_write(LOCK), read_back(LOCK)]
    assert register_case(accesses) == []
    assert register_case([order_write(LOCK), read_back(0)]) != []

    # the locking write also writes bits 1:0 under byte enable 0
    for data, be, value in ((LOCK | 3, 0xF, LOCK | 3), (LOCK | 2, 0x9, LOCK | 2),
                            (LOCK | 3, 0x8, LOCK), (0xFFFFFFFF, 0xF, LOCK | 3)):
        assert register_case([order_write(data, be), read_back(value)]) == [], (hex(data), be)
    assert register_case([order_write(LOCK | 3, 0x9), read_back(LOCK)]) != []
    assert register_case([order_write(0xFFFFFFFF), read_back(0xFFFFFFFF)]) != []


def test_lock_needs_byte_enable_3_and_bit_31():
    for data, be in ((LOCK | 1, 0x7), (LOCK | 1, 0x1), (0x7FFFFFFF, 0xF), (0x7FFFFFFF, 0x8)):
        value = data & 3 if be & 1 else 0
        accesses = [order_write(data, be), read_back(value), order_write(2), read_back(2)]
        assert register_case(accesses) == [], (hex(data), be)
        accesses[1] = read_back(value | LOCK)
        assert register_case(accesses) != [], (hex(data), be)


def test_locked_write_changes_nothing():
    for first in (0, 1, 2, 3):
        for data in (0, 1, 2, 3, LOCK, LOCK | 3, 0xFFFFFFFF, 0x7FFFFFFC):
            for be in range(16):
                accesses = [order_write(LOCK | first), order_write(data, be), read_back(LOCK | first)]
                assert register_case(accesses) == [], (first, hex(data), be)

    # a locked write of 0 neither clears LOCK nor the bits
    assert register_case([order_write(LOCK | 3), order_write(0), read_back(0)]) != []
    assert register_case([order_write(LOCK | 3), order_write(0), read_back(3)]) != []


def test_locked_write_completes_with_sc():
    setting = cfg_write(0, 10, LOCK)
    locked = cfg_write(1, 10, 3)
    arrivals = [(0, 0, setting), (1, 0, locked)]
    first = released(completion_word(setting, SELF_ID, 0, None))
    for status, legal in ((0, True), (1, False)):
        second = released(completion_word(locked, SELF_ID, status, None))
        assert (run(arrivals, in_order([first, second])) == []) == legal, status


def test_lock_cleared_by_reset():
    for value, legal in ((0, True), (LOCK | 3, False), (3, False), (LOCK, False)):
        model = OrderingModel(SELF_ID)
        setting = cfg_write(0, 10, LOCK | 3)
        model.ingress(0, 0, setting)
        model.release(20, 0, released(completion_word(setting, SELF_ID, 0, None)))
        model.reset()
        probe = cfg_read(0, 10)
        model.ingress(40, 0, probe)
        model.release(60, 0, released(completion_word(probe, SELF_ID, 0, value)))
        assert (model.finish() == []) == legal, value

    # after the reset, ORDER_CTRL takes writes again
    model = OrderingModel(SELF_ID)
    model.ingress(0, 0, cfg_write(0, 10, LOCK))
    model.release(20, 0, released(completion_word(cfg_write(0, 10, LOCK), SELF_ID, 0, None)))
    model.reset()
    change = cfg_write(0, 10, 2)
    probe = cfg_read(1, 10)
    model.ingress(40, 0, change)
    model.ingress(40, 1, probe)
    model.release(60, 0, released(completion_word(change, SELF_ID, 0, None)))
    model.release(61, 0, released(completion_word(probe, SELF_ID, 0, 2)))
    assert model.finish() == []


# A write made while locked leaves the header behind it ordered under the
# locked value: an RO write may pass an older write only when STRICT_RO
# stays clear.
def test_locked_write_changes_no_ordering():
    older = lambda seq: write(seq)
    newer = lambda seq: write(seq, requester=CONSUMER, ro=True)
    acks = [(35, 0, ack(group_of(PRODUCER, 8), 1))]
    for locked_value, attempt, passes in ((LOCK, 1, True), (LOCK | 1, 0, False),
                                          (LOCK | 2, 3, True), (1, 0, True)):
        lock = cfg_write(0, 10, locked_value)
        change = cfg_write(1, 10, attempt)
        first = older(2)
        second = newer(3)
        arrivals = [(0, 0, lock), (0, 1, change), (1, 0, first), (1, 1, second)]
        head = [(20, 0, released(completion_word(lock, SELF_ID, 0, None))),
                (21, 0, released(completion_word(change, SELF_ID, 0, None)))]
        swapped = run(arrivals, head + [(30, 0, released(second)), (40, 0, released(first))], acks)
        kept = run(arrivals, head + [(30, 0, released(first)), (40, 0, released(second))], acks)
        assert kept == [], (hex(locked_value), kept)
        assert (swapped == []) == passes, (hex(locked_value), attempt, swapped)


# The locking write sets bits 1:0 for the header right behind it, and its own
# completion is still ordered under the value before it.
def test_locking_write_sequence_point():
    group = group_of(PRODUCER, 8)
    data_write = write(0, ro=True)
    locking = cfg_write(1, 10, LOCK | 3, ro=True, ido=True)
    after = completion(2, 0x0900, CONSUMER, 3, ro=True, ido=True)
    arrivals = [(0, 0, data_write), (1, 0, locking), (1, 1, after)]
    locking_done = released(completion_word(locking, SELF_ID, 0, None))
    head = [(20, 0, released(data_write))]
    acks = [(30, 0, ack(group, 1))]
    assert run(arrivals, head + [(22, 0, locking_done), (40, 0, released(after))], acks) == []
    assert run(arrivals, head + [(22, 0, released(after)), (40, 0, locking_done)], acks) != []


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_"):
            try:
                test()
                print(f"pass  {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL  {name}  {error}")
    sys.exit(1 if failures else 0)
