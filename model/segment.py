# Segment-level decoder with the block's semantics
#
# Each packet is decoded alone into its own bank, as a lane does it. The stream is then
# resolved in order, as the copy resolver does it, or decoded in the predecessor's bank
# as a continuation. Both must give the original bytes.
from dataclasses import dataclass, field

from .writer import LZ4, SEGMENT, SNAPPY

NONE = "none"
LITERAL = "literal"
MATCH = "match"


@dataclass
class Carry:
    kind: str = NONE
    run: int = 0
    offset: int = 0
    nibble: int = 0


@dataclass
class Entry:
    destination: int
    offset: int
    length: int


@dataclass
class Segment:
    """One segment as a lane leaves it, then as the resolver leaves it."""
    bank: bytearray
    entries: list = field(default_factory=list)
    carry: Carry = None
    errors: list = field(default_factory=list)
    head_fill: int = 0
    replayed: int = 0
    data: bytes = b""
    carry_out: Carry = None


class Malformed(Exception):
    pass


class Decoder:
    """Decodes a packet body from position H, in one of three modes.

    isolated: sources before 0, in the unfilled head or in a listed destination are
    listed. first: the head is zeros and a source before 0 is an error that reads zero.
    continuation: the bank holds the predecessor and a source before 0 reads p + 4096.
    """

    def __init__(self, payload, descriptor, fmt, bank, mode):
        self.payload = payload
        self.descriptor = descriptor
        self.fmt = fmt
        self.bank = bank
        self.mode = mode
        self.position = descriptor.head
        self.index = descriptor.prefix
        self.listed = bytearray(SEGMENT)
        self.entries = []
        self.errors = []
        self.carry = Carry()

    def byte(self):
        if self.index >= len(self.payload):
            raise Malformed("token past the packet end")
        value = self.payload[self.index]
        self.index += 1
        return value

    def literals(self, count, nibble):
        room = self.descriptor.length - self.position
        take = min(count, room)
        available = len(self.payload) - self.index
        if take > available:
            raise Malformed("token past the packet end")
        chunk = self.payload[self.index:self.index + take]
        self.bank[self.position:self.position + take] = chunk
        self.index += take
        self.position += take
        if count > take:
            if self.descriptor.last or self.index != len(self.payload):
                raise Malformed("output past L")
            self.carry = Carry(LITERAL, count - take, 0, nibble)
            return False
        return True

    def copy(self, offset, length):
        if offset == 0 or offset > SEGMENT:
            self.errors.append("offset %d at %d" % (offset, self.position))
        length_in = min(length, self.descriptor.length - self.position)
        destination = self.position
        head = self.descriptor.head
        listed = False
        zero = False
        for step in range(min(length_in, offset)):
            source = destination + step - offset
            if source < 0:
                if self.mode == "first":
                    zero = True
                elif self.mode == "isolated":
                    listed = True
            elif self.mode == "isolated" and (source < head or self.listed[source]):
                listed = True
        if zero:
            self.errors.append("reference before the stream at %d" % destination)
        if offset == 0 or offset > SEGMENT:
            pass
        elif listed:
            self.entries.append(Entry(destination, offset, length_in))
            self.listed[destination:destination + length_in] = b"\x01" * length_in
        else:
            bank = self.bank
            for step in range(length_in):
                source = destination + step - offset
                if source >= 0:
                    bank[destination + step] = bank[source]
                elif self.mode == "continuation":
                    bank[destination + step] = bank[source + SEGMENT]
                else:
                    bank[destination + step] = 0
        self.position += length_in
        if length > length_in:
            if self.descriptor.last or self.index != len(self.payload):
                raise Malformed("output past L")
            self.carry = Carry(MATCH, length - length_in, offset)
            return False
        return True

    def run(self):
        try:
            if self.fmt == LZ4:
                self.run_lz4()
            else:
                self.run_snappy()
        except Malformed as problem:
            self.errors.append(str(problem))
        if not self.errors and self.carry.kind == NONE and self.position != self.descriptor.length:
            self.errors.append("packet ends at %d of %d" % (self.position, self.descriptor.length))
        return self

    def length_field(self, value):
        if value != 15:
            return value
        while True:
            extra = self.byte()
            value += extra
            if extra != 255:
                return value

    def run_lz4(self):
        end = len(self.payload)
        while self.index < end:
            if self.position >= self.descriptor.length:
                raise Malformed("output past L")
            token = self.byte()
            count = self.length_field(token >> 4)
            if not self.literals(count, token & 15):
                return
            if self.index == end:
                return
            offset = self.byte()
            offset |= self.byte() << 8
            length = self.length_field(token & 15) + 4
            if not self.copy(offset, length):
                return

    def run_snappy(self):
        end = len(self.payload)
        while self.index < end:
            if self.position >= self.descriptor.length:
                raise Malformed("output past L")
            tag = self.byte()
            kind = tag & 3
            if kind == 0:
                count = tag >> 2
                if count >= 60:
                    size = count - 59
                    count = 0
                    for shift in range(size):
                        count |= self.byte() << (8 * shift)
                if not self.literals(count + 1, 0):
                    return
                continue
            if kind == 1:
                length = ((tag >> 2) & 7) + 4
                offset = ((tag >> 5) << 8) | self.byte()
            elif kind == 2:
                length = (tag >> 2) + 1
                offset = self.byte() | (self.byte() << 8)
            else:
                length = (tag >> 2) + 1
                offset = 0
                for shift in range(4):
                    offset |= self.byte() << (8 * shift)
            if not self.copy(offset, length):
                return


