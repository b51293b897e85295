"""Reference line model of the Emuwren-CSB checker."""

from dataclasses import dataclass, field, replace

# Opcodes
RD_SHARED = 1
RD_UNIQUE = 2
UPGRADE = 3
WRITEBACK = 4
EVICT = 5
SNP_SHARED = 8
SNP_INVAL = 9
SNP_RESP = 10
COMP = 11

REQUESTS = (RD_SHARED, RD_UNIQUE, UPGRADE, WRITEBACK, EVICT)
CHANNEL_1_OPCODES = (SNP_SHARED, SNP_INVAL, SNP_RESP, COMP)

# Line states
STATE_I = 0
STATE_S = 1
STATE_M = 2

# Snoop response results and completion grants
KEEP_I = 0
KEEP_S = 1
GRANT_NONE = 0
GRANT_S = 1
GRANT_M = 2
GRANT_CANCELLED = 3

# Data tag kinds
READ_DATA = 1
WRITEBACK_DATA = 2
SNOOP_DATA = 3
CANCELLED_DATA = 4

# Record kinds
UNEXPECTED_MESSAGE = 1
ILLEGAL_REQUEST = 2
REQUEST_WHILE_OPEN = 3
NO_ENTRY = 4
BAD_SNOOP = 5
BAD_RESPONSE = 6
EARLY_COMPLETION = 7
BAD_GRANT = 8
NO_COMPLETION = 9
DATA_MISMATCH = 10
UNEXPECTED_DATA = 11

PENDING_DEPTH = 24
AGE_LIMIT_RESET = 0x40
AGE_UNIT = 256
LINES = 1024
SLICES = 4

# Bits 95:0 of a record; the stamp depends on pipeline timing, so compares leave it out.
RECORD_COMPARE_MASK = (1 << 96) - 1


def _field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# Line hash

def slice_of(line):
    return (line ^ (line >> 2) ^ (line >> 4) ^ (line >> 6) ^ (line >> 8)) & 3


def index_of(line):
    return (line >> 2) & 0xFF


def line_of(slice_number, index):
    """Inverse of the hash: the line that a slice keeps at an index."""
    upper = index << 2
    low = (slice_number ^ (upper >> 2) ^ (upper >> 4) ^ (upper >> 6) ^ (upper >> 8)) & 3
    return upper | low


# Message

@dataclass(frozen=True)
class Message:
    opcode: int
    agent: int = 0
    target: int = 0
    txn: int = 0
    result: int = 0
    data: int = 0
    address: int = 0
    channel_bit: int = 0
    metadata: int = 0

    @property
    def line(self):
        return _field(self.address, 6, 10)


def encode_message(message):
    return (
        (message.opcode & 0xF)
        | (message.agent & 7) << 4
        | (message.channel_bit & 1) << 7
        | (message.target & 7) << 8
        | (message.txn & 0x3F) << 12
        | (message.result & 3) << 18
        | (message.data & 1) << 20
        | (message.address & ((1 << 48) - 1)) << 32
        | (message.metadata & ((1 << 48) - 1)) << 80
    )


def decode_message(value):
    return Message(
        opcode=_field(value, 0, 4),
        agent=_field(value, 4, 3),
        channel_bit=_field(value, 7, 1),
        target=_field(value, 8, 3),
        txn=_field(value, 12, 6),
        result=_field(value, 18, 2),
        data=_field(value, 20, 1),
        address=_field(value, 32, 48),
        metadata=_field(value, 80, 48),
    )


def window_address(window_base, line):
    """Byte address of a line in the window."""
    return (window_base << 16) | (line << 6)


# Data tag

@dataclass(frozen=True)
class Tag:
    kind: int
    beat: int = 0
    agent: int = 0
    txn: int = 0
    line_address: int = 0

    @property
    def line(self):
        return self.line_address & 0x3FF


def encode_tag(tag):
    return (
        (tag.kind & 7)
        | (tag.beat & 1) << 3
        | (tag.agent & 7) << 4
        | (tag.txn & 0x3F) << 7
        | (tag.line_address & ((1 << 19) - 1)) << 13
    )


