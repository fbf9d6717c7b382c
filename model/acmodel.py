"""Reference model of the match_slice literal match slice.

The tables are built with the bit-split Aho-Corasick construction, four
machines over 2-bit symbols, each state carrying a partial match vector, as
described in "Mechanizmy wyszukiwania wzorców implementowane w układach FPGA"
(Pattern-matching mechanisms implemented in FPGAs), section 4.3, on the split
Aho-Corasick and partial match vector designs. Word formats and the behaviour
at the ports follow the interface specification.
"""

from collections import deque
from dataclasses import dataclass, field

LANES = 3
MACHINES = 4
LITERALS = 32
STATES = 256
CONTEXTS = 256
OFFSET_MAX = 16383
COUNTER_MAX = 65535
ALL_LANES = 3
FIFO_DEPTH = 8

# command opcodes
OP_TABLE_WRITE = 1
OP_TABLE_READ = 2
OP_WINDOW_WRITE = 3
OP_WINDOW_READ = 4
OP_CONTEXT_WRITE = 5
OP_CONTEXT_READ = 6
OP_STATUS_READ = 7

# readback sources
SOURCE_WINDOW = 4
SOURCE_CONTEXT = 5
SOURCE_STATUS = 6

# status addresses
STATUS_CONTEXT_ERRORS = 0
STATUS_PROTOCOL_ERRORS = 1
STATUS_LOST_HITS = 2
STATUS_INGRESS_DROPS = 3

# expected entries
ENTRY_RECORD = 1
ENTRY_BOUNDARY = 2

FULL_MASK = 0xFFFFFFFF
DATA_UNKNOWN_MASK = FULL_MASK & ~((1 << 30) | 0xFFFF)
OFFSET_UNKNOWN_MASK = FULL_MASK & ~((1 << 30) | OFFSET_MAX)

# literal field of an end record
END_CLEAN = 0
END_CUT = 1

# Drops are counted on pkt_clk, so a status read sees them only after the
# count has crossed into core_clk. An idle gap this long settles it.
DROP_SETTLE_CYCLES = 32


class GroupTooLarge(ValueError):
    pass


class OrderHazard(RuntimeError):
    """The stimulus makes an outcome depend on timing the model cannot know."""


def parity(value):
    return bin(value).count("1") & 1


# LITERAL GROUP

@dataclass(frozen=True)
class Literal:
    pattern: bytes
    offset: int | None = None
    depth: int | None = None


def literal_window(literal):
    length = len(literal.pattern)
    if not 1 <= length <= 16:
        raise ValueError(f"literal length {length} outside 1 to 16")
    if literal.offset is None and literal.depth is None:
        return 0, OFFSET_MAX
    offset = literal.offset or 0
    first = offset + length - 1
    if first > OFFSET_MAX:
        raise ValueError("literal offset beyond the offset range")
    if literal.depth is None:
        return first, OFFSET_MAX
    if literal.depth < length:
        raise ValueError("depth shorter than the literal")
    return first, min(offset + literal.depth - 1, OFFSET_MAX)


def symbols(data, machine):
    return tuple((byte >> (2 * machine)) & 3 for byte in data)


def build_machine(strings):
    """Return (pointers, pmv) of one machine, states numbered breadth first."""
    goto = [{}]
    output = [0]
    for number, string in enumerate(strings):
        state = 0
        for symbol in string:
            if symbol not in goto[state]:
                goto.append({})
                output.append(0)
                goto[state][symbol] = len(goto) - 1
            state = goto[state][symbol]
        output[state] |= 1 << number

    # failure links and completed transitions
    count = len(goto)
    fail = [0] * count
    pointers = [[0] * 4 for _ in range(count)]
    pmv = [0] * count
    order = [0]
    queue = deque()
    for symbol in range(4):
        child = goto[0].get(symbol)
        if child is not None:
            pointers[0][symbol] = child
            queue.append(child)
    while queue:
        state = queue.popleft()
        order.append(state)
        pmv[state] = output[state] | pmv[fail[state]]
        for symbol in range(4):
            child = goto[state].get(symbol)
            if child is None:
                pointers[state][symbol] = pointers[fail[state]][symbol]
            else:
                fail[child] = pointers[fail[state]][symbol]
                pointers[state][symbol] = child
                queue.append(child)

    # breadth-first numbering, root stays 0
    number = {old: new for new, old in enumerate(order)}
    renumbered = [None] * count
    vectors = [0] * count
    for old in range(count):
        renumbered[number[old]] = [number[target] for target in pointers[old]]
        vectors[number[old]] = pmv[old]
    return renumbered, vectors


