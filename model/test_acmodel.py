import random
from collections import deque

import pytest

import acmodel as ac
from acmodel import Literal


def naive_ends(literals, text, position):
    hits = 0
    for number, literal in enumerate(literals):
        start = position - len(literal) + 1
        if start >= 0 and text[start:position + 1] == literal:
            hits |= 1 << number
    return hits


def state_strings(rows):
    """Shortest symbol string reaching each state; in an Aho-Corasick
    automaton this is the state's own trie string."""
    strings = {0: ()}
    queue = deque([0])
    while queue:
        state = queue.popleft()
        for symbol in range(4):
            target = ac.row_pointer(rows[state], symbol)
            if target not in strings:
                strings[target] = strings[state] + (symbol,)
                queue.append(target)
    return strings


def random_group(rng, count, longest):
    return [random.Random(rng.random()).randbytes(rng.randint(1, longest)) for _ in range(count)]


# TABLES

def test_hand_worked_group():
    # Literal 0 is bytes 00 01, literal 1 is byte 01. Machine 0 sees the
    # symbol strings 0 1 and 1; machines 1 to 3 see 0 0 and 0.
    group = ac.Group([b"\x00\x01", b"\x01"])
    machine0 = [
        ac.table_row([1, 2, 0, 0], 0b00),
        ac.table_row([1, 3, 0, 0], 0b00),
        ac.table_row([1, 2, 0, 0], 0b10),
        ac.table_row([1, 2, 0, 0], 0b11),
    ]
    upper = [
        ac.table_row([1, 0, 0, 0], 0b00),
        ac.table_row([2, 0, 0, 0], 0b10),
        ac.table_row([2, 0, 0, 0], 0b11),
    ]
    assert group.rows[0] == machine0
    for machine in (1, 2, 3):
        assert group.rows[machine] == upper
    assert ac.table_row([1, 3, 0, 0], 0b10) == 0x00000301_00000002

    # bytes 01 00 01 01: literal 1 ends at 0, 2 and 3, literal 0 at 2
    vectors = [group.vector(states) for states in group.run(b"\x01\x00\x01\x01")]
    assert vectors == [0b10, 0b00, 0b11, 0b10]


@pytest.mark.parametrize("seed", range(12))
def test_tables_against_brute_force(seed):
    rng = random.Random(seed)
    literals = random_group(rng, rng.randint(1, 32), 9)
    group = ac.Group(literals)
    for machine in range(ac.MACHINES):
        rows = group.rows[machine]
        strings = state_strings(rows)
        assert len(strings) == len(rows)
        trie = {string: state for state, string in strings.items()}
        patterns = [ac.symbols(literal, machine) for literal in literals]
        for state, string in strings.items():
            # every prefix of a pattern is a state and nothing else is
            assert any(pattern[:len(string)] == string for pattern in patterns) or state == 0
            expected_pmv = sum(1 << number for number, pattern in enumerate(patterns)
                               if string[len(string) - len(pattern):] == pattern and len(pattern) <= len(string))
            assert ac.row_pmv(rows[state]) == expected_pmv
            for symbol in range(4):
                extended = string + (symbol,)
                longest = next(extended[cut:] for cut in range(len(extended) + 1) if extended[cut:] in trie)
                assert ac.row_pointer(rows[state], symbol) == trie[longest]


@pytest.mark.parametrize("seed", range(40))
def test_bit_split_and_equals_naive_search(seed):
    rng = random.Random(1000 + seed)
    longest = 16 if seed % 4 == 0 else 9
    count = rng.randint(1, 12 if longest == 16 else 32)
    literals = random_group(rng, count, longest)
    # a small alphabet makes overlaps and equal symbol strings common
    if seed % 2:
        literals = [bytes(byte & 0x33 for byte in literal) for literal in literals]
    group = ac.Group(literals)
    text = bytearray(random.Random(seed).randbytes(3000))
    if seed % 2:
        text = bytearray(byte & 0x33 for byte in text)
    for _ in range(150):
        literal = rng.choice(literals)
        position = rng.randrange(len(text) - len(literal))
        text[position:position + len(literal)] = literal
    text = bytes(text)
    found = 0
    for position, states in enumerate(group.run(text)):
        expected = naive_ends(literals, text, position)
        assert group.vector(states) == expected, position
        found += bin(expected).count("1")
    assert found >= 50