def check_descriptor(descriptor, beats_bytes=None):
    errors = []
    if descriptor.head > descriptor.length:
        errors.append("H > L")
    if descriptor.prefix > descriptor.packet:
        errors.append("F > P")
    if descriptor.length == 0 or descriptor.length > SEGMENT:
        errors.append("L out of range")
    if beats_bytes is not None and beats_bytes != descriptor.packet:
        errors.append("P does not match the beats")
    return errors


def decode_alone(payload, descriptor, fmt, first):
    """A lane's decode of one packet outside continuation."""
    bank = bytearray(SEGMENT)
    if not first:
        prefix = payload[:min(descriptor.prefix, SEGMENT)]
        bank[:len(prefix)] = prefix
    segment = Segment(bank)
    segment.errors = check_descriptor(descriptor, len(payload))
    if segment.errors:
        return segment
    decoder = Decoder(payload, descriptor, fmt, bank, "first" if first else "isolated").run()
    segment.entries = decoder.entries
    segment.carry = decoder.carry
    segment.errors += decoder.errors
    return segment


def parse_prefix(payload, literals, prefix, nibble):
    """The LZ4 crossing token's offset and match length from prefix bytes [R, F)."""
    if prefix <= literals:
        return None
    offset = payload[literals] | (payload[literals + 1] << 8)
    length = nibble
    index = literals + 2
    if nibble == 15:
        while True:
            extra = payload[index]
            index += 1
            length += extra
            if extra != 255:
                break
    if index != prefix:
        raise Malformed("prefix length does not match the token")
    return offset, length + 4


def head_plan(payload, descriptor, fmt, carry):
    """Expected H, the literals already in place, the head match and the covered carry."""
    length = descriptor.length
    if carry.kind == NONE:
        return 0, 0, None, Carry()
    if carry.kind == MATCH:
        head = min(carry.run, length)
        rest = Carry(MATCH, carry.run - length, carry.offset) if carry.run > length else Carry()
        return head, 0, (carry.offset, head), rest
    literals = carry.run
    if fmt == SNAPPY:
        if literals > length:
            return length, length, None, Carry(LITERAL, literals - length)
        return literals, literals, None, Carry()
    if literals > length:
        return length, length, None, Carry(LITERAL, literals - length, 0, carry.nibble)
    match = parse_prefix(payload, literals, descriptor.prefix, carry.nibble)
    if match is None:
        return literals, literals, None, Carry()
    offset, match_length = match
    total = literals + match_length
    head = min(total, length)
    rest = Carry(MATCH, total - length, offset) if total > length else Carry()
    return head, literals, (offset, head - literals), rest