def table_row(pointers, pmv):
    return (pointers[3] << 56) | (pointers[2] << 48) | (pointers[1] << 40) | (pointers[0] << 32) | pmv


def row_pointer(row, symbol):
    return (row >> (32 + 8 * symbol)) & 0xFF


def row_pmv(row):
    return row & 0xFFFFFFFF


class Group:
    def __init__(self, literals):
        literals = [lit if isinstance(lit, Literal) else Literal(bytes(lit)) for lit in literals]
        if len(literals) > LITERALS:
            raise GroupTooLarge(f"{len(literals)} literals, at most {LITERALS}")
        self.literals = literals
        self.windows = [literal_window(lit) for lit in literals]
        self.rows = []
        for machine in range(MACHINES):
            pointers, pmv = build_machine([symbols(lit.pattern, machine) for lit in literals])
            if len(pointers) > STATES:
                raise GroupTooLarge(f"machine {machine} needs {len(pointers)} states, at most {STATES}")
            self.rows.append([table_row(p, v) for p, v in zip(pointers, pmv)])

    def state_count(self, machine):
        return len(self.rows[machine])

    def step(self, states, byte):
        return [row_pointer(self.rows[m][states[m]], (byte >> (2 * m)) & 3) for m in range(MACHINES)]

    def vector(self, states):
        hits = FULL_MASK
        for machine in range(MACHINES):
            hits &= row_pmv(self.rows[machine][states[machine]])
        return hits

    def run(self, data, states=None):
        """States after each byte of data, from the root unless given."""
        states = list(states) if states is not None else [0] * MACHINES
        trace = []
        for byte in data:
            states = self.step(states, byte)
            trace.append(states)
        return trace


# WORD FORMATS

def context_word(states):
    value = 0
    for machine, state in enumerate(states):
        value |= (state & 0xFF) << (8 * machine)
    return value | (parity(value & 0xFFFF) << 32) | (parity(value >> 16) << 33)


def context_states(word):
    return [(word >> (8 * machine)) & 0xFF for machine in range(MACHINES)]


def context_parity_good(word):
    low = parity(word & 0xFFFF) == (word >> 32) & 1
    high = parity((word >> 16) & 0xFFFF) == (word >> 33) & 1
    return low and high


def with_parity(record):
    record &= ~(1 << 30) & FULL_MASK
    return record | (parity(record) << 30)


def match_record(last, count, context, literal, offset):
    record = (int(last) << 29) | (count << 27) | (context << 19) | (literal << 14) | offset
    return with_parity(record)


def end_record(context, offset, cut=False):
    return match_record(True, 0, context, END_CUT if cut else END_CLEAN, offset)


def readback_record(source, chunk, final, address, data):
    record = (1 << 31) | (source << 27) | (chunk << 25) | (int(final) << 24) | (address << 16) | data
    return with_parity(record)


def decode(record):
    fields = {"kind": record >> 31, "parity": (record >> 30) & 1}
    if record >> 31:
        fields.update(source=(record >> 27) & 7, chunk=(record >> 25) & 3, final=(record >> 24) & 1,
                      address=(record >> 16) & 0xFF, data=record & 0xFFFF)
    else:
        fields.update(last=(record >> 29) & 1, count=(record >> 27) & 3, context=(record >> 19) & 0xFF,
                      literal=(record >> 14) & 31, offset=record & OFFSET_MAX)
    return fields