def test_group_needing_277_states_is_rejected():
    # Literal i begins with three bytes whose machine-0 symbols spell 2i in
    # base 4, so machine 0 has 1 + 4 + 16 + 32 states at depths 0 to 3 and 32
    # at every depth after that.
    def literal(number, length):
        value = 2 * number
        head = bytes([(value >> 4) & 3, (value >> 2) & 3, value & 3])
        return head + bytes([0x40 + number] * (length - 3))

    nine = ac.Group([literal(number, 9) for number in range(32)])
    assert nine.state_count(0) == 1 + 4 + 16 + 32 * 7
    with pytest.raises(ac.GroupTooLarge, match="277 states"):
        ac.Group([literal(number, 10) for number in range(32)])


@pytest.mark.parametrize("seed", range(20))
def test_nine_byte_groups_always_fit(seed):
    rng = random.Random(seed)
    group = ac.Group([rng.randbytes(9) for _ in range(32)])
    assert max(group.state_count(machine) for machine in range(ac.MACHINES)) <= 1 + 4 + 16 + 32 * 7


def test_random_sixteen_byte_group_is_rejected():
    rng = random.Random(5)
    with pytest.raises(ac.GroupTooLarge):
        ac.Group([rng.randbytes(16) for _ in range(32)])


def test_group_limits():
    with pytest.raises(ac.GroupTooLarge):
        ac.Group([b"ab"] * 33)
    with pytest.raises(ValueError):
        ac.Group([b""])
    with pytest.raises(ValueError):
        ac.Group([bytes(17)])


# WINDOWS AND WORDS

def test_windows():
    assert ac.literal_window(Literal(b"abc")) == (0, 16383)
    assert ac.literal_window(Literal(b"abc", 10, 30)) == (12, 39)
    assert ac.literal_window(Literal(b"abc", 0, 3)) == (2, 2)
    assert ac.literal_window(Literal(b"abc", depth=5)) == (2, 4)
    assert ac.literal_window(Literal(b"abc", offset=7)) == (9, 16383)
    assert ac.literal_window(Literal(b"abc", 16000, 1000)) == (16002, 16383)
    with pytest.raises(ValueError):
        ac.literal_window(Literal(b"abc", 0, 2))


def test_context_word_parity():
    word = ac.context_word([0x01, 0x00, 0x03, 0x80])
    assert word & 0xFFFFFFFF == 0x80030001
    assert (word >> 32) & 1 == 1 and (word >> 33) & 1 == 1
    assert ac.context_parity_good(word)
    assert ac.context_states(word) == [0x01, 0x00, 0x03, 0x80]
    assert not ac.context_parity_good(word ^ (1 << 32))
    assert not ac.context_parity_good(word ^ (1 << 20))
    assert ac.context_word([0] * 4) == 0


def test_record_formats():
    record = ac.match_record(True, 3, 0xA5, 17, 16383)
    fields = ac.decode(record)
    assert fields == {"kind": 0, "parity": fields["parity"], "last": 1, "count": 3, "context": 0xA5,
                      "literal": 17, "offset": 16383}
    readback = ac.readback_record(ac.SOURCE_CONTEXT, 2, True, 0xFF, 0x3)
    assert readback >> 31 == 1 and ac.decode(readback)["source"] == 5
    end = ac.end_record(0x3C, 517, cut=True)
    assert ac.decode(end) == {"kind": 0, "parity": ac.decode(end)["parity"], "last": 1, "count": 0,
                              "context": 0x3C, "literal": ac.END_CUT, "offset": 517}
    assert (end >> 14) & 0x1F == 1 and ac.end_record(0x3C, 517) == end ^ (1 << 14) ^ (1 << 30)
    for value in (record, readback, end, ac.match_record(False, 1, 0, 0, 0)):
        assert bin(value).count("1") % 2 == 0


# LANE BEHAVIOUR

def send(model, lane, payload, context):
    chunks = [payload[start:start + 8] for start in range(0, len(payload), 8)]
    for index, chunk in enumerate(chunks):
        model.beat(lane, index == 0, index == len(chunks) - 1, False, context, (1 << len(chunk)) - 1,
                   int.from_bytes(chunk, "little"))


def configure(model, lane, words, last=True):
    for index, word in enumerate(words):
        model.beat(lane, index == 0, last and index == len(words) - 1, True, 0, 0xFF, word)


