# Test cases for the block, written to tests/cases/
import argparse
import dataclasses
import os
import random
import sys

from . import columns, writer
from .casefiles import Case, Stream, input_beats, write_case
from .directed import Builder
from .snappy import Wide
from .writer import LZ4, SEGMENT, SNAPPY

FORMATS = (LZ4, SNAPPY)


def column_stream(name, tid, fmt, data, text=""):
    stream, packets = writer.write(data, fmt)
    return Stream(name, tid, fmt, data, stream, packets, text)


def built_stream(name, tid, builder, text="", tail=8):
    data, stream = builder.finish(tail)
    packets = writer.cut(stream, builder.fmt, len(data))
    return Stream(name, tid, builder.fmt, data, stream, packets, text)


def interleave(case, streams, seed):
    """Send the streams' packets in order, picking streams at random by packets left."""
    rng = random.Random(seed)
    left = {id(stream): 0 for stream in streams}
    while True:
        waiting = [stream for stream in streams if left[id(stream)] < len(stream.packets)]
        if not waiting:
            return
        weights = [len(stream.packets) - left[id(stream)] for stream in waiting]
        stream = rng.choices(waiting, weights)[0]
        case.send(stream, [left[id(stream)]])
        left[id(stream)] += 1


def round_robin(case, streams):
    depth = max(len(stream.packets) for stream in streams)
    for k in range(depth):
        for stream in streams:
            if k < len(stream.packets):
                case.send(stream, [k])


def set_descriptor(stream, k, **changes):
    packet = stream.packets[k]
    packet.descriptor = dataclasses.replace(packet.descriptor, **changes)


# Workload

WORKLOAD_COLUMNS = (
    ("lineitems", LZ4, ("lineitems", "decimals", "lineitems", "decimals", "quantities")),
    ("keys_dates", SNAPPY, ("keys", "keys", "dates", "decimals", "decimals")),
    ("mixed", LZ4, ("lineitems", "decimals", "keys", "dates", "categories", "quantities",
                    "decimals", "keys", "quantities")),
    ("prices", SNAPPY, ("decimals", "decimals", "categories", "quantities", "quantities")),
)


def workload_data(seed, size, kinds):
    return columns.mixed(seed, size, kinds, piece=3000)


def column_text(kinds):
    return "pieces of " + ", ".join(sorted(set(kinds)))


def workload():
    case = Case("workload", "The reference workload: four realistic columns, two LZ4 and two "
                "Snappy, interleaved at packet boundaries.")
    streams = []
    sizes = (97_000, 98_500, 95_200, 99_800)
    for tid, ((name, fmt, kinds), size) in enumerate(zip(WORKLOAD_COLUMNS, sizes)):
        data = workload_data(100 + tid, size, kinds)
        streams.append(case.add(column_stream(name, tid, fmt, data, column_text(kinds))))
    interleave(case, streams, 1)
    return case


# Formats

def formats():
    case = Case("formats", "Both formats: first and last segments, segments covered by a "
                "carried literal and by a carried match, last segments covered by each, the "
                "R = 4094, 4095 and 4096 edges, and a long literal run then a long match "
                "across two boundaries each.")
    streams = []
    streams.append(case.add(column_stream("plain_lz4", 0, LZ4, columns.mixed(11, 10_000),
                                          "plain column, three segments")))
    streams.append(case.add(column_stream("plain_snappy", 1, SNAPPY, columns.mixed(12, 11_000),
                                          "plain column, three segments")))

    b = Builder(LZ4, 21)
    b.filler(300).literals(9020).match(3000, 9000).filler(21_500, close=False)
    streams.append(case.add(built_stream(
        "long_lz4", 2, b, "9020 literals from 300 cover segment 1 and carry R = 1128 into "
        "segment 2, whose match (offset 3000, 9000 bytes) covers segments 2 and 3")))

    b = Builder(SNAPPY, 22)
    b.filler(500).literals(8000).match(2000, 3000).filler(14_000, close=False)
    streams.append(case.add(built_stream(
        "long_snappy", 3, b, "8000 literals from 500 cover segment 1; 3000 bytes of copies "
        "follow")))

    b = Builder(LZ4, 23)
    b.filler(1000).literals(8191 - 1000).match(2000, 40)
    b.filler(11_000).literals(16_384 - 11_000).match(1000, 30)
    b.filler(19_000).literals(24_574 - 19_000).match(3000, 18)
    b.filler(26_000, close=False)
    streams.append(case.add(built_stream(
        "edges_lz4", 4, b, "literal carries of R = 4095 (F = 4098), R = 4096 (F = 4099) and "
        "R = 4094 (F = 4096), each followed by its match")))

    b = Builder(SNAPPY, 24)
    b.filler(1000).literals(8191 - 1000).match(100, 10)
    b.filler(11_000).literals(16_384 - 11_000).match(500, 8).filler(18_000, close=False)
    streams.append(case.add(built_stream(
        "edges_snappy", 5, b, "literal carries of R = 4095 and R = 4096")))

    for tid, fmt in ((6, LZ4), (7, SNAPPY)):
        b = Builder(fmt, 25 + tid)
        b.filler(3000).literals(4396 - 3000)
        streams.append(case.add(built_stream(
            "last_literal_%s" % fmt, tid, b, "last segment (L = 300) covered by a carried "
            "literal", tail=0)))

    b = Builder(LZ4, 31)
    b.filler(8000).literals(20).match(64, 372)
    streams.append(case.add(built_stream(
        "last_match_lz4", 8, b, "last segment (L = 200) covered by a carried match; the "
        "stream ends with a match, against LZ4's end-of-block rule, which the block does "
        "not need", tail=0)))

    b = Builder(SNAPPY, 32)
    b.filler(8000).literals(162).match(50, [60])
    streams.append(case.add(built_stream(
        "last_match_snappy", 9, b, "last segment (L = 30) covered by a carried copy", tail=0)))

    interleave(case, streams, 2)
    return case


