# A test case's input as the performance model sees it: packets and their decode commands
import os
from dataclasses import dataclass, field

from .writer import LZ4, SEGMENT, SNAPPY, Descriptor

REGISTER_STREAM = 0x20


@dataclass
class Command:
    """One literal run and the match after it, as the lane's parser hands them on.

    literal_start is the literals' index in the packet and need is the index just past
    the token's last byte, which the parser must have in its read-ahead. destination is
    the match's first decoded position.
    """
    literal_start: int
    literals: int
    destination: int
    offset: int
    length: int
    need: int


@dataclass
class Packet:
    number: int
    tid: int
    fmt: str
    descriptor: Descriptor
    payload: bytes
    beats: int
    index: int = 0
    commands: list = field(default_factory=list)
    decoded: int = 0
    literals: int = 0
    head_fill: int = 0
    carry_offset: int = 0


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line[0] in "Ee":
                return words
            words.append(int(line, 16))
    raise ValueError("%s has no end word" % path)


def read_formats(path):
    formats = {}
    for word in read_words(path):
        address = (word >> 16) & 0xFF
        data = word & 0xFFFF
        if REGISTER_STREAM <= address < REGISTER_STREAM + 16 and data & 1:
            formats[address - REGISTER_STREAM] = SNAPPY if data & 2 else LZ4
    return formats


def read_packets(folder):
    """Packets of a case folder in input order, with their commands."""
    formats = read_formats(os.path.join(folder, "ring.hex"))
    packets = []
    current = None
    for word in read_words(os.path.join(folder, "input.hex")):
        tid = (word >> 212) & 0xF
        user = (word >> 148) & ((1 << 64) - 1)
        last = (word >> 144) & 1
        keep = (word >> 128) & 0xFFFF
        data = (word & ((1 << 128) - 1)).to_bytes(16, "little")
        if current is None:
            current = Packet(len(packets), tid, formats.get(tid, LZ4), Descriptor.from_word(user), b"", 0)
            payload = bytearray()
        payload += data[:bin(keep).count("1")]
        current.beats += 1
        if last:
            current.payload = bytes(payload)
            packets.append(current)
            current = None
    counts = {}
    for packet in packets:
        if packet.descriptor.first:
            counts[packet.tid] = 0
        packet.index = counts.get(packet.tid, 0)
        counts[packet.tid] = packet.index + 1
        packet.commands = commands(packet)
        packet.decoded = packet.descriptor.length
    read_segments(os.path.join(folder, "segments.txt"), packets)
    return packets


def read_segments(path, packets):
    """Carried literals, head fill and outgoing carry of every segment, from the model's list."""
    with open(path) as handle:
        rows = [line.split() for line in handle][1:]
    if len(rows) != len(packets):
        raise ValueError("%s lists %d segments against %d packets" % (path, len(rows), len(packets)))
    for row, packet in zip(rows, packets):
        tid, _, index, head, length, prefix, size = (int(value) if value.isdigit() else value
                                                    for value in row[:7])
        descriptor = packet.descriptor
        if (tid, head, length, prefix, size) != (packet.tid, descriptor.head, descriptor.length,
                                                 descriptor.prefix, descriptor.packet):
            raise ValueError("%s: segment %s %s does not match packet %d" % (path, row[1], index, packet.number))
        packet.literals = int(row[8])
        packet.carry_offset = int(row[11]) if row[9] == "match" else 0
        packet.head_fill = int(row[14])


class Walker:
    """Walks a packet body from F as the lane's parser does, clipping output at L."""

    def __init__(self, packet):
        self.payload = packet.payload
        self.length = packet.descriptor.length
        self.index = packet.descriptor.prefix
        self.position = packet.descriptor.head
        self.out = []

    def byte(self):
        value = self.payload[self.index]
        self.index += 1
        return value

    def emit(self, start, literals, offset, length):
        literals = min(literals, self.length - self.position)
        destination = self.position + literals
        length = min(length, self.length - destination)
        self.out.append(Command(start, literals, destination, offset, max(length, 0), self.index))
        self.position = destination + max(length, 0)

    def lz4(self):
        end = len(self.payload)
        while self.index < end and self.position < self.length:
            token = self.byte()
            count = self.extended(token >> 4)
            start = self.index
            self.index += count
            if self.index >= end:
                self.index = min(self.index, end)
                self.emit(start, count, 0, 0)
                return
            offset = self.byte() | (self.byte() << 8)
            length = self.extended(token & 15) + 4
            self.emit(start, count, offset, length)

    def extended(self, value):
        if value != 15:
            return value
        while self.index < len(self.payload):
            extra = self.byte()
            value += extra
            if extra != 255:
                break
        return value

    def snappy(self):
        end = len(self.payload)
        start = self.index
        count = 0
        while self.index < end and self.position < self.length:
            tag = self.byte()
            kind = tag & 3
            if kind == 0:
                if count:
                    self.emit(start, count, 0, 0)
                size = tag >> 2
                if size >= 60:
                    wide = size - 59
                    size = 0
                    for shift in range(wide):
                        size |= self.byte() << (8 * shift)
                count = size + 1
                start = self.index
                self.index = min(self.index + count, end)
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
            self.emit(start if count else self.index, count, offset, length)
            count = 0
        if count:
            self.emit(start, count, 0, 0)


def commands(packet):
    walker = Walker(packet)
    if packet.descriptor.packet != len(packet.payload) or packet.descriptor.prefix > len(packet.payload):
        return []
    try:
        if packet.fmt == LZ4:
            walker.lz4()
        else:
            walker.snappy()
    except IndexError:
        # a packet cut short keeps the commands read before its end
        return walker.out
    return walker.out


def case_figures(packets):
    decoded = sum(packet.descriptor.length for packet in packets)
    compressed = sum(len(packet.payload) for packet in packets)
    copies = sum(1 for packet in packets for command in packet.commands if command.length)
    return {"segments": len(packets), "decoded_bytes": decoded, "compressed_bytes": compressed,
            "streams": len({packet.tid for packet in packets}), "copies": copies}


def check(packets):
    """Every command list covers [H, L) of its segment exactly."""
    problems = []
    for packet in packets:
        position = packet.descriptor.head
        for command in packet.commands:
            if command.destination != position + command.literals:
                problems.append("packet %d: a command starts at %d after %d" % (
                    packet.number, command.destination - command.literals, position))
                break
            position = command.destination + command.length
        if position != packet.descriptor.length and packet.descriptor.head < packet.descriptor.length:
            problems.append("packet %d: commands end at %d of %d" % (
                packet.number, position, packet.descriptor.length))
    return problems