def settle(model):
    for lane in range(ac.LANES):
        configure(model, lane, [ac.status_read()])
    model.drain()


def matches(model, lane):
    return [ac.decode(record) for record in model.records(lane) if not record >> 31]


def hits(model, lane):
    return [fields for fields in matches(model, lane) if fields["count"]]


def ends(model, lane):
    return [(fields["context"], fields["offset"], fields["literal"]) for fields in matches(model, lane)
            if not fields["count"]]


def readbacks(model, lane):
    return [ac.decode(record) for record in model.records(lane) if record >> 31]


@pytest.fixture
def group():
    return ac.Group([
        Literal(b"\x7e", 0, 1),
        Literal(b"spanning"),
        Literal(b"abcdef"),
        Literal(b"cdef"),
        Literal(b"ef"),
        Literal(b"window", 10, 20),
    ])


@pytest.fixture
def model(group):
    model = ac.Slice()
    configure(model, ac.ALL_LANES, ac.group_setup_commands(group))
    return model


def test_setup_writes_every_row_and_window(model, group):
    for lane in model.lanes:
        for machine in range(ac.MACHINES):
            assert lane.tables[machine][:group.state_count(machine)] == group.rows[machine]
        assert lane.windows[:6] == group.windows
        assert all(window == (0, 16383) for window in lane.windows[6:])


def test_match_fields_and_offsets(model):
    send(model, 1, b"xx" + b"spanning" + b"yyyy", 9)
    assert matches(model, 1)[0] == {"kind": 0, "parity": matches(model, 1)[0]["parity"], "last": 0,
                                    "count": 1, "context": 9, "literal": 1, "offset": 9}
    send(model, 1, b"\x7e\x7eqspanning", 10)
    found = [(hit["literal"], hit["offset"], hit["last"]) for hit in matches(model, 1)]
    assert found == [(1, 9, 0), (0, 13, 1), (0, 0, 0), (1, 10, 1)]
    assert ends(model, 1) == [(9, 13, 0)]
    assert model.records(0) == [] and model.records(2) == []


def test_three_hits_give_two_records_and_a_lost_hit(model):
    send(model, 0, b"zzabcdefzz", 1)
    found = hits(model, 0)
    assert [(hit["literal"], hit["count"], hit["offset"]) for hit in found] == [(2, 3, 7), (3, 3, 7)]
    assert model.lanes[0].counters == [0, 0, 1]
    send(model, 0, b"cdef", 1)
    assert [(hit["literal"], hit["count"]) for hit in hits(model, 0)[2:]] == [(3, 2), (4, 2)]


def test_window_edges(model):
    for end in (14, 15, 29, 30):
        payload = bytearray(b"." * 40)
        payload[end - 5:end + 1] = b"window"
        send(model, 2, bytes(payload), end)
    assert [hit["context"] for hit in hits(model, 2)] == [15, 29]
    assert [end[0] for end in ends(model, 2)] == [14, 15, 29, 30]


def test_span_forwarded_loaded_and_rejected(model, group):
    send(model, 0, b"....span", 3)
    send(model, 0, b"ning..", 3)
    send(model, 0, b"..spa", 4)
    send(model, 0, b"zzzz", 5)
    send(model, 0, b"nning", 4)
    send(model, 0, b"wind", 6)
    send(model, 0, b"ow", 6)
    found = [(hit["context"], hit["literal"], hit["offset"]) for hit in hits(model, 0)]
    assert found == [(3, 1, 3), (4, 1, 4)]
    assert model.contexts[4] == ac.context_word(group.run(b"..spa" + b"nning")[-1])


def test_forwarding_ignores_the_context_store():
    # Lane 1 writes flow 20 with bad parity between two packets of flow 20 in
    # lane 0. The second packet is forwarded, so it neither sees the write nor
    # counts an error, and its save repairs the context.
    group = ac.Group([b"spanning", b"span"])
    model = ac.Slice()
    configure(model, ac.ALL_LANES, ac.group_setup_commands(group))
    send(model, 0, b"..span", 20)
    model.drain()
    bad = ac.context_word(group.run(b"spann")[-1]) ^ (1 << 32)
    configure(model, 1, [ac.context_write(20, bad), ac.context_read(20)])
    model.drain()
    send(model, 0, b"ning", 20)
    assert [(hit["literal"], hit["offset"]) for hit in hits(model, 0)] == [(1, 5), (0, 3)]
    assert model.lanes[0].counters[0] == 0
    assert model.contexts[20] == ac.context_word(group.run(b"..spanning")[-1])


