# Storage engine writer: cut a compressed stream into segment packets
import bisect
from dataclasses import dataclass, field

from . import lz4, snappy

SEGMENT = 4096
LZ4 = "lz4"
SNAPPY = "snappy"
CODECS = {LZ4: lz4, SNAPPY: snappy}


@dataclass
class Descriptor:
    head: int
    length: int
    prefix: int
    packet: int
    first: bool
    last: bool
    inplace: bool

    def word(self):
        return (self.head | (self.length << 13) | (self.prefix << 26) | (self.packet << 40)
                | (int(self.first) << 54) | (int(self.last) << 55) | (int(self.inplace) << 56))

    @classmethod
    def from_word(cls, word):
        return cls(word & 0x1FFF, (word >> 13) & 0x1FFF, (word >> 26) & 0x3FFF,
                   (word >> 40) & 0x3FFF, bool(word >> 54 & 1), bool(word >> 55 & 1),
                   bool(word >> 56 & 1))


@dataclass
class Packet:
    index: int
    payload: bytes
    descriptor: Descriptor
    carried_literals: int = 0
    notes: list = field(default_factory=list)


def token_at(tokens, starts, position):
    return tokens[bisect.bisect_right(starts, position) - 1]


def cut_point(tokens, starts, boundary):
    """First compressed byte of the packet whose segment starts at boundary."""
    token = token_at(tokens, starts, boundary - 1)
    if token.position < boundary < token.position + token.literals:
        return token.literal_start + boundary - token.position
    return token.end


def inplace_rule(tokens, starts, begin, end, start, packet_length, head, prefix):
    """The in-place rule for the packet [start, start + packet_length) of segment [begin, end).

    Body byte j sits at 4096 - P + j, and a decoded byte at d may be written only below
    the body byte after the last one it needs. Head bytes are written by the resolver at
    any time, so they need no body byte and must lie below the whole body.
    """
    if packet_length > SEGMENT:
        return False
    room = SEGMENT - packet_length
    if head > room + prefix:
        return False
    index = bisect.bisect_left(starts, begin)
    while index < len(tokens) and tokens[index].position < end:
        token = tokens[index]
        index += 1
        literal_end = min(token.position + token.literals, end)
        if token.literals and token.position < literal_end:
            needed = token.literal_start - start
            if token.position - begin - needed > room:
                return False
        match_begin = token.position + token.literals
        match_end = min(token.decoded_end, end)
        if token.length and match_begin < match_end:
            needed = token.end - 1 - start
            if match_end - 1 - begin - needed > room:
                return False
    return True


def cut(stream, fmt, total):
    """Packets of one stream, with their descriptors."""
    codec = CODECS[fmt]
    tokens = codec.parse(stream)
    starts = [token.position for token in tokens]
    preamble = snappy.preamble(stream)[1] if fmt == SNAPPY else 0
    count = max(1, -(-total // SEGMENT))
    cuts = [0]
    for k in range(1, count):
        cuts.append(cut_point(tokens, starts, k * SEGMENT))
    cuts.append(len(stream))

    packets = []
    for k in range(count):
        begin = k * SEGMENT
        end = min(begin + SEGMENT, total)
        length = end - begin
        start, stop = cuts[k], cuts[k + 1]
        head = 0
        prefix = preamble
        carried = 0
        if k > 0:
            crossing = token_at(tokens, starts, begin - 1)
            head = min(max(crossing.decoded_end - begin, 0), length)
            prefix = min(crossing.end, stop) - start if crossing.decoded_end > begin else 0
            literal_end = crossing.position + crossing.literals
            carried = max(literal_end - begin, 0)
        if stop - start > 16383:
            raise ValueError("packet %d holds %d bytes, above the descriptor's range" % (k, stop - start))
        inplace = inplace_rule(tokens, starts, begin, end, start, stop - start, head, prefix)
        descriptor = Descriptor(head, length, prefix, stop - start, k == 0, k == count - 1, inplace)
        packets.append(Packet(k, stream[start:stop], descriptor, carried))
    return packets


def write(data, fmt, stream=None):
    """Compress data (unless a stream is given) and cut it into packets."""
    if stream is None:
        stream = CODECS[fmt].compress(data)
    return stream, cut(stream, fmt, len(data))