def fill(bank, start, count, offset, predecessor):
    for position in range(start, start + count):
        source = position - offset
        if source >= 0:
            bank[position] = bank[source]
        elif predecessor is None:
            bank[position] = 0
        else:
            bank[position] = predecessor[source + SEGMENT]


def resolve(segment, payload, descriptor, fmt, carry, predecessor):
    """The resolver's work on one segment: prefix parse, head fill, replay."""
    try:
        head, literals, match, rest = head_plan(payload, descriptor, fmt, carry)
    except (Malformed, IndexError) as problem:
        segment.errors.append("prefix: %s" % problem)
        head, literals, match, rest = descriptor.head, 0, None, Carry()
    if head != descriptor.head:
        segment.errors.append("H %d does not match the carried token (%d)" % (descriptor.head, head))
    if match is not None:
        fill(segment.bank, literals, match[1], match[0], predecessor)
        segment.head_fill = match[1]
    for entry in segment.entries:
        fill(segment.bank, entry.destination, entry.length, entry.offset, predecessor)
        segment.replayed += entry.length
    if descriptor.head >= descriptor.length:
        segment.carry_out = rest
    else:
        segment.carry_out = segment.carry
    segment.data = bytes(segment.bank[:descriptor.length])
    return segment


def decode_continuation(payload, descriptor, fmt, carry, predecessor_bank):
    """Decode in the predecessor's bank: literals to [0, R), head fill, then a sliding window."""
    bank = bytearray(predecessor_bank)
    segment = Segment(bank)
    segment.errors = check_descriptor(descriptor, len(payload))
    if segment.errors:
        return segment
    head, literals, match, rest = head_plan(payload, descriptor, fmt, carry)
    bank[:literals] = payload[:literals]
    if match is not None:
        for position in range(literals, literals + match[1]):
            bank[position] = bank[(position - match[0]) % SEGMENT]
        segment.head_fill = match[1]
    decoder = Decoder(payload, descriptor, fmt, bank, "continuation").run()
    segment.errors += decoder.errors
    segment.carry = decoder.carry
    segment.carry_out = rest if descriptor.head >= descriptor.length else decoder.carry
    segment.data = bytes(bank[:descriptor.length])
    return segment


class StreamState:
    """A stream as the resolver sees it: the carried state and the newest resolved bank."""

    def __init__(self, fmt):
        self.fmt = fmt
        self.carry = Carry()
        self.predecessor = None
        self.flagged = False
        self.predecessor_flagged = False

    def take(self, packet, as_first=False, check_continuation=True):
        """Decode, resolve and (unless first) decode again as a continuation."""
        descriptor = packet.descriptor
        first = descriptor.first or as_first
        self.predecessor_flagged = self.flagged
        segment = decode_alone(packet.payload, descriptor, self.fmt, first)
        segment.continuation_data = None
        segment.continuation_errors = []
        if segment.errors and not first:
            segment.data = bytes(segment.bank[:descriptor.length])
            segment.carry_out = Carry()
        else:
            resolve(segment, packet.payload, descriptor, self.fmt, Carry() if first else self.carry,
                    None if first else self.predecessor)
        if check_continuation and not first and self.predecessor is not None:
            try:
                other = decode_continuation(packet.payload, descriptor, self.fmt, self.carry,
                                            self.predecessor)
                segment.continuation_data = other.data
                segment.continuation_errors = other.errors
            except (Malformed, IndexError) as problem:
                segment.continuation_errors = [str(problem)]
        self.carry = segment.carry_out or Carry()
        self.predecessor = segment.bank
        return segment


def decode_stream(packets, fmt, check_continuation=True):
    """Decode a stream's packets alone, resolve them in order, and check continuation."""
    state = StreamState(fmt)
    return [state.take(packet, check_continuation=check_continuation) for packet in packets]