def test_save_is_ordered_by_the_end_record(model):
    send(model, 0, b"..spa", 21)
    with pytest.raises(ac.OrderHazard):
        configure(model, 1, [ac.context_read(21)])

    model = ac.Slice()
    send(model, 0, b"..spa", 21)
    model.drain()
    configure(model, 1, [ac.context_read(21)])


def test_config_packet_between_forces_a_load(model, group):
    send(model, 0, b"..spann", 7)
    configure(model, 0, [ac.context_write(7, ac.context_word(group.run(b"abcde")[-1]))])
    send(model, 0, b"fing", 7)
    assert [(hit["literal"], hit["offset"]) for hit in hits(model, 0)] == [(2, 0), (3, 0)]


def test_offset_saturates(model):
    payload = bytearray(16390)
    payload[16370:16378] = b"spanning"
    payload[16381:16389] = b"spanning"
    send(model, 1, bytes(payload), 2)
    assert [hit["offset"] for hit in hits(model, 1)] == [16377, 16383]
    assert ends(model, 1) == [(2, 16383, 0)]
    assert model.lanes[1].packet is None


def test_bad_parity_load_starts_from_root(model, group):
    states = group.run(b"spannin")[-1]
    bad = ac.context_word(states) ^ (1 << 33)
    configure(model, 2, [ac.context_write(40, bad), ac.context_read(40)])
    send(model, 2, b"g.", 40)
    assert hits(model, 2) == []
    assert model.lanes[2].counters[0] == 1
    assert ac.context_parity_good(model.contexts[40])
    configure(model, 2, [ac.context_write(41, ac.context_word(states))])
    send(model, 2, b"g.", 41)
    assert [hit["literal"] for hit in hits(model, 2)] == [1]
    assert ends(model, 2) == [(40, 1, 0), (41, 1, 0)]
    read = readbacks(model, 2)
    assert [(record["chunk"], record["final"]) for record in read] == [(0, 0), (1, 0), (2, 1)]
    assert read[2]["data"] == bad >> 32


def test_readbacks_and_commands(model, group):
    configure(model, 1, [ac.command(0), ac.table_read(3, 1), (0xB << 60) | 0x1234, ac.window_read(5),
                         ac.table_write(2, 250), 0x0123456789ABCDEF, ac.table_read(2, 250),
                         ac.command(ac.OP_WINDOW_WRITE, address=0xE5, payload=(7 << 14) | 9),
                         ac.window_read(5), ac.status_read()])
    read = readbacks(model, 1)
    row = group.rows[3][1]
    assert [(r["source"], r["chunk"], r["final"], r["address"], r["data"]) for r in read[:4]] == [
        (3, chunk, int(chunk == 3), 1, (row >> (16 * chunk)) & 0xFFFF) for chunk in range(4)]
    assert group.windows[5] == (15, 29)
    assert [(r["source"], r["data"]) for r in read[4:6]] == [(4, ((15 << 14) | 29) & 0xFFFF), (4, 15 >> 2)]
    assert [r["data"] for r in read[6:10]] == [0xCDEF, 0x89AB, 0x4567, 0x0123]
    assert [(r["address"], r["data"]) for r in read[10:12]] == [(5, (7 << 14 | 9) & 0xFFFF), (5, 7 >> 2)]
    assert [(r["address"], r["final"]) for r in read[12:]] == [(0, 0), (1, 0), (2, 0), (3, 1)]
    assert model.lanes[0].tables[2][250] == 0


def test_table_write_without_data_beat(model, group):
    configure(model, 0, [ac.table_write(0, 1)])
    configure(model, 0, [ac.table_read(0, 1)])
    assert model.lanes[0].tables[0][1] == group.rows[0][1]
    assert readbacks(model, 0)[0]["data"] == group.rows[0][1] & 0xFFFF


def test_lane3_packet_answers_in_lane_zero_only(model):
    configure(model, ac.ALL_LANES, [ac.table_read(0, 0), ac.window_write(9, 1, 2), ac.window_read(9),
                                      ac.status_read()])
    assert len(readbacks(model, 0)) == 4 + 2 + 4
    assert readbacks(model, 1) == [] and readbacks(model, 2) == []
    assert all(lane.windows[9] == (1, 2) for lane in model.lanes)