def command(opcode, machine=0, address=0, payload=0):
    return (opcode << 60) | (machine << 56) | (address << 40) | payload


def table_write(machine, row):
    return command(OP_TABLE_WRITE, machine, row)


def table_read(machine, row):
    return command(OP_TABLE_READ, machine, row)


def window_write(literal, first_end, last_end):
    return command(OP_WINDOW_WRITE, address=literal, payload=(first_end << 14) | last_end)


def window_read(literal):
    return command(OP_WINDOW_READ, address=literal)


def context_write(index, word):
    return command(OP_CONTEXT_WRITE, address=index, payload=word)


def context_read(index):
    return command(OP_CONTEXT_READ, address=index)


def status_read():
    return command(OP_STATUS_READ)


def group_setup_commands(group, windows=True):
    """Window writes for all 32 literals, then every used table row."""
    words = []
    for literal in range(LITERALS if windows else 0):
        first, last = group.windows[literal] if literal < len(group.windows) else (0, OFFSET_MAX)
        words.append(window_write(literal, first, last))
    for machine in range(MACHINES):
        for row, value in enumerate(group.rows[machine]):
            words += [table_write(machine, row), value]
    return words


# SLICE BEHAVIOUR

@dataclass
class Packet:
    config: bool
    context: int
    states: list = None
    offset: int = 0
    pending_write: tuple = None
    beats: int = 0
    save_stamp: int = None
    last_offset: int = None


@dataclass
class Lane:
    number: int
    tables: list = field(default_factory=lambda: [[0] * STATES for _ in range(MACHINES)])
    windows: list = field(default_factory=lambda: [None] * LITERALS)
    counters: list = field(default_factory=lambda: [0, 0, 0])
    packet: Packet = None
    previous: tuple = None
    emitted: int = 0
    drained: int = 0
    counters_at_drain: list = field(default_factory=lambda: [0, 0, 0])
    uncertain: set = field(default_factory=set)
    config_stamp: int = None
    scanned_bytes: int = 0
    quiet_beats: int = 0
    mark_view: tuple = None
    recent: deque = field(default_factory=lambda: deque(maxlen=2 * FIFO_DEPTH))
    ending: list = field(default_factory=list)
    ending_beats: int = 0
    ending_quiet: int = 0

    def reset_core(self):
        self.tables = [[0] * STATES for _ in range(MACHINES)]
        self.counters = [0, 0, 0]
        self.packet = None
        self.previous = None
        self.drained = self.emitted
        self.counters_at_drain = [0, 0, 0]
        self.uncertain = set()
        self.config_stamp = None
        self.quiet_beats = 0
        self.mark_view = None
        self.recent.clear()
        self.ending = []