def decode_tag(value):
    return Tag(
        kind=_field(value, 0, 3),
        beat=_field(value, 3, 1),
        agent=_field(value, 4, 3),
        txn=_field(value, 7, 6),
        line_address=_field(value, 13, 19),
    )


def tag_line_address(window_base, line):
    return ((window_base & 0x1FF) << 10) | line


# Record

@dataclass(frozen=True)
class Record:
    """A mismatch record.

    Data records (kinds 10 and 11) keep the differing word number in target,
    the tag beat and kind in opcode (beat in bit 3) and the expected word in expected.
    """

    kind: int
    slice: int = 0
    line: int = 0
    agent: int = 0
    target: int = 0
    txn: int = 0
    opcode: int = 0
    state: int = 0
    owner: int = 0
    sharers: int = 0
    snoops: int = 0
    result: int = 0
    data: int = 0
    expected: int = 0
    observed: int = 0
    stamp: int = 0

    @property
    def is_data(self):
        return self.kind in (DATA_MISMATCH, UNEXPECTED_DATA)


def encode_record(record):
    value = (
        (record.kind & 0xF)
        | (record.slice & 3) << 4
        | (record.line & 0x3FF) << 6
        | (record.agent & 7) << 16
        | (record.target & 7) << 19
        | (record.txn & 0x3F) << 22
        | (record.opcode & 0xF) << 28
        | (record.observed & 0xFFFFFFFF) << 64
        | (record.stamp & 0xFFFFFFFF) << 96
    )
    if record.is_data:
        return value | (record.expected & 0xFFFFFFFF) << 32
    return value | (
        (record.state & 3) << 32
        | (record.owner & 7) << 34
        | (record.sharers & 0xFF) << 37
        | (record.snoops & 0xFF) << 45
        | (record.result & 3) << 53
        | (record.data & 1) << 55
    )


def decode_record(value):
    kind = _field(value, 0, 4)
    common = dict(
        kind=kind,
        slice=_field(value, 4, 2),
        line=_field(value, 6, 10),
        agent=_field(value, 16, 3),
        target=_field(value, 19, 3),
        txn=_field(value, 22, 6),
        opcode=_field(value, 28, 4),
        observed=_field(value, 64, 32),
        stamp=_field(value, 96, 32),
    )
    if kind in (DATA_MISMATCH, UNEXPECTED_DATA):
        return Record(expected=_field(value, 32, 32), **common)
    return Record(
        state=_field(value, 32, 2),
        owner=_field(value, 34, 3),
        sharers=_field(value, 37, 8),
        snoops=_field(value, 45, 8),
        result=_field(value, 53, 2),
        data=_field(value, 55, 1),
        **common,
    )


# Line model

@dataclass(frozen=True)
class LineState:
    """Owner is 0 unless the state is M, and sharers are 0 unless the state is S."""

    state: int = STATE_I
    owner: int = 0
    sharers: int = 0

    def holds(self, agent):
        if self.state == STATE_M:
            return self.owner == agent
        return self.state == STATE_S and bool(self.sharers >> agent & 1)

    def without(self, agent):
        sharers = self.sharers & ~(1 << agent)
        if sharers == 0:
            return LineState()
        return LineState(STATE_S, 0, sharers)


INVALID = LineState()


def shared_by(sharers):
    return LineState(STATE_S, 0, sharers) if sharers else INVALID


def modified_by(owner):
    return LineState(STATE_M, owner, 0)


@dataclass
class Entry:
    line: int
    agent: int
    txn: int
    opcode: int
    opened: int
    snoops: int = 0

    def matches(self, channel, line, agent, txn):
        if channel == 0:
            return (self.line, self.agent) == (line, agent)
        return (self.line, self.agent, self.txn) == (line, agent, txn)


class TableFull(AssertionError):
    """A request found its slice's table full, which the channel 0 throttle rules out."""