def test_lane3_context_commands_are_rejected_and_counted(model):
    model.contexts[3] = 0x155
    configure(model, ac.ALL_LANES, [ac.context_write(3, 0x2AA), ac.context_read(3), ac.status_read(),
                                      ac.context_read(4)])
    assert model.contexts[3] == 0x155
    status = readbacks(model, 0)
    assert [(record["source"], record["address"]) for record in status] == [(6, address) for address in range(4)]
    assert status[1]["data"] == 2
    assert [lane.counters[1] for lane in model.lanes] == [3, 0, 0]
    assert readbacks(model, 1) == [] and readbacks(model, 2) == []
    configure(model, 1, [ac.context_write(3, 0x2AA), ac.context_read(3)])
    assert model.contexts[3] == 0x2AA and len(readbacks(model, 1)) == 3
    assert model.lanes[1].counters[1] == 0


def test_lane3_context_write_leaves_a_spanning_flow_alone(model, group):
    # Lane 1 ends a packet of flow 7 inside a literal, a lane-3 packet tries
    # to write the root to flow 7, and lane 1's next packet loads flow 7
    # (the lane-3 packet stands between them) and completes the literal.
    send(model, 1, b"......spann", 7)
    configure(model, ac.ALL_LANES, [ac.context_write(7, ac.context_word([0] * ac.MACHINES)), ac.status_read()])
    send(model, 1, b"ing...", 7)
    assert [(hit["context"], hit["literal"], hit["offset"]) for hit in hits(model, 1)] == [(7, 1, 2)]
    assert readbacks(model, 0)[1]["data"] == 1
    assert model.contexts[7] == ac.context_word(group.run(b"......spanning...")[-1])


def test_ingress_drop_rules(model):
    # lane-3 data packet, one drop for the whole packet
    for index in range(3):
        model.beat(3, index == 0, index == 2, False, 0, 0xFF, 0)
    assert model.drops == 1
    # lane-3 configuration packet while lane 0 is open
    model.beat(0, True, False, False, 1, 0xFF, 0)
    model.beat(3, True, False, True, 0, 0xFF, ac.status_read())
    model.beat(3, False, True, True, 0, 0xFF, ac.status_read())
    model.beat(0, False, True, False, 1, 0xFF, 0)
    assert model.drops == 2 and readbacks(model, 0) == []
    # lane beats while a lane-3 packet is open
    model.beat(3, True, False, True, 0, 0xFF, 0)
    model.beat(1, True, False, False, 1, 0xFF, 0)
    model.beat(3, False, True, True, 0, 0xFF, ac.status_read())
    model.beat(1, False, True, False, 1, 0xFF, 0)
    assert model.drops == 4 and len(readbacks(model, 0)) == 4
    assert readbacks(model, 0)[3]["data"] == 3
    # first beat on an open lane truncates
    model.beat(2, True, False, False, 5, 0xFF, 0)
    model.beat(2, True, True, False, 6, 0x01, 0)
    assert model.lanes[2].counters[1] == 1 and model.drops == 4


def test_status_read_masks_unsettled_drops(model):
    model.beat(1, False, True, False, 0, 0xFF, 0)
    configure(model, 0, [ac.status_read()])
    assert model.entries[-1][3] == ac.DATA_UNKNOWN_MASK
    model.idle(ac.DROP_SETTLE_CYCLES)
    configure(model, 0, [ac.status_read()])
    assert model.entries[-1][3] == ac.FULL_MASK
    model.beat(1, False, True, False, 0, 0xFF, 0)
    assert model.entries[-1][3] == ac.DATA_UNKNOWN_MASK


def test_context_order_hazards(model):
    send(model, 0, b"spann", 50)
    with pytest.raises(ac.OrderHazard):
        send(model, 1, b"ing", 50)

    model = ac.Slice()
    send(model, 0, b"spann", 50)
    configure(model, 0, [ac.context_read(50)])
    model.drain()
    send(model, 1, b"ing", 50)