# Review

def line_pattern(b, boundary, fmt):
    """Two short listed copies in one 16-byte line with decoder writes beside them."""
    b.filler(boundary - 12).literals(4).match(300, 16)
    b.literals(8).match(4090, 4)
    b.literals(2).match(20, 5)
    b.literals(5).match(3, 9)


def retired_pattern(b, boundary, fmt):
    """A listed copy, then at once a short copy reading its destination."""
    b.filler(boundary - 20).literals(6).match(900, 20)
    b.literals(3).match(4000, 6)
    b.match(3, 9) if fmt == LZ4 else b.literals(1).match(3, 9)
    b.literals(2).match(5, 12)


def head_pattern(b, boundary, fmt):
    """A short copy straight after a filled head, or after staged Snappy literals."""
    if fmt == SNAPPY:
        b.filler(boundary - 20).literals(32).match(5, 8)
    else:
        b.filler(boundary - 20).literals(6).match(7, 24)
        b.literals(1).match(6, 12)
    b.literals(3).match(2, 10)


def review():
    case = Case("review", "Directed cases for the plan review. Four streams first, with "
                "listed copies near every segment start; then twelve streams at once, "
                "which hold every bank at 6 lanes, so that their later segments are decoded "
                "as continuations, with carried offsets of 4096.")
    patterns = (line_pattern, retired_pattern, head_pattern)
    early = []
    for tid in range(4):
        fmt = FORMATS[tid % 2]
        b = Builder(fmt, 40 + tid)
        for k in range(1, 4):
            patterns[(tid + k) % 3](b, k * SEGMENT, fmt)
        b.filler(4 * SEGMENT - 700, close=False)
        early.append(case.add(built_stream(
            "early_%d" % tid, tid, b, "segment starts: %s" % ", ".join(
                patterns[(tid + k) % 3].__doc__.rstrip(".").lower() for k in range(1, 4)))))
    round_robin(case, early)

    late = []
    for tid in range(12):
        fmt = FORMATS[tid % 2]
        b = Builder(fmt, 60 + tid)
        b.filler(SEGMENT - 10).literals(13).match(4096, 20)
        b.literals(1).match(2, 10).literals(2).match(7, 9)
        b.filler(2 * SEGMENT - 40).literals(2).match(4096, 60)
        b.match(3, 8) if fmt == LZ4 else b.literals(1).match(3, 8)
        b.filler(3 * SEGMENT - 900, close=False)
        late.append(case.add(built_stream(
            "late_%d" % tid, tid, b, "literal carry R = 3 with offset 4096 into segment 1, "
            "match carry with offset 4096 into segment 2, short copies after each head")))
    round_robin(case, late)
    return case


# Continuation, limit, eight streams

def many_streams(count, segments, seed, prefix):
    streams = []
    rng = random.Random(seed)
    for tid in range(count):
        fmt = FORMATS[tid % 2]
        size = segments * SEGMENT - rng.randrange(200, 3000)
        kinds = WORKLOAD_COLUMNS[tid % len(WORKLOAD_COLUMNS)][2]
        streams.append(column_stream("%s_%d" % (prefix, tid), tid, fmt,
                                     workload_data(seed + tid, size, kinds), column_text(kinds)))
    return streams


