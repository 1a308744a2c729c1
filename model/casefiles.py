# Case assembly: dispatcher outcome, expected beats and the hex files
import os
import statistics
from dataclasses import dataclass, field

from .segment import StreamState
from .writer import LZ4, SEGMENT, SNAPPY

INPUT_DIGITS = 55
EXPECT_DIGITS = 76
RING_DIGITS = 7
TABLE_ENTRIES = 32
REGISTER_CONTROL = 0x01
REGISTER_STREAM = 0x20


@dataclass
class Stream:
    name: str
    tid: int
    fmt: str
    data: bytes
    stream: bytes
    packets: list
    text: str = ""
    configured: bool = True
    faulty: set = field(default_factory=set)

    def segment_data(self, k):
        return self.data[k * SEGMENT:(k + 1) * SEGMENT]


@dataclass
class Output:
    tid: int
    stream: Stream
    index: int
    length: int
    last: bool
    flagged: bool
    data: bytes


class Case:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.streams = []
        self.schedule = []
        self.extra_figures = {}
        self.other_lanes = ()

    def add(self, stream):
        for other in self.streams:
            if other.tid == stream.tid and (other.fmt != stream.fmt
                                            or other.configured != stream.configured):
                raise ValueError("stream number %d changes configuration" % stream.tid)
        self.streams.append(stream)
        return stream

    def send(self, stream, indices=None):
        if indices is None:
            indices = range(len(stream.packets))
        for k in indices:
            self.schedule.append((stream, k))

    def ring_words(self):
        configured = {}
        for stream in self.streams:
            if stream.configured:
                configured[stream.tid] = 1 | (2 if stream.fmt == SNAPPY else 0)
        words = [(REGISTER_STREAM + tid, value) for tid, value in sorted(configured.items())]
        words.append((REGISTER_CONTROL, 1))
        return words


def input_beats(tid, packet):
    """Fetch-stream beats of one packet: (tid, tuser, last, keep, data)."""
    payload = packet.payload
    descriptor = packet.descriptor.word()
    if not payload:
        return [(tid, descriptor, 1, 0, b"")]
    beats = []
    for start in range(0, len(payload), 16):
        chunk = payload[start:start + 16]
        last = start + 16 >= len(payload)
        beats.append((tid, descriptor if start == 0 else 0, int(last), (1 << len(chunk)) - 1, chunk))
    return beats


def output_length(descriptor):
    """L as the block takes it: 0 and values above 4096 count as 4096."""
    if descriptor.length == 0 or descriptor.length > SEGMENT:
        return SEGMENT
    return descriptor.length


def staged_in_place(descriptor):
    """The dispatcher's own test: inplace set, P at most 4096 and the head condition."""
    return (descriptor.inplace and descriptor.packet <= SEGMENT
            and descriptor.head <= SEGMENT - (descriptor.packet - descriptor.prefix))


def dispatch_flags(descriptor):
    """Errors the dispatcher sees in the descriptor alone, beyond the decoder's."""
    return descriptor.length < SEGMENT and not descriptor.last


def inherited_flag(state, descriptor, segment, orphan):
    """A segment that takes a head, or a copy before position 0, from a flagged predecessor."""
    if descriptor.first or orphan or not state.predecessor_flagged:
        return False
    if descriptor.head > 0:
        return True
    return any(entry.destination < entry.offset for entry in segment.entries)