def test_core_reset(model, group):
    settle(model)
    send(model, 0, b"spanning", 1)
    send(model, 1, b"spann", 2)
    model.core_reset()
    assert [entry[0] for entry in model.lane_entries(0)] == [1] * 5 + [2]
    assert [entry[0] for entry in model.lane_entries(1)] == [1] * 5 + [2]
    assert [entry[0] for entry in model.lane_entries(2)] == [1] * 4
    assert all(lane.tables[machine][1] == 0 for lane in model.lanes for machine in range(ac.MACHINES))
    assert model.lanes[0].windows[5] == group.windows[5]
    assert model.contexts[2] == 0 and model.drops == 0
    configure(model, ac.ALL_LANES, ac.group_setup_commands(group, windows=False))
    send(model, 1, b"ing", 2)
    assert hits(model, 1) == [] and ends(model, 1) == [(2, 4, 0), (2, 2, 0)]


def test_core_reset_cuts_a_long_packet_without_its_end(model, group):
    settle(model)
    send(model, 0, b"ab" + b"." * 30 + b"spanning", 5)
    send(model, 1, b"." * 40, 6)
    before = len(model.records(1))
    model.core_reset(cut={0, 1})
    assert ends(model, 0) == [] and hits(model, 0) == []
    assert [entry[0] for entry in model.lane_entries(0)] == [1] * 4
    # 40 bytes without a hit leave the earlier records safe, so no boundary
    assert len(model.records(1)) == before - 1 and [entry[0] for entry in model.lane_entries(1)] == [1] * 4
    configure(model, ac.ALL_LANES, ac.group_setup_commands(group, windows=False))
    send(model, 1, b"...", 6)
    assert ends(model, 1) == [(6, 2, 0)]


def test_core_reset_cut_needs_a_just_ended_long_packet(model):
    send(model, 0, b"spanning", 5)
    with pytest.raises(ac.OrderHazard):
        model.core_reset(cut={0})
    model = ac.Slice()
    send(model, 0, b"." * 20, 5)
    configure(model, 0, [ac.command(0)])
    with pytest.raises(ac.OrderHazard):
        model.core_reset(cut={0})


def test_core_reset_with_open_ingress_packet_is_refused(model):
    model.beat(0, True, False, False, 1, 0xFF, 0)
    with pytest.raises(ac.OrderHazard):
        model.core_reset()


def test_packet_reset_closes_the_open_packet_at_once(model):
    settle(model)
    send(model, 2, b"xyz", 3)
    model.drain()
    model.beat(2, True, False, False, 4, 0xFF, int.from_bytes(b"..spannc", "little"))
    model.beat(2, False, False, False, 4, 0xFF, int.from_bytes(b"def.....", "little"))
    model.pkt_reset(settled={0, 1, 2})
    assert ends(model, 2) == [(3, 2, 0), (4, 15, ac.END_CUT)]
    assert model.lanes[2].counters[1] == 1 and model.lanes[2].packet is None
    configure(model, 2, [ac.status_read()])
    assert readbacks(model, 2)[-3]["data"] == 1
    model.beat(2, False, True, False, 4, 0xFF, int.from_bytes(b"ing.....", "little"))
    assert model.drops == 1
    send(model, 2, b"ing", 4)
    assert model.lanes[2].counters[1] == 1
    assert hits(model, 2)[-1]["context"] == 4 and ends(model, 2)[-1] == (4, 2, 0)
    # the cut packet saved nothing, so flow 4 loaded the root and 'spanning' never hit
    assert all(hit["literal"] != 1 for hit in hits(model, 2))


def test_packet_reset_of_a_lane_inside_a_long_packet_masks_the_offset(model):
    settle(model)
    model.drain()
    for index in range(2 * ac.FIFO_DEPTH):
        model.beat(0, index == 0, False, False, 8, 0xFF, 0)
    model.pkt_reset(settled={1, 2}, open_lanes={0})
    kind, lane, record, mask = model.lane_entries(0)[-1]
    assert kind == ac.ENTRY_RECORD and mask == ac.OFFSET_UNKNOWN_MASK
    assert ac.decode(record)["count"] == 0 and ac.decode(record)["literal"] == ac.END_CUT
    assert ac.decode(record)["last"] == 1 and ac.decode(record)["context"] == 8


def test_packet_reset_refuses_an_unknown_lane_with_a_data_packet(model):
    model.beat(0, True, False, False, 8, 0xFF, 0)
    with pytest.raises(ac.OrderHazard):
        model.pkt_reset(settled={1, 2})
    model = ac.Slice()
    send(model, 0, bytes(20), 8)
    with pytest.raises(ac.OrderHazard):
        model.pkt_reset(settled={1, 2})