def continuation():
    case = Case("continuation", "Sixteen streams of three segments: all first packets, then "
                "the rest in turn, so every bank holds a frontier and the later segments "
                "are decoded as continuations.")
    streams = [case.add(stream) for stream in many_streams(16, 3, 300, "column")]
    round_robin(case, streams)
    case.other_lanes = (6,)
    return case


def limit():
    case = Case("limit", "Sixteen streams of two segments. Streams 0 to 11 open first; "
                "stream 12 then sends both packets, and streams 13 to 15 their first and "
                "then second packets, before streams 0 to 11 close. At 6 lanes streams 12 "
                "to 15 are over the limit and all eight of their packets are dropped; at 8 "
                "lanes the limit equals the number of stream numbers, so nothing is dropped.")
    case.other_lanes = (6,)
    streams = [case.add(stream) for stream in many_streams(16, 2, 400, "column")]
    for stream in streams[:12]:
        case.send(stream, [0])
    case.send(streams[12])
    for stream in streams[13:]:
        case.send(stream, [0])
    for stream in streams[13:]:
        case.send(stream, [1])
    for stream in streams[:12]:
        case.send(stream, [1])
    return case


def eight_streams():
    case = Case("eight_streams", "Eight realistic streams of six segments interleaved at "
                "random, for the rate and the continuation count above seven streams.")
    streams = [case.add(stream) for stream in many_streams(8, 6, 500, "column")]
    interleave(case, streams, 3)
    return case


# Encodings

def encodings():
    case = Case("encodings", "Legal encodings that the column writer seldom makes: Snappy "
                "copies with four-byte offsets, a Snappy literal run whose length takes three "
                "bytes, Snappy literal elements two in a row, an LZ4 literal run longer than "
                "the parser's pointer range, and an LZ4 stream whose last segment is full and "
                "ends in literals.")
    streams = []

    b = Builder(SNAPPY, 1000)
    b.filler(2400).literals(3).match(300, [Wide(12)])
    b.literals(5).match(2000, [Wide(64), Wide(20)])
    b.literals(2).match(7, [Wide(9)])
    b.filler(SEGMENT - 30).literals(10).match(1000, [Wide(64)])
    b.literals(1).match(3, [Wide(6)])
    b.filler(SEGMENT + 2500, close=False)
    streams.append(case.add(built_stream(
        "wide_copies", 0, b, "copies with four-byte offsets, one of offset 7 and one carried "
        "into segment 1 (H = 44)")))

    b = Builder(SNAPPY, 1001)
    b.filler(700).literals(66_000).match(3000, 200).filler(70_000, close=False)
    streams.append(case.add(built_stream(
        "long_literal_snappy", 1, b, "a 66,000-byte literal run from 700, whose length takes "
        "three bytes, covers segments 1 to 15")))

    b = Builder(LZ4, 1002)
    b.filler(400).literals(33_000).match(1200, 300).filler(36_000, close=False)
    streams.append(case.add(built_stream(
        "long_literal_lz4", 2, b, "a 33,000-byte literal run from 400: its end lies past "
        "bank position 32767 as segment 0 sees it")))

    b = Builder(SNAPPY, 1004)
    b.filler(600)
    while b.position < 3 * SEGMENT:
        b.literals(3, text=True).match(b.rng.randrange(16, 400), [64, 64, 64])
        b.literals(b.rng.randrange(1, 12), text=True).flush()
        b.literals(b.rng.randrange(61, 160), text=True).match(b.rng.randrange(1, 600), 12)
    b.filler(3 * SEGMENT + 1800, close=False)
    streams.append(case.add(built_stream(
        "fragments_snappy", 4, b, "a short literal element followed by a long one, as at "
        "the seams of 64 KB fragments, each after 192 bytes of copies")))

    streams.append(case.add(column_stream(
        "exact_lz4", 3, LZ4, columns.mixed(1003, 2 * SEGMENT), "two full segments, the last "
        "one ending in the stream's final literals")))

    interleave(case, streams, 5)
    return case


# Resolver

