# LZ4 block format, 4 KB window
from dataclasses import dataclass

from .matchfinder import find_sequences

LAST_LITERALS = 5
MATCH_FINISH = 12


@dataclass
class Token:
    """One token of a compressed stream, in compressed and decoded coordinates.

    start and end bound the token's bytes; literal_start and literal_end bound its
    literal bytes. position is the first decoded byte. nibble is the LZ4 match-length
    field of the token byte (0 for Snappy).
    """
    start: int
    literal_start: int
    literal_end: int
    end: int
    position: int
    literals: int
    offset: int
    length: int
    nibble: int = 0

    @property
    def decoded_end(self):
        return self.position + self.literals + self.length


def length_bytes(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return bytes(out)


def encode(sequences):
    """Sequences (literals, offset, length) to LZ4 block bytes.

    offset None marks a token without a match. Offsets are written as given, so
    malformed streams can be built for error cases.
    """
    out = bytearray()
    for literals, offset, length in sequences:
        literal_count = len(literals)
        match_field = 0 if offset is None else length - 4
        if offset is not None and match_field < 0:
            raise ValueError("LZ4 match shorter than 4")
        out.append((min(literal_count, 15) << 4) | min(match_field, 15))
        if literal_count >= 15:
            out += length_bytes(literal_count - 15)
        out += literals
        if offset is None:
            continue
        out += bytes((offset & 0xFF, (offset >> 8) & 0xFF))
        if match_field >= 15:
            out += length_bytes(match_field - 15)
    return bytes(out)


def compress(data, lazy=True):
    if len(data) < MATCH_FINISH + 1:
        return encode([(data, None, 0)])
    sequences = find_sequences(data, len(data) - MATCH_FINISH, len(data) - LAST_LITERALS, lazy)
    return encode(sequences)


def read_length(stream, index):
    total = 0
    while True:
        value = stream[index]
        index += 1
        total += value
        if value != 255:
            return total, index


def parse(stream):
    """Tokens of a well-formed stream."""
    tokens = []
    index = 0
    position = 0
    while index < len(stream):
        start = index
        token = stream[index]
        index += 1
        literals = token >> 4
        if literals == 15:
            extra, index = read_length(stream, index)
            literals += extra
        literal_start = index
        index += literals
        if index > len(stream):
            raise ValueError("literals past the end of the stream")
        literal_end = index
        offset = 0
        length = 0
        if index < len(stream):
            offset = stream[index] | (stream[index + 1] << 8)
            index += 2
            length = token & 15
            if length == 15:
                extra, index = read_length(stream, index)
                length += extra
            length += 4
        tokens.append(Token(start, literal_start, literal_end, index, position,
                            literals, offset, length, token & 15))
        position += literals + length
    return tokens


def decompress(stream):
    out = bytearray()
    for token in parse(stream):
        out += stream[token.literal_start:token.literal_end]
        if token.length:
            if token.offset == 0 or token.offset > len(out):
                raise ValueError("bad offset %d at %d" % (token.offset, len(out)))
            source = len(out) - token.offset
            for step in range(token.length):
                out.append(out[source + step])
    return bytes(out)