def test_packet_reset_closes_an_open_configuration_packet_without_a_record(model):
    configure(model, 1, [ac.window_read(1)], last=False)
    records = len(model.records(1))
    model.pkt_reset(settled={0, 1, 2})
    assert len(model.records(1)) == records and model.lanes[1].counters[1] == 1


def test_packet_reset_poisons_unsettled_contexts(model):
    settle(model)
    send(model, 0, b"abc", 60)
    model.pkt_reset()
    assert ac.STATUS_PROTOCOL_ERRORS in model.lanes[0].uncertain
    with pytest.raises(ac.OrderHazard):
        send(model, 0, b"def", 60)


def test_packet_reset_after_a_taken_table_write_command(model, group):
    settle(model)
    row = group.rows[2][3]
    configure(model, 1, [ac.table_write(2, 3)], last=False)
    model.mark(1)
    model.beat(1, False, False, True, 0, 0xFF, row)
    model.pkt_reset(settled={0, 2}, marked={1})
    model.beat(1, False, True, True, 0, 0xFF, ac.status_read())
    configure(model, 1, [ac.table_read(2, 3), ac.status_read()])
    read = readbacks(model, 1)
    assert [record["data"] for record in read[-8:-4]] == [(row >> (16 * chunk)) & 0xFFFF for chunk in range(4)]
    assert model.lanes[1].counters[ac.STATUS_PROTOCOL_ERRORS] == 1 and model.drops == 1


def test_packet_reset_refuses_beats_after_the_mark_that_matter(model):
    settle(model)
    configure(model, 1, [ac.table_write(2, 3)], last=False)
    model.mark(1)
    model.beat(1, False, False, True, 0, 0xFF, 0x1234)
    with pytest.raises(ac.OrderHazard):
        model.pkt_reset(settled={0, 2}, marked={1})

    model = ac.Slice()
    configure(model, 1, [ac.status_read()], last=False)
    model.mark(1)
    model.beat(1, False, True, True, 0, 0xFF, 0)
    with pytest.raises(ac.OrderHazard):
        model.pkt_reset(settled={0, 2}, marked={1})


# END OF PACKET

def last_records(model, lane):
    return [fields for fields in matches(model, lane) if fields["last"]]


def test_drops_across_a_packet_reset_are_counted(model):
    # A stray beat just before the reset and two that move after the pin
    # falls are all counted, and the reset keeps the count.
    settle(model)
    model.beat(0, False, True, False, 0, 0xFF, 0)
    model.pkt_reset_beat(1, False, False, False, 0, 0xFF, 0)
    model.pkt_reset_beat(2, False, True, False, 0, 0xFF, 0)
    model.pkt_reset(settled={0, 1, 2})
    assert model.drops == 3
    configure(model, 0, [ac.status_read()])
    assert readbacks(model, 0)[-1]["data"] == 3 and model.entries[-1][3] == ac.DATA_UNKNOWN_MASK
    model.drain()
    model.idle(ac.DROP_SETTLE_CYCLES)
    configure(model, 0, [ac.status_read()])
    assert readbacks(model, 0)[-1]["data"] == 3 and model.entries[-1][3] == ac.FULL_MASK


def test_packet_reset_refuses_a_moving_beat_that_would_be_written(model):
    with pytest.raises(ac.OrderHazard):
        model.pkt_reset_beat(0, True, False, False, 5, 0xFF, 0)
    model.beat(1, True, False, False, 5, 0xFF, 0)
    with pytest.raises(ac.OrderHazard):
        model.pkt_reset_beat(1, False, True, False, 5, 0xFF, 0)
    with pytest.raises(ac.OrderHazard):
        model.pkt_reset_beat(3, True, True, True, 0, 0xFF, 0)
    assert model.drops == 0


def test_end_record_on_a_last_byte_without_a_hit(model):
    send(model, 0, b"spanning..", 30)
    send(model, 0, b"\x00", 31)
    assert ends(model, 0) == [(30, 9, 0), (31, 0, 0)]
    assert [fields["last"] for fields in matches(model, 0)] == [0, 1, 1]
    end = model.records(0)[-1]
    assert end == ac.match_record(True, 0, 31, 0, 0) and bin(end).count("1") % 2 == 0


