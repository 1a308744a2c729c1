# Directed cases for the third review of the specification
from .casefiles import Case, staged_in_place
from .cases import built_stream, floor_filler, round_robin, set_descriptor
from .directed import Builder
from .writer import LZ4, SEGMENT, SNAPPY

FORMATS = (LZ4, SNAPPY)


def joined_lines(b, boundary, fmt):
    """Pairs of short listed copies that end in one line, 80 entries in all."""
    b.filler(boundary)
    if fmt == LZ4:
        for _ in range(40):
            b.literals(2, text=True).match(4050, 4)
            b.literals(1, text=True).match(4020, 4)
    else:
        b.literals(3, text=True)
        for step in range(48):
            b.match(4000 - step, [1])
        b.literals(5, text=True)


def held_head(b, boundary, carry):
    """A head that ends inside a line, a short copy reading it, then a partial listed copy and a
    whole-line one, each read back by a later copy."""
    if carry == "match":
        b.filler(boundary - 20).literals(4).match(100, 16 + 37)
    else:
        b.filler(boundary - 5).literals(30, text=True).match(900, 12)
    b.literals(2, text=True).match(6, 10)
    start = b.position
    b.literals(1, text=True).match(4000, 9)
    b.match(4020, 40)
    b.literals(60, text=True)
    b.match(b.position - (start + 2), 6)
    b.literals(80, text=True)
    b.match(b.position - (start + 12), 16)


def long_last_entry(b, boundary, fmt):
    """Short listed copies at the start, and a last entry covering [3840, 4096) at offset 4000."""
    b.filler(boundary)
    for _ in range(4):
        b.literals(2, text=True).match(4000, 6)
    b.filler(boundary + 3840)
    b.match(4000, 256)


def retired_window(b, boundary):
    """A listed copy, then a copy of offset 91 reading its destination."""
    b.filler(boundary)
    b.literals(4, text=True)
    start = b.position
    b.match(4000, 12)
    b.literals(80, text=True)
    b.match(b.position - (start + 1), 10)
    b.literals(20, text=True).match(100, 30)


def review3():
    case = Case("review3", "Directed cases for the third review: copies that end in one line, "
                "a head ending inside a line, long last entries and a copy over a retired "
                "destination.")
    streams = []

    for tid, fmt in ((0, LZ4), (1, SNAPPY)):
        b = Builder(fmt, 1200 + tid)
        joined_lines(b, SEGMENT, fmt)
        joined_lines(b, 2 * SEGMENT, fmt)
        b.filler(3 * SEGMENT - 500, close=False)
        text = ("40 pairs of listed 4-byte copies ending in one line at the start of segments "
                "1 and 2" if fmt == LZ4 else "48 listed one-byte copies in a row at the start of "
                "segments 1 and 2")
        streams.append(case.add(built_stream("joins_%s" % fmt, tid, b, text)))

    b = Builder(LZ4, 1202)
    held_head(b, SEGMENT, "match")
    held_head(b, 2 * SEGMENT, "literal")
    b.filler(3 * SEGMENT - 600, close=False)
    streams.append(case.add(built_stream(
        "held_head", 2, b, "H = 37 from a carried match and from a literal carry, a copy of "
        "offset 6 reading the head, a partial and a whole-line listed copy read back later")))

    for tid, fmt in ((3, LZ4), (4, SNAPPY)):
        b = Builder(fmt, 1200 + tid)
        long_last_entry(b, SEGMENT, fmt)
        long_last_entry(b, 2 * SEGMENT, fmt)
        b.filler(3 * SEGMENT + 1500, close=False)
        streams.append(case.add(built_stream(
            "long_last_%s" % fmt, tid, b, "four short listed copies at the start and a last "
            "entry [3840, 4096) at offset 4000 in segments 1 and 2")))

    b = Builder(LZ4, 1205)
    b.literals(3, text=True).match(2, 9).literals(1, text=True).match(5, 6)
    b.literals(2, text=True).match(1, 7)
    retired_window(b, SEGMENT)
    b.filler(2 * SEGMENT - 8).literals(2, text=True).match(50, 20)
    b.literals(1, text=True).match(3, 5)
    b.filler(3 * SEGMENT - 700, close=False)
    streams.append(case.add(built_stream(
        "window", 5, b, "short copies at the first segment's start, a copy of offset 91 over "
        "a listed destination, a short copy right after a 14-byte head")))

    round_robin(case, streams)
    return case