class Slice:
    """Predicts the records of every lane for a stream of ingress events.

    Events are applied in stimulus order. Where the real order between lanes
    or clock domains is free, the model raises OrderHazard unless the stream
    has been ordered by a drain, or it masks the value that depends on it.
    """

    def __init__(self, lanes=LANES):
        self.lanes = [Lane(number) for number in range(lanes)]
        self.contexts = [0] * CONTEXTS
        self.drops = 0
        self.open = [False] * lanes
        self.open_all = False
        self.dropping_all = False
        self.entries = []
        self.context_access = {}
        self.poisoned = set()
        self.drops_unsettled = False
        self.pending_drop_reads = []
        self.egress_mode = 0

    # output

    def emit(self, lane, record, mask=FULL_MASK):
        self.entries.append((ENTRY_RECORD, lane.number, record, mask))
        lane.emitted += 1
        return len(self.entries) - 1

    def boundary(self, lane):
        self.entries.append((ENTRY_BOUNDARY, lane.number, 0, 0))

    def lane_entries(self, number):
        return [entry for entry in self.entries if entry[1] == number]

    def records(self, number):
        return [entry[2] for entry in self.entries if entry[1] == number and entry[0] == ENTRY_RECORD]

    def mask_entry(self, index, mask):
        kind, lane, record, old = self.entries[index]
        self.entries[index] = (kind, lane, record, old & mask)

    # ingress

    def beat(self, lane, first, last, config, context, keep, data):
        if lane == ALL_LANES:
            self._all_lanes_beat(first, last, config, keep, data)
            return
        if self.dropping_all:
            raise OrderHazard("lane beat during a dropped lane-3 packet")
        if self.open_all:
            self._drop()
            return
        if first:
            self.open[lane] = not last
        elif not self.open[lane]:
            self._drop()
            return
        elif last:
            self.open[lane] = False
        self._deliver(self.lanes[lane], first, last, config, lane if config else context, keep, data)

    def _all_lanes_beat(self, first, last, config, keep, data):
        if first:
            if self.open_all or self.dropping_all:
                raise OrderHazard("lane-3 first beat inside a lane-3 packet")
            if not config or any(self.open):
                self._drop()
                self.dropping_all = not last
                return
            self.open_all = not last
        elif self.dropping_all:
            self.dropping_all = not last
            return
        elif not self.open_all:
            raise OrderHazard("lane-3 non-first beat with no lane-3 packet")
        elif last:
            self.open_all = False
        for lane in self.lanes:
            self._deliver(lane, first, last, True, ALL_LANES, keep, data)

    def pkt_reset_beat(self, lane, first, last, config, context, keep, data):
        """A beat that moves after pkt_rst_n has fallen, before in_ready falls.

        The ingress logic still judges it by its rules, and one that breaks
        them is dropped and counted like any other beat: the packet reset
        keeps the counters. A beat that would be written lands in a FIFO that
        the reset flushes at a time the ports do not show, so only beats that
        are dropped may move there.
        """
        if lane == ALL_LANES or self.dropping_all:
            raise OrderHazard("lane-3 beat while the packet reset asserts")
        if not self.open_all and (first or self.open[lane]):
            raise OrderHazard(f"lane {lane} beat that would be written moves while the packet reset asserts")
        self._drop()

    def _drop(self):
        self.drops = min(self.drops + 1, COUNTER_MAX)
        self.drops_unsettled = True
        for index in self.pending_drop_reads:
            self.mask_entry(index, DATA_UNKNOWN_MASK)

    # lane stream

    def _deliver(self, lane, first, last, config, context, keep, data):
        emitted = lane.emitted
        quiet = lane.quiet_beats
        lane.ending = []
        self._apply(lane, first, last, config, context, keep, data)
        lane.quiet_beats = 0 if lane.emitted > emitted else lane.quiet_beats + 1
        lane.recent.append((first, config))
        if lane.ending:
            only_ending = lane.emitted - emitted == len(lane.ending)
            lane.ending_quiet = quiet + 1 if only_ending else 0

    def _apply(self, lane, first, last, config, context, keep, data):
        if first:
            if lane.packet is not None:
                self._truncate(lane)
            self._open(lane, config, context)
        elif lane.packet is None:
            raise AssertionError("non-first beat reached a lane with no open packet")
        lane.packet.beats += 1
        if lane.packet.config:
            self._command(lane, data)
        else:
            self._scan(lane, keep, data, last)
        if last:
            self._close(lane)

    def _open(self, lane, config, context):
        if config:
            lane.packet = Packet(True, context)
            lane.previous = None
            return
        if lane.previous is not None and lane.previous[0] == context:
            states = list(lane.previous[1])
        else:
            states = self._load(lane, context)
        lane.previous = None
        lane.packet = Packet(False, context, states)

    def _truncate(self, lane, mask=FULL_MASK):
        packet = lane.packet
        if not packet.config:
            if packet.last_offset is None:
                raise OrderHazard(f"lane {lane.number} truncates a packet with no scanned byte")
            self.emit(lane, end_record(packet.context, packet.last_offset, cut=True), mask)
        lane.counters[STATUS_PROTOCOL_ERRORS] = min(lane.counters[STATUS_PROTOCOL_ERRORS] + 1, COUNTER_MAX)
        lane.packet = None
        lane.previous = None

    def _close(self, lane):
        packet = lane.packet
        lane.packet = None
        if packet.config:
            return
        stamp = lane.emitted if packet.save_stamp is None else packet.save_stamp
        self._touch(lane, packet.context, stamp, write=True)
        self.contexts[packet.context] = context_word(packet.states)
        lane.previous = (packet.context, list(packet.states))

    def _load(self, lane, context):
        self._touch(lane, context, lane.emitted)
        word = self.contexts[context]
        if not context_parity_good(word):
            lane.counters[STATUS_CONTEXT_ERRORS] = min(lane.counters[STATUS_CONTEXT_ERRORS] + 1, COUNTER_MAX)
            return [0] * MACHINES
        return context_states(word)

    def _scan(self, lane, keep, data, last_beat):
        packet = lane.packet
        top = keep.bit_length() - 1
        for position in range(8):
            if not (keep >> position) & 1:
                continue
            byte = (data >> (8 * position)) & 0xFF
            hits = FULL_MASK
            for machine in range(MACHINES):
                row = lane.tables[machine][packet.states[machine]]
                packet.states[machine] = row_pointer(row, (byte >> (2 * machine)) & 3)
                hits &= row_pmv(lane.tables[machine][packet.states[machine]])
            offset = packet.offset
            if hits:
                hits = self._window_filter(lane, hits, offset)
            ending = last_beat and position == top
            if ending:
                # The save is granted within a few cycles of the last byte,
                # well before that byte's record reaches the port, so the
                # record orders the save for a drain.
                packet.save_stamp = lane.emitted
                lane.ending_beats = packet.beats
            if hits:
                self._hit_records(lane, packet, hits, offset, ending)
            elif ending:
                lane.ending.append(self.emit(lane, end_record(packet.context, offset)))
            packet.last_offset = offset
            packet.offset = min(offset + 1, OFFSET_MAX)
            lane.scanned_bytes += 1

    def _window_filter(self, lane, hits, offset):
        passed = 0
        for literal in range(LITERALS):
            if (hits >> literal) & 1:
                window = lane.windows[literal]
                if window is None:
                    raise OrderHazard(f"lane {lane.number} literal {literal} can hit with an unwritten window")
                if window[0] <= offset <= window[1]:
                    passed |= 1 << literal
        return passed

    def _hit_records(self, lane, packet, hits, offset, ending):
        numbers = [literal for literal in range(LITERALS) if (hits >> literal) & 1]
        count = min(len(numbers), 3)
        kept = numbers[:2]
        for rank, literal in enumerate(kept):
            last = ending and rank == len(kept) - 1
            index = self.emit(lane, match_record(last, count, packet.context, literal, offset))
            if ending:
                lane.ending.append(index)
        if len(numbers) > 2:
            lane.counters[STATUS_LOST_HITS] = min(lane.counters[STATUS_LOST_HITS] + len(numbers) - 2, COUNTER_MAX)

    def _command(self, lane, word):
        packet = lane.packet
        lane.config_stamp = lane.emitted
        if packet.pending_write is not None:
            machine, row = packet.pending_write
            lane.tables[machine][row] = word
            packet.pending_write = None
            return
        opcode = (word >> 60) & 0xF
        machine = (word >> 56) & 3
        address = (word >> 40) & 0xFF
        payload = word & ((1 << 34) - 1)
        answers = packet.context != ALL_LANES or lane.number == 0
        if opcode == OP_TABLE_WRITE:
            packet.pending_write = (machine, address)
        elif opcode == OP_TABLE_READ and answers:
            row = lane.tables[machine][address]
            for chunk in range(4):
                data = (row >> (16 * chunk)) & 0xFFFF
                self.emit(lane, readback_record(machine, chunk, chunk == 3, address, data))
        elif opcode == OP_WINDOW_WRITE:
            lane.windows[address & 31] = ((payload >> 14) & OFFSET_MAX, payload & OFFSET_MAX)
        elif opcode == OP_WINDOW_READ and answers:
            literal = address & 31
            window = lane.windows[literal]
            if window is None:
                raise OrderHazard(f"lane {lane.number} reads the unwritten window of literal {literal}")
            value = (window[0] << 14) | window[1]
            self.emit(lane, readback_record(SOURCE_WINDOW, 0, False, literal, value & 0xFFFF))
            self.emit(lane, readback_record(SOURCE_WINDOW, 1, True, literal, value >> 16))
        elif opcode in (OP_CONTEXT_WRITE, OP_CONTEXT_READ) and packet.context == ALL_LANES:
            # The shared store is not ordered with the other lanes' saves
            # and loads, so a packet for all lanes may not touch it.
            if lane.number == 0:
                lane.counters[STATUS_PROTOCOL_ERRORS] = min(lane.counters[STATUS_PROTOCOL_ERRORS] + 1,
                                                            COUNTER_MAX)
        elif opcode == OP_CONTEXT_WRITE:
            self._touch(lane, address, lane.emitted, write=True)
            self.contexts[address] = payload
        elif opcode == OP_CONTEXT_READ:
            self._touch(lane, address, lane.emitted)
            value = self.contexts[address]
            for chunk in range(3):
                data = (value >> (16 * chunk)) & 0xFFFF
                self.emit(lane, readback_record(SOURCE_CONTEXT, chunk, chunk == 2, address, data))
        elif opcode == OP_STATUS_READ and answers:
            values = lane.counters + [self.drops]
            for address in range(4):
                mask = FULL_MASK
                if address in lane.uncertain:
                    mask = DATA_UNKNOWN_MASK
                if address == STATUS_INGRESS_DROPS and self.drops_unsettled:
                    mask = DATA_UNKNOWN_MASK
                index = self.emit(lane, readback_record(SOURCE_STATUS, 0, address == 3, address, values[address]), mask)
                if address == STATUS_INGRESS_DROPS:
                    self.pending_drop_reads.append(index)

    # context order

    def _touch(self, lane, context, stamp, write=False):
        """Check that an access to a context cannot race another lane's access."""
        if context in self.poisoned:
            raise OrderHazard(f"context {context} may have lost a save at a packet reset")
        accesses = self.context_access.setdefault(context, {})
        for other, stamps in accesses.items():
            if other == lane.number:
                continue
            for kind, other_stamp in stamps.items():
                if (write or kind == "write") and self.lanes[other].drained <= other_stamp:
                    raise OrderHazard(
                        f"context {context}: lane {lane.number} access races lane {other}; "
                        "drain after a record that follows the other lane's access")
        accesses.setdefault(lane.number, {})["write" if write else "read"] = stamp

    # stimulus events without beats

    def idle(self, cycles):
        if cycles >= DROP_SETTLE_CYCLES:
            self.drops_unsettled = False

    def drain(self):
        for lane in self.lanes:
            lane.drained = lane.emitted
            lane.counters_at_drain = list(lane.counters)
        self.drops_unsettled = False
        self.pending_drop_reads = []

    def _records_at_risk(self, lane):
        # Records are certain when the lane has since taken more beats than
        # its FIFO and beat register hold, and out_ready has stayed high.
        if lane.emitted == lane.drained:
            return False
        return lane.quiet_beats < 2 * FIFO_DEPTH or self.egress_mode != 0

    def drain_counts(self):
        return [len(self.lane_entries(lane.number)) for lane in self.lanes]

    def core_reset(self, cut=()):
        """Core reset right after the last beat of the stream.

        Lanes in cut have just taken the last beat of a data packet of two or
        more beats, with their FIFO full, so the reset surely stops the lane
        before that beat's bytes and the packet's last records never come.
        """
        if any(self.open) or self.open_all or self.dropping_all:
            raise OrderHazard("core reset with an ingress packet open")
        dropped = []
        for number in cut:
            dropped += self._drop_ending(self.lanes[number])
        for index in sorted(dropped, reverse=True):
            del self.entries[index]
        for lane in self.lanes:
            if lane.config_stamp is not None and lane.drained <= lane.config_stamp:
                raise OrderHazard(f"lane {lane.number} may have configuration in flight at a core reset")
            if self._records_at_risk(lane):
                self.boundary(lane)
            lane.reset_core()
        self.contexts = [0] * CONTEXTS
        self.drops = 0
        self.context_access = {}
        self.poisoned = set()
        self.drops_unsettled = False
        self.pending_drop_reads = []

    def _drop_ending(self, lane):
        if not lane.ending or lane.ending_beats < 2:
            raise OrderHazard(f"lane {lane.number} did not just end a data packet of two or more beats")
        if lane.drained > lane.emitted - len(lane.ending):
            raise OrderHazard(f"lane {lane.number} has drained the records of the packet the reset cuts")
        dropped = lane.ending
        lane.emitted -= len(dropped)
        lane.quiet_beats = lane.ending_quiet
        lane.ending = []
        return dropped

    def lane_view(self, lane):
        """Everything of a lane that a later read can see, and whether it has a packet open."""
        return ([list(rows) for rows in lane.tables], list(lane.windows), list(lane.counters), lane.emitted,
                list(self.contexts), lane.packet is not None)

    def mark(self, number):
        """The lane has read every beat so far; later beats may be lost at a packet reset."""
        lane = self.lanes[number]
        lane.mark_view = self.lane_view(lane)

    def pkt_reset(self, settled=(), open_lanes=(), marked=()):
        """Packet reset in mid-traffic.

        Every lane closes the packet it has open as truncated when the reset
        reaches it. Lanes in settled have read every beat sent to them, so the
        cut record is exact. Lanes in open_lanes are inside a data packet that
        has sent twice as many beats as the FIFO holds, so the lane has surely
        read its first beat, but the offset of its last scanned byte is not
        known. Lanes in marked have read every beat up to their mark, and the
        beats after it must change nothing that can be seen, so that the lane
        ends the same whether the flush takes them or not. Every other lane is
        left in an unknown state, and must not be able to have a data packet
        open.
        """
        for number in marked:
            lane = self.lanes[number]
            if lane.mark_view is None or self.lane_view(lane) != lane.mark_view:
                raise OrderHazard(f"lane {number} beats after its mark decide the outcome of the packet reset")
        settled = set(settled) | set(marked)
        self.open = [False] * len(self.lanes)
        self.open_all = False
        self.dropping_all = False
        for lane in self.lanes:
            lane.mark_view = None
            lane.ending = []
            if lane.number in settled:
                if lane.packet is not None:
                    self._truncate(lane)
                    lane.quiet_beats = 0
                continue
            if lane.config_stamp is not None and lane.drained <= lane.config_stamp:
                raise OrderHazard(f"lane {lane.number} may have configuration in flight at a packet reset")
            if self._records_at_risk(lane):
                self.boundary(lane)
            for counter in (STATUS_CONTEXT_ERRORS, STATUS_LOST_HITS):
                if lane.counters[counter] != lane.counters_at_drain[counter]:
                    lane.uncertain.add(counter)
            if lane.number in open_lanes:
                packet = lane.packet
                if packet is None or packet.config or packet.beats < 2 * FIFO_DEPTH:
                    raise OrderHazard(f"lane {lane.number} is not surely inside a data packet")
                self._truncate(lane, OFFSET_UNKNOWN_MASK)
                lane.quiet_beats = 0
                continue

            # Whether the flush takes a packet's first beat or a later one
            # decides between no record and a cut record.
            if lane.packet is not None and not lane.packet.config:
                raise OrderHazard(f"lane {lane.number} may or may not send a cut record")
            if self._records_at_risk(lane) and any(not first and not config for first, config in lane.recent):
                raise OrderHazard(f"lane {lane.number} may have a later beat of a data packet flushed")
            lane.uncertain.add(STATUS_PROTOCOL_ERRORS)
            for context, accesses in self.context_access.items():
                stamps = accesses.get(lane.number, {})
                if stamps.get("write", -1) >= lane.drained:
                    self.poisoned.add(context)
            if lane.previous is not None:
                self.poisoned.add(lane.previous[0])
            lane.packet = None
            lane.previous = None