class Outcome:
    """What the block must do with a case's input for a given lane count."""

    def __init__(self, case, lanes):
        self.case = case
        self.lanes = lanes
        self.limit = 2 * lanes
        self.outputs = []
        self.errors = 0
        self.drops = 0
        self.dropped_packets = []
        self.packets = 0
        self.compressed = 0
        self.inplace = 0
        self.head_fill = 0
        self.listed = 0
        self.replayed = 0
        self.table_positions = []
        self.problems = []
        self.run()

    def run(self):
        open_streams = {}
        newest = {}
        states = {}
        for stream, k in self.case.schedule:
            packet = stream.packets[k]
            descriptor = packet.descriptor
            tid = stream.tid
            orphan = False
            if descriptor.first and tid in open_streams:
                self.errors += 1
                newest[tid].last = True
                del open_streams[tid]
            if tid not in open_streams:
                if len(open_streams) >= self.limit:
                    self.drops += 1
                    self.dropped_packets.append((stream.name, k))
                    continue
                orphan = not descriptor.first
                open_streams[tid] = stream
                states[id(stream)] = StreamState(LZ4 if not stream.configured else stream.fmt)
            if descriptor.last:
                del open_streams[tid]
            state = states[id(stream)]
            segment = state.take(packet, as_first=orphan)
            flagged = orphan or not stream.configured or k in stream.faulty
            caught = dispatch_flags(descriptor) or inherited_flag(state, descriptor, segment, orphan)
            self.check(stream, k, segment, flagged, orphan, caught)
            flagged = flagged or caught
            state.flagged = flagged
            output = Output(tid, stream, k, output_length(descriptor), descriptor.last, flagged,
                            segment.data)
            output.segment = segment
            output.descriptor = descriptor
            newest[tid] = output
            self.outputs.append(output)
            self.packets += 1
            self.compressed += len(packet.payload)
            self.inplace += int(staged_in_place(descriptor))
            if not flagged:
                self.head_fill += segment.head_fill
                self.listed += len(segment.entries)
                self.replayed += segment.replayed
                if len(segment.entries) > TABLE_ENTRIES:
                    self.table_positions.append(segment.entries[TABLE_ENTRIES].destination)
            else:
                self.errors += 1

    def check(self, stream, k, segment, flagged, orphan, caught=False):
        where = "%s segment %d" % (stream.name, k)
        if caught and not flagged:
            self.problems.append("%s: flagged by the block but not marked faulty" % where)
        if flagged:
            if k in stream.faulty and not segment.errors and not caught:
                self.problems.append("%s: the model does not flag the injected fault" % where)
            return
        if segment.errors:
            self.problems.append("%s: %s" % (where, "; ".join(segment.errors)))
        if segment.data != stream.segment_data(k):
            self.problems.append("%s: resolved data differ from the column" % where)
        if segment.continuation_data is not None:
            if segment.continuation_errors:
                self.problems.append("%s: continuation %s" % (where, "; ".join(segment.continuation_errors)))
            elif segment.continuation_data != segment.data:
                self.problems.append("%s: continuation data differ" % where)

    def expect_beats(self):
        beats = []
        for output in self.outputs:
            user = (int(output.last) << 1) | int(output.flagged)
            mark = 2 if output.flagged else 1
            for start in range(0, output.length, 32):
                chunk = output.data[start:start + 32]
                count = min(32, output.length - start)
                last = int(start + 32 >= output.length)
                beats.append((mark, output.tid, user, last, (1 << count) - 1, chunk))
        return beats

    def figures(self):
        decoded = sum(output.length for output in self.outputs)
        segments = len(self.outputs)
        input_count = sum(len(input_beats(stream.tid, stream.packets[k]))
                          for stream, k in self.case.schedule)
        clean = sum(1 for output in self.outputs if not output.flagged)
        figures = {
            "streams": len(self.case.streams),
            "segments": segments,
            "decoded_bytes": decoded,
            "compressed_bytes": self.compressed,
            "ratio": "%.3f" % (decoded / self.compressed if self.compressed else 0.0),
            "input_beats": input_count,
            "output_beats": len(self.expect_beats()),
            "errors": self.errors,
            "drops": self.drops,
            "inplace_packets": self.inplace,
            "staged_fraction": "%.3f" % (self.inplace / self.packets if self.packets else 0.0),
            "head_fill_bytes": self.head_fill,
            "listed_isolated": self.listed,
            "replayed_isolated": self.replayed,
            "resolver_bytes_per_segment": "%.1f" % ((self.head_fill + self.replayed) / clean
                                                    if clean else 0.0),
            "table_full_segments": len(self.table_positions),
            "table_full_position": int(statistics.median(self.table_positions))
            if self.table_positions else 0,
        }
        figures.update(self.case.extra_figures)
        return figures


def segment_lines(outcome):
    """One line for each segment sent, in input order."""
    lines = ["tid stream k H L F P inplace R carry run offset flagged listed head_fill replayed"]
    for output in outcome.outputs:
        descriptor = output.descriptor
        segment = output.segment
        carry = segment.carry_out
        lines.append(" ".join(str(value) for value in (
            output.tid, output.stream.name, output.index, descriptor.head, descriptor.length,
            descriptor.prefix, descriptor.packet, int(descriptor.inplace),
            output.stream.packets[output.index].carried_literals,
            carry.kind if carry else "none", carry.run if carry else 0,
            carry.offset if carry else 0, int(output.flagged), len(segment.entries),
            segment.head_fill, segment.replayed)))
    return lines


def hex_word(value, digits):
    return "%0*X" % (digits, value)


def input_word(tid, user, last, keep, data):
    return ((1 << 216) | (tid << 212) | (user << 148) | (last << 144) | (keep << 128)
            | int.from_bytes(data, "little"))


def expect_word(mark, tid, user, last, keep, data):
    return ((mark << 300) | (tid << 296) | (user << 292) | (last << 288) | (keep << 256)
            | int.from_bytes(data, "little"))


def write_list(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(hex_word(word, digits) + "\n")
        handle.write(hex_word(0xE << (4 * (digits - 1)), digits) + "\n")


def write_case(case, folder, lanes=8):
    """Write the case's files; returns the outcomes, the one for lanes first."""
    lane_counts = (lanes,) + tuple(count for count in case.other_lanes if count != lanes)
    os.makedirs(folder, exist_ok=True)
    ring = [(1 << 24) | (address << 16) | value for address, value in case.ring_words()]
    write_list(os.path.join(folder, "ring.hex"), ring, RING_DIGITS)

    words = []
    for stream, k in case.schedule:
        words += [input_word(*beat) for beat in input_beats(stream.tid, stream.packets[k])]
    write_list(os.path.join(folder, "input.hex"), words, INPUT_DIGITS)

    outcomes = [Outcome(case, lanes) for lanes in lane_counts]
    main = outcomes[0]
    for outcome in outcomes:
        if outcome.problems:
            raise AssertionError("%s at %d lanes:\n  %s" % (case.name, outcome.lanes,
                                                           "\n  ".join(outcome.problems)))
    for outcome in outcomes:
        suffix = "" if outcome is main else "_lanes%d" % outcome.lanes
        beats = [expect_word(*beat) for beat in outcome.expect_beats()]
        write_list(os.path.join(folder, "expect%s.hex" % suffix), beats, EXPECT_DIGITS)
        with open(os.path.join(folder, "figures%s.txt" % suffix), "w") as handle:
            for name, value in outcome.figures().items():
                handle.write("%s %s\n" % (name, value))
        if outcome is main:
            with open(os.path.join(folder, "segments.txt"), "w") as handle:
                handle.write("\n".join(segment_lines(outcome)) + "\n")
    return outcomes