@pytest.mark.parametrize("tail, literals, count", [
    (b"..spanning", [1], 1),
    (b"....cdef", [3, 4], 2),
    (b"..abcdef", [2, 3], 3),
])
def test_last_flag_on_the_younger_record_of_the_last_byte(model, tail, literals, count):
    send(model, 2, bytes(17) + tail, 50)
    found = matches(model, 2)
    assert [(hit["literal"], hit["count"]) for hit in found] == [(number, count) for number in literals]
    assert [hit["last"] for hit in found] == [0] * (len(literals) - 1) + [1]
    assert ends(model, 2) == []


def test_one_byte_packets_back_to_back_are_forwarded(model):
    for byte in b"spanning":
        send(model, 1, bytes([byte]), 60)
    found = matches(model, 1)
    assert [(hit["count"], hit["offset"], hit["last"]) for hit in found] == [(0, 0, 1)] * 7 + [(1, 0, 1)]
    assert found[-1]["literal"] == 1


def test_protocol_truncation_ends_in_a_cut_record(model, group):
    send(model, 0, b"..", 70)
    model.beat(0, True, False, False, 71, 0xFF, int.from_bytes(b"zzabcdef", "little"))
    send(model, 0, b"ef", 71)
    found = matches(model, 0)
    assert [(hit["count"], hit["literal"], hit["last"], hit["offset"], hit["context"]) for hit in found] == [
        (0, 0, 1, 1, 70), (3, 2, 0, 7, 71), (3, 3, 0, 7, 71), (0, ac.END_CUT, 1, 7, 71),
        (1, 4, 1, 1, 71)]
    assert model.lanes[0].counters[ac.STATUS_PROTOCOL_ERRORS] == 1
    # the cut packet saved nothing, so 'ef' completes a literal only from the root
    assert model.contexts[71] == ac.context_word(group.run(b"ef")[-1])


def test_configuration_packet_behind_a_cut_packet(model):
    model.beat(1, True, False, False, 72, 0xFF, 0)
    configure(model, 1, [ac.window_read(0)])
    records = model.records(1)
    assert [ac.decode(record)["kind"] for record in records] == [0, 1, 1]
    assert ends(model, 1) == [(72, 7, ac.END_CUT)]


def test_truncated_configuration_packet_sends_no_record(model):
    configure(model, 2, [ac.command(0)], last=False)
    send(model, 2, b"..", 73)
    assert ends(model, 2) == [(73, 1, 0)] and model.lanes[2].counters[1] == 1


@pytest.mark.parametrize("seed", range(6))
def test_every_data_packet_ends_in_one_last_record(model, seed):
    rng = random.Random(seed)
    pool = [b"spanning", b"abcdef", b"cdef", b"ef", b"\x7e", b"window"]
    ended = {lane: 0 for lane in range(ac.LANES)}
    open_lane = {lane: False for lane in range(ac.LANES)}
    for _ in range(200):
        lane = rng.randrange(ac.LANES)
        payload = bytearray(rng.randbytes(rng.randint(1, 40)))
        for _ in range(rng.randint(0, 3)):
            pattern = rng.choice(pool)
            at = rng.randrange(len(payload))
            payload[at:at + len(pattern)] = pattern
        context = rng.choice((1, 2, 3, 4)) + 10 * lane
        chunks = [bytes(payload[start:start + 8]) for start in range(0, len(payload), 8)]
        stop = len(chunks) if rng.random() < 0.8 or len(chunks) == 1 else rng.randrange(1, len(chunks))
        ended[lane] += open_lane[lane]
        for index in range(stop):
            last = index == len(chunks) - 1
            model.beat(lane, index == 0, last, False, context, (1 << len(chunks[index])) - 1,
                       int.from_bytes(chunks[index], "little"))
        open_lane[lane] = stop < len(chunks)
        ended[lane] += not open_lane[lane]
        if rng.random() < 0.1:
            configure(model, lane, [ac.status_read()])
            ended[lane] += open_lane[lane]
            open_lane[lane] = False
    for lane in range(ac.LANES):
        last = last_records(model, lane)
        assert len(last) == ended[lane]
        cuts = [fields for fields in last if fields["count"] == 0 and fields["literal"] == ac.END_CUT]
        assert len(cuts) == model.lanes[lane].counters[ac.STATUS_PROTOCOL_ERRORS]