def resolver():
    case = Case("resolver", "Runs of identical 8, 16, 20 and 32-byte records, so that whole "
                "segments are covered by carried matches of those offsets.")
    rng = random.Random(600)
    streams = []
    for tid, size in enumerate((8, 16, 20, 32)):
        record = bytes(rng.choice(b"0123456789ABCDEF") for _ in range(size - 1)) + b"\n"
        data = columns.mixed(610 + tid, 1500) + record * (13_000 // size) + \
            columns.mixed(620 + tid, 2500)
        streams.append(case.add(column_stream(
            "records_%d" % size, tid, LZ4, data, "%d-byte records from 1500 to about 14500" % size)))
    record = b"2024-06-01|OPEN|0.00\n"[:20]
    data = columns.mixed(630, 1200) + record * 500 + columns.mixed(631, 1500)
    streams.append(case.add(column_stream("records_snappy", 4, SNAPPY, data,
                                          "20-byte records in Snappy, 64-byte copies")))
    interleave(case, streams, 4)
    return case


# Records

def records():
    case = Case("records", "Run straight after a core reset, so that the first six packets go "
                "to six idle lanes. A last segment lists exactly 32 copies from its unfilled "
                "head, so its end marker waits for a table entry while the predecessor "
                "decodes; two covered segments keep long prefix records.")
    b = Builder(LZ4, 900)
    b.filler(SEGMENT - 200).literals(10).match(1500, 190 + 3900)
    for _ in range(32):
        b.literals(1, text=True).match(2000, 4)
    full = case.add(built_stream(
        "full_table", 0, b, "segment 1 (H = 3900, last) holds 32 copies that read its head, "
        "each one listed, and nothing else before its tail"))

    b = Builder(LZ4, 901)
    b.filler(1000).literals(SEGMENT - 1000 + 4094).match(3000, 1900)
    floor_filler(b, 2 * SEGMENT + 2500, b.position)
    eight = case.add(built_stream(
        "record_8", 1, b, "literal carry R = 4094, then a 1900-byte match: segment 1 is "
        "covered and its prefix record holds 8 length bytes (F = 4104)"))

    b = Builder(LZ4, 902)
    b.filler(1500).literals(2 * SEGMENT - 1500).match(3000, 3900)
    floor_filler(b, 3 * SEGMENT - 50, b.position)
    long_record = case.add(built_stream(
        "record_18", 2, b, "literal carry R = 4096, then a 3900-byte match: segment 1 is "
        "covered and its prefix record holds the offset and 16 length bytes (F = 4114)"))

    case.send(eight, [0])
    case.send(full, [0, 1])
    case.send(eight, [1])
    case.send(long_record, [0, 1])
    case.send(eight, [2])
    case.send(long_record, [2])
    case.extra_figures["stalls_min"] = 1
    return case


# Errors

def floor_filler(b, until, floor):
    """Filler whose matches read nothing below floor."""
    rng = b.rng
    while b.position < until:
        room = until - b.position
        count = rng.randrange(1, min(12, max(1, room - 4)) + 1)
        if room - count < 4:
            count = room
        b.literals(count, text=True)
        room -= count
        if room == 0:
            break
        length = min(room, rng.choice((4, 5, 6, 8, 11, 16)))
        if room - length in (1, 2, 3):
            length = room
        b.match(rng.randrange(1, b.position - floor + 1), length)
    return b


def errors():
    case = Case("errors", "One stream for each error of the interface. Faulty segments are "
                "flagged; a segment after a faulty one starts at a token boundary and reads "
                "nothing before it, so it is checked in full.")
    streams = []

    def add(name, b, faulty, text, tail=8, tid=None):
        stream = built_stream(name, len(streams) if tid is None else tid, b, text, tail)
        stream.faulty = set(faulty)
        streams.append(case.add(stream))
        return stream

    for fmt in FORMATS:
        b = Builder(fmt, 700 + len(streams))
        b.filler(2000).literals(5).bad_match(0, 20).filler(SEGMENT)
        floor_filler(b, 6000, SEGMENT)
        add("offset_zero_%s" % fmt, b, {0}, "offset 0 in segment 0")
    for fmt, far in ((LZ4, 5000), (SNAPPY, 4200)):
        b = Builder(fmt, 700 + len(streams))
        b.filler(5000).literals(3).bad_match(far, 10).filler(2 * SEGMENT)
        floor_filler(b, 2 * SEGMENT + 1500, 2 * SEGMENT)
        add("offset_far_%s" % fmt, b, {1}, "offset %d in segment 1" % far)
    b = Builder(LZ4, 710)
    b.filler(100).literals(2).bad_match(300, 8).filler(SEGMENT)
    floor_filler(b, SEGMENT + 2000, SEGMENT)
    add("before_start", b, {0}, "offset 300 at position 102 of the first segment")

    for fmt in FORMATS:
        b = Builder(fmt, 720 + len(streams))
        b.filler(3000)
        stream = add("truncated_%s" % fmt, b, {0}, "the packet ends inside a token")
        tokens = writer.CODECS[fmt].parse(stream.stream)
        token = tokens[-4]
        cut = token.literal_end + 1 if fmt == LZ4 else token.start + 1
        packet = stream.packets[0]
        packet.payload = packet.payload[:cut]
        set_descriptor(stream, 0, packet=cut, inplace=False)

    b = Builder(LZ4, 730)
    b.filler(3000)
    stream = add("head_above_length", b, {0}, "H = L + 1")
    set_descriptor(stream, 0, head=stream.packets[0].descriptor.length + 1)

    b = Builder(LZ4, 731)
    b.filler(SEGMENT + 1500, close=False)
    stream = add("prefix_above_packet", b, {1}, "F = P + 4 on the last segment")
    set_descriptor(stream, 1, prefix=stream.packets[1].descriptor.packet + 4)

    b = Builder(LZ4, 732)
    b.filler(SEGMENT - 20).literals(4).match(100, 40).filler(SEGMENT + 1500, close=False)
    stream = add("head_mismatch", b, {1}, "H two above the carried match")
    set_descriptor(stream, 1, head=stream.packets[1].descriptor.head + 2)

    for name, change in (("packet_short", -5), ("packet_long", 20)):
        b = Builder(LZ4, 733 + change)
        b.filler(2500)
        stream = add(name, b, {0}, "P %+d against the beats" % change)
        set_descriptor(stream, 0, packet=stream.packets[0].descriptor.packet + change)

    # A staged packet: the first P bytes are the whole stream and decode cleanly to L, and 16
    # more bytes follow in the beats. The lane reads only the P bytes from its bank, so only
    # the dispatcher's count of the beats against P can find this fault.
    b = Builder(LZ4, 736)
    b.filler(2500)
    stream = add("beats_past_packet", b, {0}, "16 bytes in the beats after P, which holds "
                 "the whole stream")
    packet = stream.packets[0]
    packet.payload = packet.payload + bytes(range(0x40, 0x50))
    if not packet.descriptor.inplace:
        raise ValueError("beats_past_packet: the packet must be staged")

    b = Builder(LZ4, 740)
    b.filler(2800)
    stream = add("output_past_length", b, {0}, "L 16 below the decoded length")
    set_descriptor(stream, 0, length=stream.packets[0].descriptor.length - 16)

    b = Builder(LZ4, 741)
    b.filler(SEGMENT + 1000, close=False)
    stream = add("unconfigured", b, set(), "stream number not configured: every segment flagged")
    stream.configured = False

    b = Builder(LZ4, 742)
    b.filler(SEGMENT + 1800, close=False)
    orphan = add("orphan", b, set(), "only segment 1 is sent: decoded as a first segment, flagged")

    b = Builder(LZ4, 743)
    b.filler(3 * SEGMENT - 500, close=False)
    reopened = add("reopened", b, set(), "segments 0 and 1, then a first packet on the same "
                   "stream number: segment 1 leaves with the last bit set")
    b = Builder(LZ4, 744)
    b.filler(SEGMENT + 900, close=False)
    successor = add("reopening", b, set(), "the new stream on the reopened stream number",
                    tid=reopened.tid)

    for stream in streams:
        if stream is orphan:
            case.send(stream, [1])
        elif stream is reopened:
            case.send(stream, [0, 1])
        else:
            case.send(stream)
    return case


# Truncation

def truncation():
    case = Case("truncation", "Packets that end inside a token's length fields or between "
                "tokens while P claims more, a Snappy literal length past any packet, staged "
                "packets whose P is above the beats, and orphans covered by a carried "
                "literal, then one plain stream. Every stream is sent whole before the next.")
    streams = []

    def add(name, b, faulty, text, tail=8, send=None):
        stream = built_stream(name, len(streams), b, text, tail)
        stream.faulty = set(faulty)
        streams.append(case.add(stream))
        stream.send = send
        return stream

    def cut_packet(stream, cut, packet=None):
        payload = stream.packets[0].payload
        stream.packets[0].payload = payload[:cut] if isinstance(cut, int) else cut
        size = len(stream.packets[0].payload)
        set_descriptor(stream, 0, packet=size if packet is None else packet, inplace=False)

    for fmt in FORMATS:
        b = Builder(fmt, 1100 + len(streams))
        b.filler(2500)
        stream = add("ends_at_token_%s" % fmt, b, {0}, "the beats end after a whole token "
                     "and P claims 20 bytes more", tail=0)
        cut_packet(stream, len(stream.packets[0].payload), stream.packets[0].descriptor.packet + 20)

    b = Builder(LZ4, 1110)
    b.filler(1500).literals(600).match(500, 8).filler(3000)
    stream = add("literal_length_cut_lz4", b, {0}, "the packet ends after the first "
                 "literal-length byte of a 600-byte run")
    token = next(t for t in writer.CODECS[LZ4].parse(stream.stream) if t.literals == 600)
    cut_packet(stream, token.start + 2)

    b = Builder(LZ4, 1111)
    b.filler(1500).literals(3).match(700, 400).filler(3000)
    stream = add("match_length_cut_lz4", b, {0}, "the packet ends after the first "
                 "match-length byte of a 400-byte match")
    token = next(t for t in writer.CODECS[LZ4].parse(stream.stream) if t.length == 400)
    cut_packet(stream, token.literal_end + 3)

    b = Builder(SNAPPY, 1112)
    b.filler(1500).literals(600).match(500, 8).filler(3000)
    stream = add("literal_tag_cut_snappy", b, {0}, "the packet ends inside the two length "
                 "bytes of a 600-byte literal")
    token = next(t for t in writer.CODECS[SNAPPY].parse(stream.stream) if t.literals == 600)
    cut_packet(stream, token.start + 2)

    b = Builder(SNAPPY, 1113)
    b.filler(2000).literals(100)
    stream = add("huge_literal_snappy", b, {0}, "the last literal's tag claims 2^32 bytes "
                 "in four length bytes", tail=0)
    token = writer.CODECS[SNAPPY].parse(stream.stream)[-1]
    payload = stream.packets[0].payload
    start = token.start - (len(stream.stream) - len(payload))
    literal_start = token.literal_start - (len(stream.stream) - len(payload))
    cut_packet(stream, payload[:start] + bytes((0xFC, 0xFF, 0xFF, 0xFF, 0xFF)) + payload[literal_start:])

    # A staged body lies at 4096 - P + j, so with P above the beats the last beat can reach
    # into the next bank line.
    for fmt in FORMATS:
        for seed in range(1120, 1200):
            trial = built_stream("trial", 0, Builder(fmt, seed).filler(2600), "")
            descriptor = trial.packets[0].descriptor
            if descriptor.inplace and descriptor.packet % 16 in (0, 13, 14, 15):
                break
        else:
            raise ValueError("no staged packet ends where its last beat crosses a line")
        b = Builder(fmt, seed).filler(2600)
        stream = add("staged_long_%s" % fmt, b, {0}, "staged, P = %d against %d bytes in the "
                     "beats" % (descriptor.packet + 20, descriptor.packet))
        set_descriptor(stream, 0, packet=descriptor.packet + 20)

    for fmt in FORMATS:
        b = Builder(fmt, 1130 + len(streams))
        b.filler(3000).literals(4396 - 3000)
        add("orphan_covered_%s" % fmt, b, set(), "only the last segment is sent, which a "
            "carried literal covers (H = L = 300): an orphan whose body is empty", tail=0,
            send=[1])

    after = case.add(column_stream("after", len(streams), SNAPPY, columns.mixed(1140, 6000),
                                   "a plain stream after the faulty ones, checked in full"))
    after.send = None
    streams.append(after)

    for stream in streams:
        case.send(stream, stream.send)
    return case


# Second review

def review2():
    case = Case("review2", "Five cases from the second review of the plan.")
    fillers = []
    for tid in range(12):
        data = workload_data(800 + tid, 6000, WORKLOAD_COLUMNS[tid % 4][2])
        fillers.append(case.add(column_stream(
            "filler_%d" % tid, tid, FORMATS[tid % 2], data, "two segments, open while "
            "stream 12 arrives")))
    dropped = case.add(column_stream(
        "dropped", 12, LZ4, workload_data(820, 5500, WORKLOAD_COLUMNS[0][2]),
        "case 5: both packets arrive with twelve streams open, so at 6 lanes both are "
        "dropped and the input goes on; at 8 lanes it is decoded like any stream"))

    long_run = case.add(column_stream(
        "runs", 13, LZ4, b"A" * 3000 + b"B" * 500_000, "case 1: 3000 bytes of A and 500,000 "
        "of B; the in-place rule clears inplace on segment 0, which is streamed"))

    pause, pause_index = pause_stream()
    case.add(pause)

    b = Builder(LZ4, 832)
    b.literals(8, text=True)
    while b.position < SEGMENT - 12:
        b.literals(1, text=True).match(b.rng.randrange(1, 8), 4)
    b.filler(SEGMENT - 3).literals(8).match(100, 3995)
    b.literals(4).match(8, 112)
    b.filler(2 * SEGMENT + 1200, close=False)
    per_bank = case.add(built_stream(
        "per_bank", 15, b, "case 3: segment 0 is about 800 short tokens and carries a "
        "literal (R = 5), so it is streamed; segment 1 (H = 4000) holds one token, whose "
        "match (offset 8) carries 20 bytes, so it finishes while segment 0 still decodes "
        "its read-ahead"))

    b = Builder(FORMATS[0], 833)
    b.filler(SEGMENT + 1600, close=False)
    reuse = case.add(built_stream(
        "reuse", 0, b, "case 4: first packet on stream number 0 straight after the last "
        "packet of filler_0"))

    for stream in fillers:
        case.send(stream, [0])
    case.send(dropped)
    for stream in fillers[1:] + fillers[:1]:
        case.send(stream, [1])
    case.send(reuse)

    case.send(long_run, range(0, 4))
    case.send(pause, [0])
    case.send(per_bank, [0, 1])
    beats_before = sum(len(input_beats(stream.tid, stream.packets[k])) for stream, k in case.schedule)
    case.send(pause, [1])
    case.send(per_bank, [2])
    case.send(pause, [2])
    case.send(long_run, range(4, len(long_run.packets)))

    case.extra_figures["pause_beat"] = beats_before + pause_index // 16
    case.extra_figures["pause_stream"] = pause.tid
    case.other_lanes = (6,)
    return case


def pause_stream():
    """Review case 2, with the short copy's offset bytes starting a beat of their packet."""
    for spare in range(64):
        b = Builder(LZ4, 831)
        b.filler(SEGMENT - 100).literals(4).match(100, 3096)
        b.filler(SEGMENT + 3040 - spare).literals(spare, text=True)
        b.match(4000, 8)
        b.literals(5, text=True)
        pause_at = b.position
        b.match(10, 6)
        b.literals(600)
        b.filler(2 * SEGMENT - 200).literals(6).match(30, 6)
        b.filler(2 * SEGMENT + 2000, close=False)
        stream = built_stream(
            "pause", 14, b, "case 2: in segment 1 (H = 3000, streamed) a listed copy to "
            "[3040, 3048), literals to 3053, then an offset-10 copy reading [3043, 3049); the "
            "bench pauses the input before the beat that starts with that copy's offset")
        tokens = writer.CODECS[LZ4].parse(stream.stream)
        token = next(token for token in tokens if token.position + token.literals == pause_at)
        start = writer.cut_point(tokens, [t.position for t in tokens], SEGMENT)
        index = token.literal_end - start
        if index % 16 == 0 and not stream.packets[1].descriptor.inplace:
            return stream, index
    raise ValueError("no filler length puts the pause on a beat boundary")


CASES = {
    "workload": workload,
    "formats": formats,
    "review": review,
    "continuation": continuation,
    "limit": limit,
    "eight_streams": eight_streams,
    "resolver": resolver,
    "records": records,
    "errors": errors,
    "encodings": encodings,
    "truncation": truncation,
    "review2": review2,
}


README_HEAD = """\
==========
Test cases
==========

Every folder here is generated by ``make cases`` (``python3 -m model.cases``) from the
reference model, so the files are never edited by hand. A case is a set of streams
interleaved at packet boundaries on the fetch stream, with the ring writes that configure
them and the output the block must send. The model checks each case before writing it:
every segment, decoded alone and resolved in stream order, and again decoded as a
continuation in its predecessor's bank, must give the column's bytes, and every injected
fault must be caught by the model's own decoder.

Files
=====

Every file is plain hex text for ``$readmemh``, one word a line, ending with a word whose
first digit is E. Byte *i* of a data field is bits [8i+7:8i].

.. list-table::
   :header-rows: 1

   * - file
     - digits
     - word
   * - ``ring.hex``
     - 7
     - {4'h1, 8'address, 16'data}, ring writes before traffic, ``CONTROL.enable`` last
   * - ``input.hex``
     - 55
     - {4'h1, 4'tid, 64'tuser, 3'b000, 1'tlast, 16'tkeep, 128'tdata}, fetch-stream beats in order
   * - ``expect.hex``
     - 76
     - {4'hK, 4'tid, 2'b00, 2'tuser, 3'b000, 1'tlast, 32'tkeep, 256'tdata}, output beats
   * - ``figures.txt``
     -
     - ``NAME VALUE`` lines computed by the model
   * - ``segments.txt``
     -
     - one line for each segment sent, with a header line: descriptor, carried literals R,
       carried state out, flag, and the listed copies, head fill and replayed bytes of the
       segment decoded alone

The input word has 220 bits, so it is written with 55 digits. ``tuser`` holds the segment
descriptor on the first beat of a packet and zero on the others; a packet with P = 0 is one
beat with ``tkeep`` zero. Output beats are listed in the order the model produces the
segments, but only the order within a stream number is defined, so the testbench checks each
stream number's beats against its own sub-list. With K = 1 every field is compared. With
K = 2 the segment is flagged and its data is not compared.

The block is built with 6 lanes, so its open-stream limit is 12. ``expect.hex`` and
``figures.txt`` hold the output at 8 lanes, where the limit (16) equals the number of
stream numbers and no packet can be dropped. The cases that run over 12 open streams
(``limit``, ``continuation`` and ``review2``) also hold ``expect_lanes6.hex`` and
``figures_lanes6.txt``, and the testbench picks the pair from the lane count in the ``ID``
register. A stream counts
as open from its first packet until its last packet arrives.

Figures
=======

.. list-table::
   :header-rows: 1

   * - name
     - meaning
   * - ``segments``, ``errors``, ``drops``
     - final values of ``SEGMENTS``, ``ERRORS`` and ``DROPS``
   * - ``decoded_bytes``, ``compressed_bytes``, ``ratio``
     - bytes sent and received, over the segments sent
   * - ``input_beats``, ``output_beats``, ``streams``
     - sizes of the lists
   * - ``inplace_packets``, ``staged_fraction``
     - packets that pass the dispatcher's own test (``inplace``, P <= 4096 and the head
       condition), and their share; ``STAGED`` is lower by the continuation packets among them
   * - ``head_fill_bytes``
     - head bytes the resolver writes in unflagged segments; ``RESOLVED_BYTES`` is at least this
   * - ``listed_isolated``, ``replayed_isolated``
     - copies listed, and bytes replayed, if every segment were decoded before its
       predecessor resolved and outside continuation; ``LISTED`` depends on timing
   * - ``resolver_bytes_per_segment``
     - (``head_fill_bytes`` + ``replayed_isolated``) over the unflagged segments
   * - ``table_full_segments``, ``table_full_position``
     - segments decoded alone that list more than 32 copies, and the median position of
       the 33rd, where a lane stalls until the predecessor resolves
   * - ``pause_beat``, ``pause_stream``
     - review2 and first_packet_hold: the 0-based line of ``input.hex`` before which the
       input is paused
   * - ``staged_max``
     - review3_flags and inplace_head: packets that pass the dispatcher's own test (``inplace``, P <= 4096
       and H <= 4096 - (P - F)), the most that ``STAGED`` may read
   * - ``stalls_min``
     - records only: the least ``STALLS`` may read, because the end marker of a segment
       with 32 listed copies waits while its predecessor is still decoding

Cases
=====

"""


def describe(case, outcome):
    figures = outcome.figures()
    lines = [case.name, "-" * len(case.name), "", case.text, ""]
    lines.append("%d segments, %d decoded bytes, ratio %s, %d input beats, %d output beats, "
                 "staged fraction %s." % (figures["segments"], figures["decoded_bytes"],
                                          figures["ratio"], figures["input_beats"],
                                          figures["output_beats"], figures["staged_fraction"]))
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - stream", "     - tid", "     - format", "     - bytes",
              "     - segments", "     - content"]
    for stream in case.streams:
        lines.append("   * - ``%s``" % stream.name)
        lines.append("     - %d" % stream.tid)
        lines.append("     - %s" % ("LZ4" if stream.fmt == LZ4 else "Snappy"))
        lines.append("     - %d" % len(stream.data))
        lines.append("     - %d" % len(stream.packets))
        lines.append("     - %s" % (stream.text or "column data"))
    lines.append("")
    return "\n".join(lines) + "\n"


def main(argv=None):
    # the cases of other modules use the helpers above, so they are added here
    from .review3 import CASES as review3_cases
    from .cases_output import CASES as output_cases
    from .cases_resolve import CASES as resolve_cases
    CASES.update(review3_cases)
    CASES.update(output_cases)
    CASES.update(resolve_cases)
    parser = argparse.ArgumentParser(description="Write the block's test cases.")
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args(argv)
    sections = []
    for name in arguments.names:
        case = CASES[name]()
        outcomes = write_case(case, os.path.join(arguments.out, name), arguments.lanes)
        figures = outcomes[0].figures()
        print("%-14s %4d segments %7d bytes ratio %s staged %s listed %d drops %s" % (
            name, figures["segments"], figures["decoded_bytes"], figures["ratio"],
            figures["staged_fraction"], figures["listed_isolated"],
            "/".join("%d at %d lanes" % (outcome.drops, outcome.lanes) for outcome in outcomes)))
        sections.append(describe(case, outcomes[0]))
    if set(arguments.names) == set(CASES) and arguments.lanes == 8:
        with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
            handle.write(README_HEAD + "\n".join(sections))
    return 0


if __name__ == "__main__":
    sys.exit(main())
