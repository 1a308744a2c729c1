# Snappy raw format, 4 KB window
from .lz4 import Token
from .matchfinder import find_sequences


def varint(value):
    out = bytearray()
    while value >= 0x80:
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


def literal_tag(count):
    field = count - 1
    if field < 60:
        return bytes((field << 2,))
    size = (field.bit_length() + 7) // 8
    return bytes(((59 + size) << 2,)) + field.to_bytes(size, "little")


class Wide(int):
    """A copy length to be written with a four-byte offset, which encoders keep for far offsets."""


def copy_tag(offset, length):
    if isinstance(length, Wide):
        if not 1 <= length <= 64:
            raise ValueError("Snappy copy length %d" % length)
        return bytes((((length - 1) << 2) | 3,)) + offset.to_bytes(4, "little")
    if 4 <= length <= 11 and offset < 2048:
        return bytes((((offset >> 8) << 5) | ((length - 4) << 2) | 1, offset & 0xFF))
    if not 1 <= length <= 64:
        raise ValueError("Snappy copy length %d" % length)
    return bytes((((length - 1) << 2) | 2, offset & 0xFF, (offset >> 8) & 0xFF))


def copy_pieces(length):
    """Split a match into copy lengths the way the reference encoder does."""
    pieces = []
    while length >= 68:
        pieces.append(64)
        length -= 64
    if length > 64:
        pieces.append(60)
        length -= 60
    pieces.append(length)
    return pieces


def encode(sequences, total=None):
    """Sequences (literals, offset, length) to a Snappy raw stream.

    A length given as a list is taken as the copy pieces, so one match can be cut
    where a case needs it.
    """
    body = bytearray()
    decoded = 0
    for literals, offset, length in sequences:
        if literals:
            body += literal_tag(len(literals)) + literals
            decoded += len(literals)
        if offset is None:
            continue
        pieces = length if isinstance(length, list) else copy_pieces(length)
        for piece in pieces:
            body += copy_tag(offset, piece)
            decoded += piece
    if total is None:
        total = decoded
    return varint(total) + bytes(body)


def compress(data, lazy=True):
    sequences = find_sequences(data, len(data) - 4, len(data), lazy)
    return encode(sequences, len(data))


def preamble(stream):
    """(decoded length, preamble bytes)."""
    value = 0
    shift = 0
    index = 0
    while True:
        byte = stream[index]
        index += 1
        value |= (byte & 0x7F) << shift
        shift += 7
        if byte < 0x80:
            return value, index


def parse(stream):
    """Tokens of a well-formed stream: each literal tag and each copy is a token."""
    _, index = preamble(stream)
    tokens = []
    position = 0
    while index < len(stream):
        start = index
        tag = stream[index]
        index += 1
        kind = tag & 3
        if kind == 0:
            field = tag >> 2
            if field >= 60:
                size = field - 59
                field = int.from_bytes(stream[index:index + size], "little")
                index += size
            count = field + 1
            literal_start = index
            index += count
            if index > len(stream):
                raise ValueError("literals past the end of the stream")
            tokens.append(Token(start, literal_start, index, index, position, count, 0, 0))
            position += count
            continue
        if kind == 1:
            length = ((tag >> 2) & 7) + 4
            offset = ((tag >> 5) << 8) | stream[index]
            index += 1
        elif kind == 2:
            length = (tag >> 2) + 1
            offset = stream[index] | (stream[index + 1] << 8)
            index += 2
        else:
            length = (tag >> 2) + 1
            offset = int.from_bytes(stream[index:index + 4], "little")
            index += 4
        tokens.append(Token(start, start, start, index, position, 0, offset, length))
        position += length
    return tokens


def decompress(stream):
    total, _ = preamble(stream)
    out = bytearray()
    for token in parse(stream):
        out += stream[token.literal_start:token.literal_end]
        if token.length:
            if token.offset == 0 or token.offset > len(out):
                raise ValueError("bad offset %d at %d" % (token.offset, len(out)))
            source = len(out) - token.offset
            for step in range(token.length):
                out.append(out[source + step])
    if len(out) != total:
        raise ValueError("decoded %d bytes, preamble says %d" % (len(out), total))
    return bytes(out)