@dataclass
class Checker:
    """The checker seen at message granularity.

    Messages and beats are given in trace order, channel 0 first within a cycle. Each call
    returns the records that it made. Entries age on the trace cycle: before a message is
    checked or discarded, every entry that has been open for at least age_limit x 256 cycles
    is retired, except the entry that the message itself matches (line and agent on channel 0,
    line, agent and txn on channel 1). The limit in force at that moment applies, so a new
    limit also applies to entries that are already open, and entries left open while the
    checker is not active still age out.
    """

    window_base: int = 0
    age_limit: int = AGE_LIMIT_RESET
    pending_depth: int = PENDING_DEPTH
    active: bool = True
    lines: dict = field(default_factory=dict)
    tables: list = field(default_factory=lambda: [[] for _ in range(SLICES)])
    shadow: dict = field(default_factory=dict)
    msg_discarded: int = 0
    data_discarded: int = 0

    def line_state(self, line):
        return self.lines.get(line, INVALID)

    def entries(self, line):
        return [entry for entry in self.tables[slice_of(line)] if entry.line == line]

    def occupancy(self, slice_number):
        return len(self.tables[slice_number])

    def shadow_beat(self, line, beat):
        """Shadow of one beat, or None while it is not known."""
        return self.shadow.get((line, beat))

    # Ageing

    def _expired(self, entry, cycle):
        return self.age_limit != 0 and cycle - entry.opened >= self.age_limit * AGE_UNIT

    def advance(self, cycle, keep=None):
        """Retire the entries that have reached the age limit by this cycle."""
        records = []
        for table in self.tables:
            for entry in [e for e in table if e is not keep and self._expired(e, cycle)]:
                table.remove(entry)
                records.append(Record(
                    kind=NO_COMPLETION,
                    slice=slice_of(entry.line),
                    line=entry.line,
                    agent=entry.agent,
                    txn=entry.txn,
                    snoops=entry.snoops,
                ))
        return records

    # Messages

    def message(self, channel, message, cycle=0):
        if not self.active or message.address >> 16 != self.window_base:
            if self.active:
                self.msg_discarded += 1
            return self.advance(cycle)
        line = message.line
        matched = self._match(channel, line, message)
        records = self.advance(cycle, keep=matched)
        kind, update = self._check(channel, line, message, matched)
        if kind:
            records.append(self._record(kind, line, message, matched))
        else:
            update(cycle)
        return records

    def _match(self, channel, line, message):
        for entry in self.tables[slice_of(line)]:
            if entry.matches(channel, line, message.agent, message.txn):
                return entry
        return None

    def _record(self, kind, line, message, entry):
        before = self.line_state(line)
        return Record(
            kind=kind,
            slice=slice_of(line),
            line=line,
            agent=message.agent,
            target=message.target,
            txn=message.txn,
            opcode=message.opcode,
            state=before.state,
            owner=before.owner,
            sharers=before.sharers,
            snoops=entry.snoops if entry else 0,
            result=message.result,
            data=message.data,
        )

    def _check(self, channel, line, message, entry):
        """First failed check and no update, or 0 and the update to apply."""
        opcode = message.opcode
        if channel == 0 and opcode not in REQUESTS:
            return UNEXPECTED_MESSAGE, None
        if channel == 1 and opcode not in CHANNEL_1_OPCODES:
            return UNEXPECTED_MESSAGE, None
        if channel == 0:
            return self._check_request(line, message, entry)
        if entry is None:
            return NO_ENTRY, None
        checks = {
            SNP_SHARED: self._check_snoop,
            SNP_INVAL: self._check_snoop,
            SNP_RESP: self._check_response,
            COMP: self._check_completion,
        }
        return checks[opcode](line, message, entry)

    def _check_request(self, line, message, entry):
        state = self.line_state(line)
        agent = message.agent
        opcode = message.opcode
        if entry is not None:
            return REQUEST_WHILE_OPEN, None
        if opcode in (RD_SHARED, RD_UNIQUE):
            legal = not state.holds(agent)
        elif opcode in (UPGRADE, EVICT):
            legal = state.state == STATE_S and state.holds(agent)
        else:
            legal = state.state == STATE_M and state.owner == agent
        if not legal:
            return ILLEGAL_REQUEST, None

        def open_entry(cycle):
            table = self.tables[slice_of(line)]
            if len(table) >= self.pending_depth:
                raise TableFull(f"slice {slice_of(line)} table full at line {line:#x}")
            table.append(Entry(line, agent, message.txn, opcode, cycle))

        return 0, open_entry

    def _check_snoop(self, line, message, entry):
        state = self.line_state(line)
        target = message.target
        outstanding = bool(entry.snoops >> target & 1)
        if message.opcode == SNP_SHARED:
            legal = entry.opcode == RD_SHARED and state.state == STATE_M and state.owner == target
        else:
            legal = (
                entry.opcode in (RD_UNIQUE, UPGRADE)
                and state.holds(target)
                and target != entry.agent
            )
        if not legal or outstanding:
            return BAD_SNOOP, None

        def mark(cycle):
            entry.snoops |= 1 << target

        return 0, mark

    def _check_response(self, line, message, entry):
        state = self.line_state(line)
        target = message.target
        owner = state.state == STATE_M and state.owner == target
        legal = (
            bool(entry.snoops >> target & 1)
            and (message.result == KEEP_I or (message.result == KEEP_S and entry.opcode == RD_SHARED))
            and message.data == int(owner)
        )
        if not legal:
            return BAD_RESPONSE, None

        def respond(cycle):
            entry.snoops &= ~(1 << target)
            if owner:
                kept = shared_by(1 << target) if message.result == KEEP_S else INVALID
            elif state.state == STATE_S and message.result == KEEP_I:
                kept = state.without(target)
            else:
                kept = state
            self.lines[line] = kept

        return 0, respond

    def _check_completion(self, line, message, entry):
        state = self.line_state(line)
        agent = entry.agent
        grant = message.result
        early = entry.snoops != 0
        if grant == GRANT_M:
            others = state.sharers & ~(1 << agent) if state.state == STATE_S else 0
            early |= (state.state == STATE_M and state.owner != agent) or others != 0
        if grant == GRANT_S:
            early |= state.state == STATE_M
        if early:
            return EARLY_COMPLETION, None

        holds = state.holds(agent)
        if entry.opcode == RD_SHARED:
            expected = (GRANT_S, 1)
            after = shared_by((state.sharers if state.state == STATE_S else 0) | 1 << agent)
        elif entry.opcode == RD_UNIQUE:
            expected = (GRANT_M, 1)
            after = modified_by(agent)
        elif entry.opcode == UPGRADE:
            expected = (GRANT_M, int(not holds))
            after = modified_by(agent)
        elif entry.opcode == WRITEBACK:
            if state.state == STATE_M and state.owner == agent:
                expected = (GRANT_NONE, 0)
                after = INVALID
            else:
                expected = (GRANT_CANCELLED, 0)
                after = state
        else:
            expected = (GRANT_NONE, 0)
            after = state.without(agent) if state.state == STATE_S else state
        if (grant, message.data) != expected:
            return BAD_GRANT, None

        def complete(cycle):
            self.tables[slice_of(line)].remove(entry)
            self.lines[line] = after

        return 0, complete

    # Data beats

    def data(self, tag, value, cycle=0):
        if not self.active or tag.line_address >> 10 != self.window_base & 0x1FF:
            if self.active:
                self.data_discarded += 1
            return []
        key = (tag.line, tag.beat)
        known = self.shadow.get(key)
        if tag.kind in (WRITEBACK_DATA, SNOOP_DATA) or (tag.kind == READ_DATA and known is None):
            self.shadow[key] = value
            return []
        if tag.kind == CANCELLED_DATA:
            return []
        record = Record(
            kind=UNEXPECTED_DATA,
            slice=slice_of(tag.line),
            line=tag.line,
            agent=tag.agent,
            txn=tag.txn,
            opcode=tag.beat << 3 | tag.kind,
        )
        if tag.kind != READ_DATA:
            return [record]
        if value == known:
            return []
        for word in range(8):
            expected = _field(known, 32 * word, 32)
            observed = _field(value, 32 * word, 32)
            if expected != observed:
                return [replace(record, kind=DATA_MISMATCH, target=word,
                                expected=expected, observed=observed)]
        return []

    # Trace

    def run(self, trace):
        """Check a trace of (cycle, channel, item) in trace order.

        Channel 0 and 1 items are Message objects; channel 'd' items are (Tag, value) pairs.
        Returns every record made, the final age-out not included.
        """
        records = []
        for cycle, channel, item in trace:
            if channel == "d":
                records += self.data(item[0], item[1], cycle)
            else:
                records += self.message(channel, item, cycle)
        return records