def review3_slots():
    case = Case("review3_slots", "The placement order D0, G0, A0, C0, A1, C1, D1, G1: A1 and C1 "
                "hold entries that wait for A0 and C0, and D1 and G1 then list copies from "
                "resolved predecessors on the same lanes. E0 and F0 occupy the lanes that D0 "
                "and G0 leave.")
    named = {}
    for tid, name, fmt in ((8, "D", LZ4), (9, "G", SNAPPY)):
        b = Builder(fmt, 1210 + tid)
        b.literals(16, text=True).match(16, SEGMENT - 16)
        for _ in range(11):
            b.literals(2, text=True).match(4050, 8)
        floor_filler(b, SEGMENT + 3000, b.position)
        named[name] = case.add(built_stream(
            name, tid, b, "a first segment of one repeated 16-byte record, then 11 listed "
            "copies from it in the first 110 bytes of segment 1"))
    for tid, name, fmt in ((10, "A", LZ4), (11, "C", SNAPPY)):
        b = Builder(fmt, 1210 + tid)
        if fmt == LZ4:
            b.filler(SEGMENT - 200).literals(4).match(300, 196 + 3900)
        else:
            b.filler(SEGMENT - 200).literals(200 + 3900)
        for _ in range(20):
            b.literals(1, text=True).match(500, 8)
        b.filler(2 * SEGMENT - 8, close=False)
        named[name] = case.add(built_stream(
            name, tid, b, "segment 1 has H = 3900 from a carried %s and 20 copies that read "
            "its unfilled head" % ("match" if fmt == LZ4 else "literal run")))
    for tid, name, fmt in ((12, "E", LZ4), (13, "F", SNAPPY)):
        b = Builder(fmt, 1210 + tid)
        b.filler(SEGMENT - 8, close=False)
        named[name] = case.add(built_stream(name, tid, b, "one full segment of short tokens"))
    for name, k in (("D", 0), ("G", 0), ("A", 0), ("C", 0), ("A", 1), ("C", 1), ("E", 0),
                    ("F", 0), ("D", 1), ("G", 1)):
        case.send(named[name], [k])
    return case


def continued_head(b, boundary, head):
    """A head of the given length, a copy reading it, a copy from before position 0 and a
    later copy that reads the same bank line after the decoder has rewritten it."""
    b.filler(boundary - 20).literals(4).match(200, 16 + head)
    b.literals(1, text=True).match(3, 9)
    b.literals(3, text=True)
    start = b.position - boundary
    b.match(3900, 8)
    b.literals(350, text=True)
    b.match(b.position - boundary - (start + 196), 8)


def review3_continue():
    case = Case("review3_continue", "Twelve streams at once, so that segments 1 and 2 are "
                "decoded as continuations, with heads that end inside a line.")
    streams = []
    for tid in range(12):
        fmt = FORMATS[tid % 2]
        b = Builder(fmt, 1230 + tid)
        continued_head(b, SEGMENT, 17 + (tid * 5) % 47)
        continued_head(b, 2 * SEGMENT, 33 + (tid * 7) % 29)
        b.filler(3 * SEGMENT - 500, close=False)
        streams.append(case.add(built_stream(
            "continued_%d" % tid, tid, b, "heads of %d and %d bytes, each read at once, then a "
            "copy from before position 0 and a later copy of that bank line" % (
                17 + (tid * 5) % 47, 33 + (tid * 7) % 29))))
    round_robin(case, streams)
    return case


def review3_errors():
    case = Case("review3_errors", "Malformed lengths: output short of L, L of 0 and of 5000, "
                "and L below 4096 without last, followed by a first packet on its stream "
                "number.")
    streams = []

    def add(name, tid, b, faulty, text, tail=8):
        stream = built_stream(name, tid, b, text, tail)
        stream.faulty = set(faulty)
        streams.append(case.add(stream))
        return stream

    b = Builder(LZ4, 1250)
    b.filler(2800)
    stream = add("short_output", 0, b, {0}, "L = 2824 with last set, 16 above the decoded "
                 "length")
    set_descriptor(stream, 0, length=stream.packets[0].descriptor.length + 16)

    for tid, name, length in ((1, "length_zero", 0), (2, "length_over", 5000)):
        b = Builder(LZ4, 1250 + tid)
        b.filler(3000)
        stream = add(name, tid, b, {0}, "L = %d: taken as 4096" % length)
        set_descriptor(stream, 0, length=length)

    b = Builder(LZ4, 1253)
    b.filler(3000)
    short = add("short_not_last", 3, b, {0}, "L = 3008 without last, then a first packet on "
                "the same stream number")
    set_descriptor(short, 0, last=False)
    b = Builder(LZ4, 1254)
    b.filler(2000)
    reopening = add("after_short", 3, b, set(), "the new stream after short_not_last")

    case.send(streams[0])
    case.send(streams[1])
    case.send(streams[2])
    case.send(short)
    case.send(reopening)
    return case


