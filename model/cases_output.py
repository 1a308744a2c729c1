# Directed cases for the output order, the descriptor checks and the drain rate
from . import columns
from .casefiles import Case, input_beats, staged_in_place
from .cases import built_stream, column_stream, round_robin, set_descriptor
from .directed import Builder
from .writer import LZ4, SEGMENT, SNAPPY


def staged_max(case):
    return sum(int(staged_in_place(stream.packets[k].descriptor)) for stream, k in case.schedule)


def first_packet_hold():
    case = Case("first_packet_hold", "One segment of 2000 bytes with first and last set, then "
                "after a pause of the input a first packet on the same stream number, which "
                "must wait until the older segment has left.")
    old = case.add(column_stream("old", 3, LZ4, columns.mixed(1300, 2000),
                                 "one packet with first and last, L = 2000 (63 beats)"))
    new = case.add(column_stream("new", 3, LZ4, columns.mixed(1301, 1500),
                                 "a first packet on the same stream number"))
    case.send(old)
    case.extra_figures["pause_beat"] = len(input_beats(old.tid, old.packets[0]))
    case.send(new)
    return case


def short_segment_flag():
    case = Case("short_segment_flag", "L below 4096 on a first segment without last, in each "
                "format, each followed by a first packet on its stream number, which releases "
                "it as the stream's last.")
    held = []
    after = []
    for tid, fmt, length in ((6, LZ4, 3000), (7, SNAPPY, 4095)):
        b = Builder(fmt, 1300 + tid)
        b.filler(length - 8)
        stream = built_stream("short_%s" % fmt, tid, b, "L = %d with first set and last "
                              "clear" % length)
        stream.faulty = {0}
        set_descriptor(stream, 0, last=False)
        held.append(case.add(stream))
        b = Builder(fmt, 1310 + tid)
        b.filler(1500)
        after.append(case.add(built_stream("after_%s" % fmt, tid, b, "the new stream on the "
                                           "same stream number")))
    for stream in held + after:
        case.send(stream)
    return case


def carried_head(seed, head, literal_count):
    """A carried match gives the last segment a head of the given length, and one literal run
    closes the stream."""
    b = Builder(LZ4, seed)
    b.filler(SEGMENT - 20).literals(4).match(300, 16 + head)
    b.literals(literal_count - 8)
    return b


def head_edge(name, tid, seed, over):
    """Last segment whose head is over the head condition by one, or exactly at it."""
    trial = built_stream(name, tid, carried_head(seed, 1000, 3000), "")
    packet = trial.packets[1].descriptor.packet
    head = SEGMENT - packet + over
    stream = built_stream(name, tid, carried_head(seed, head, 3000), "H = 4096 - P + F%s "
                          "in the last segment, with inplace set" % (" + 1" if over else ""))
    descriptor = stream.packets[1].descriptor
    if descriptor.packet != packet or descriptor.prefix != 0 or descriptor.head != head:
        raise ValueError("%s: P %d F %d H %d" % (name, descriptor.packet, descriptor.prefix,
                                                 descriptor.head))
    set_descriptor(stream, 1, inplace=True)
    return stream


def inplace_head():
    case = Case("inplace_head", "Packets with inplace set, some against the head condition "
                "H <= 4096 - (P - F), which must be streamed or staged whole, and some that "
                "meet it only just, which must be staged in place.")
    streams = []

    b = Builder(LZ4, 1320)
    b.filler(SEGMENT - 20).literals(4).match(500, 16 + 100)
    b.literals(10_000)
    example = built_stream("carried_match", 2, b, "a carried match of 100 bytes, then 10,000 "
                           "incompressible bytes: segment 1 has P = 4037, F = 0, H = 100 and "
                           "inplace set")
    descriptor = example.packets[1].descriptor
    if (descriptor.packet, descriptor.prefix, descriptor.head) != (4037, 0, 100):
        raise ValueError("carried_match: P %d F %d H %d" % (descriptor.packet, descriptor.prefix,
                                                            descriptor.head))
    set_descriptor(example, 1, inplace=True)
    streams.append(case.add(example))

    streams.append(case.add(head_edge("over_by_one", 4, 1321, 1)))
    streams.append(case.add(head_edge("at_limit", 5, 1322, 0)))

    b = Builder(LZ4, 1323)
    b.filler(SEGMENT - 300).literals(300 + 2000).match(1000, 12)
    b.filler(SEGMENT + 3000)
    carry = built_stream("literal_carry", 6, b, "a literal run carries R = 2000 into the last "
                         "segment, whose head condition holds only with F counted")
    descriptor = carry.packets[1].descriptor
    if not (descriptor.inplace and descriptor.head > SEGMENT - descriptor.packet
            and staged_in_place(descriptor)):
        raise ValueError("literal_carry: P %d F %d H %d inplace %d" % (
            descriptor.packet, descriptor.prefix, descriptor.head, descriptor.inplace))
    streams.append(case.add(carry))

    round_robin(case, streams)
    case.extra_figures["staged_max"] = staged_max(case)
    return case


def output_stall():
    case = Case("output_stall", "Three streams of full segments interleaved at packet "
                "boundaries; the bench stalls the output near the end of stream 3's segments "
                "while the next ones resolve.")
    streams = []
    for tid, fmt, seed in ((3, LZ4, 1330), (1, SNAPPY, 1331), (2, LZ4, 1332)):
        data = columns.mixed(seed, 8 * SEGMENT)
        streams.append(case.add(column_stream("full_%d" % tid, tid, fmt, data,
                                              "eight full segments")))
    round_robin(case, streams)
    return case


def output_stall_late():
    case = Case("output_stall_late", "Stream 3's full segments, each followed by a short "
                "stream of one segment on another number, which the bench holds at the input "
                "until the output stalls near the end of stream 3's segment before it, so that "
                "it resolves while an engine still holds that segment's last beats.")
    ahead = case.add(column_stream("ahead", 3, LZ4, columns.mixed(1335, 9 * SEGMENT),
                                   "nine full segments"))
    case.send(ahead, [0])
    for k, tid in enumerate((0, 1, 2, 4, 5, 6, 7, 8)):
        fmt = (LZ4, SNAPPY)[k % 2]
        late = case.add(column_stream("late_%d" % tid, tid, fmt, columns.mixed(1350 + tid, 700),
                                      "one segment, sent after segment %d of stream 3" % (k + 1)))
        case.send(ahead, [k + 1])
        case.send(late)
    return case


def drain_single():
    case = Case("drain_single", "One stream of one full segment with last set, for the drain "
                "rate of one engine.")
    case.send(case.add(column_stream("full", 0, LZ4, columns.mixed(1340, SEGMENT),
                                     "one full segment")))
    return case


def drain_pair():
    case = Case("drain_pair", "Two streams of one full segment each with last set, for the "
                "drain rate of both engines.")
    for tid, fmt in ((0, LZ4), (1, SNAPPY)):
        case.send(case.add(column_stream("full_%d" % tid, tid, fmt,
                                         columns.mixed(1341 + tid, SEGMENT), "one full segment")))
    return case


CASES = {
    "first_packet_hold": first_packet_hold,
    "short_segment_flag": short_segment_flag,
    "inplace_head": inplace_head,
    "output_stall": output_stall,
    "output_stall_late": output_stall_late,
    "drain_single": drain_single,
    "drain_pair": drain_pair,
}
