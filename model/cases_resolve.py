# Cases for flags along a chain, heads read in a continuation and the resolver's op limit
import random

from .casefiles import Case
from .cases import built_stream, floor_filler, interleave, set_descriptor
from .directed import Builder
from .writer import LZ4, SEGMENT

# how the first flagged segment of a chain is made faulty
FAULTS = {
    "length_zero": "L = 0",
    "offset_zero": "offset 0",
    "offset_far": "offset 5000",
    "head_above_length": "H = 4097 > L",
    "orphan": "an orphan (segment 0 never sent)",
    "before_start": "a reference before the stream's first byte",
}


def closed_filler(b, until, floor):
    """Filler whose matches read nothing below floor, ending in a match at until."""
    floor_filler(b, until - 8, floor)
    b.literals(2, text=True).match(b.rng.randrange(1, b.position - floor + 1), until - b.position)


def carry_head(b, boundary, head):
    """The segment ends in a match that gives the next segment a head."""
    b.literals(4, text=True).match(b.rng.randrange(100, 1000), boundary - b.position + head)


def copy_before_start(b):
    """Literals, then a copy reaching into the predecessor."""
    b.literals(3, text=True).match(b.rng.randrange(600, 4000), 10)


def chain_stream(name, tid, fault, head_first, seed):
    """A flagged segment, two successors that take a head and a copy before position 0 from
    their predecessors (in either order), then a clean segment that takes nothing."""
    b = Builder(LZ4, seed)
    base = 0
    if fault == "orphan":
        base = SEGMENT
        closed_filler(b, SEGMENT, 0)
    if fault == "before_start":
        b.literals(100, text=True).bad_match(300, 8)
    elif fault == "offset_zero":
        b.filler(base + 1500).literals(5).bad_match(0, 20)
    elif fault == "offset_far":
        b.filler(base + 1500).literals(3).bad_match(5000, 10)
    heads = (b.rng.randrange(30, 300), b.rng.randrange(300, 2000))
    if head_first:
        b.filler(base + SEGMENT - 20)
        carry_head(b, base + SEGMENT, heads[0])
        closed_filler(b, base + 2 * SEGMENT, base + SEGMENT)
        copy_before_start(b)
        closed_filler(b, base + 3 * SEGMENT, base + 2 * SEGMENT)
    else:
        b.filler(base + SEGMENT)
        copy_before_start(b)
        floor_filler(b, base + 2 * SEGMENT - 20, base + SEGMENT)
        carry_head(b, base + 2 * SEGMENT, heads[1])
        closed_filler(b, base + 3 * SEGMENT, base + 2 * SEGMENT)
    floor_filler(b, base + 3 * SEGMENT + 1500, base + 3 * SEGMENT)

    first = base // SEGMENT
    order = "a head, then a copy before position 0" if head_first else \
        "a copy before position 0, then a head"
    stream = built_stream(name, tid, b, "%s flags segment %d; its successors take %s; the "
                          "next is clean" % (FAULTS[fault], first, order))
    if fault == "length_zero":
        set_descriptor(stream, 0, length=0)
    elif fault == "head_above_length":
        set_descriptor(stream, 0, head=SEGMENT + 1)
    stream.faulty = {first + 1, first + 2} | (set() if fault == "orphan" else {first})
    stream.send = list(range(first, len(stream.packets)))
    return stream


def chain_streams(case, seed):
    streams = []
    for fault in FAULTS:
        for head_first in (True, False):
            tid = len(streams)
            name = "%s_%s" % (fault, "head" if head_first else "copy")
            streams.append(case.add(chain_stream(name, tid, fault, head_first, seed + tid)))
    return streams


def error_chain():
    case = Case("error_chain", "Each error of a segment, followed by successors that take a "
                "head and a copy before position 0 from it, so that both are flagged in turn. "
                "Every stream is sent whole before the next, so no successor is a "
                "continuation.")
    for stream in chain_streams(case, 1300):
        case.send(stream, stream.send)
    return case


def error_chain_continued():
    case = Case("error_chain_continued", "Streams made as in error_chain, sent in turn with "
                "all twelve open, so that at 6 lanes most successors are continuations.")
    streams = chain_streams(case, 1320)
    for round_index in range(max(len(stream.send) for stream in streams)):
        for stream in streams:
            if round_index < len(stream.send):
                case.send(stream, [stream.send[round_index]])
    return case


def continued_head_copies():
    case = Case("continued_head_copies", "Twelve streams of three segments. Segment 1's "
                "head (H = 500 to 3500) comes from a match that follows 3896 literals, and six "
                "copies right after it read the head. The streams stay open and send their "
                "packets in turn, so at 6 lanes every packet 1 is a continuation.")
    streams = []
    for tid in range(12):
        b = Builder(LZ4, 1340 + tid)
        rng = b.rng
        head = rng.randrange(500, 3501)
        b.literals(3896)
        b.match(rng.randrange(1, 3001), SEGMENT - 3896 + head)
        for _ in range(6):
            length = rng.randrange(4, 17)
            spent = b.position - SEGMENT - head
            b.match(rng.randrange(spent + length, head // 2 + 1), length)
            b.literals(rng.randrange(1, 21))
        b.literals(2 * SEGMENT - 8 - b.position)
        b.match(rng.randrange(16, 200), 8)
        floor_filler(b, 2 * SEGMENT + 600, 2 * SEGMENT)
        streams.append(case.add(built_stream(
            "head_copies_%d" % tid, tid, b, "H = %d, then six copies of offset at most %d "
            "whose sources lie in the head" % (head, head // 2))))
    for k in (0, 1, 2):
        for stream in streams:
            case.send(stream, [k])
    return case


# The seed and the two shares make two closing reads ready while 16 ops are in flight,
# which few inputs reach.
BUSY_SEED = 10120
LONG_SHARE = 0.02
PREDECESSOR_SHARE = 0.05


def busy_stream(name, tid, seed, size):
    b = Builder(LZ4, seed)
    rng = b.rng
    b.literals(300, text=True)
    while b.position < size:
        b.literals(rng.randrange(1, 12), text=True)
        within = b.position % SEGMENT
        if rng.random() < LONG_SHARE:
            b.match(rng.randrange(16, 301), rng.randrange(3000, 9001))
        elif b.position > SEGMENT and within < SEGMENT - 1 and rng.random() < PREDECESSOR_SHARE:
            b.match(rng.randrange(within + 1, SEGMENT + 1), rng.choice((4, 5, 6, 8, 11, 16)))
        else:
            b.match(rng.randrange(1, min(SEGMENT, b.position) + 1), rng.choice((4, 5, 6, 8, 11, 16)))
    return built_stream(name, tid, b, "short copies, one in twenty into the predecessor, and "
                        "long matches (3000 to 9000 bytes, offsets 16 to 300)")


def resolver_load():
    case = Case("resolver_load", "Six LZ4 streams of 25 to 70 KB interleaved at packet "
                "boundaries: many short copies into the predecessor and long matches of short "
                "offset across segment ends, so that many heads are whole segments.")
    rng = random.Random(BUSY_SEED)
    streams = []
    for tid in range(6):
        size = rng.randrange(25_000, 70_000)
        streams.append(case.add(busy_stream("busy_%d" % tid, tid, BUSY_SEED + tid, size)))
    interleave(case, streams, BUSY_SEED)
    return case


CASES = {
    "error_chain": error_chain,
    "error_chain_continued": error_chain_continued,
    "continued_head_copies": continued_head_copies,
    "resolver_load": resolver_load,
}