def review3_flags():
    case = Case("review3_flags", "Flagged predecessors and an inplace bit set against the head "
                "condition, first with few streams open, then as continuations with twelve "
                "open.")
    streams = []

    def add(name, tid, b, faulty, text, tail=8):
        stream = built_stream(name, tid, b, text, tail)
        stream.faulty = set(faulty)
        streams.append(case.add(stream))
        return stream

    b = Builder(LZ4, 1255)
    b.filler(2000).literals(5).bad_match(0, 20)
    b.filler(SEGMENT - 20).literals(4).match(100, 16 + 40)
    b.filler(2 * SEGMENT)
    floor_filler(b, 2 * SEGMENT + 1500, 2 * SEGMENT)
    flagged_head = add("flagged_head", 0, b, {0, 1}, "offset 0 in segment 0, whose carried "
                       "match gives segment 1 a head of 40: both flagged, segment 2 clean")

    b = Builder(LZ4, 1256)
    b.filler(2000).literals(5).bad_match(0, 20).filler(SEGMENT)
    b.literals(3, text=True).match(4000, 10)
    floor_filler(b, 2 * SEGMENT, SEGMENT)
    floor_filler(b, 2 * SEGMENT + 1500, 2 * SEGMENT)
    flagged_copy = add("flagged_copy", 1, b, {0, 1}, "offset 0 in segment 0, and a copy from "
                       "before position 0 in segment 1: both flagged, segment 2 clean")

    b = Builder(LZ4, 1257)
    b.filler(SEGMENT - 100).literals(4).match(1000, 96 + 3500)
    b.literals(596)
    b.filler(2 * SEGMENT + 800, close=False)
    against_head = add("inplace_against_head", 2, b, set(), "segment 1 (H = 3500) has inplace "
                       "set although its body is longer than 4096 - H, so it must be streamed")
    set_descriptor(against_head, 1, inplace=True)

    case.send(flagged_head, [0])
    case.send(against_head, [0])
    case.send(flagged_head, [1, 2])
    case.send(flagged_copy)
    case.send(against_head, [1, 2])

    # twelve open streams, so that segment 1 of each is a continuation
    late = []
    b = Builder(LZ4, 1260)
    b.filler(2000).literals(5).bad_match(0, 20).filler(SEGMENT)
    b.literals(3, text=True).match(4000, 10)
    floor_filler(b, 2 * SEGMENT, SEGMENT)
    floor_filler(b, 2 * SEGMENT + 1200, 2 * SEGMENT)
    late.append(add("continued_copy", 0, b, {0, 1}, "offset 0 in segment 0 and a copy from "
                    "before position 0 in segment 1, decoded as a continuation: both flagged"))
    b = Builder(LZ4, 1261)
    b.filler(2000).literals(5).bad_match(0, 20)
    b.filler(SEGMENT - 20).literals(4).match(100, 16 + 40)
    b.filler(2 * SEGMENT)
    floor_filler(b, 2 * SEGMENT + 1200, 2 * SEGMENT)
    late.append(add("continued_head", 1, b, {0, 1}, "offset 0 in segment 0, whose carried "
                    "match gives the continuation segment 1 a head of 40: both flagged"))
    for tid in range(2, 12):
        b = Builder(LZ4, 1260 + tid)
        b.filler(3 * SEGMENT - 900, close=False)
        late.append(add("holder_%d" % tid, tid, b, set(), "three plain segments, open with the "
                        "others"))
    round_robin(case, late)
    case.extra_figures["staged_max"] = sum(
        int(staged_in_place(stream.packets[k].descriptor)) for stream, k in case.schedule)
    return case


CASES = {
    "review3": review3,
    "review3_slots": review3_slots,
    "review3_continue": review3_continue,
    "review3_errors": review3_errors,
    "review3_flags": review3_flags,
}
