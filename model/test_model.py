# Unit tests of the codecs, the writer and the segment decoder
import ctypes
import ctypes.util
import random
import unittest

from . import cases, columns, lz4, segment, snappy, writer
from .casefiles import Outcome, expect_word, input_word
from .directed import Builder
from .writer import LZ4, SEGMENT, SNAPPY


def sample(seed, size):
    return columns.mixed(seed, size)


class Codecs(unittest.TestCase):
    def test_round_trip(self):
        for size in (1, 5, 12, 13, 17, 100, 4096, 4097, 30_000):
            data = sample(size, size)
            self.assertEqual(lz4.decompress(lz4.compress(data)), data)
            self.assertEqual(snappy.decompress(snappy.compress(data)), data)

    def test_window_and_end_rules(self):
        data = sample(3, 40_000)
        tokens = lz4.parse(lz4.compress(data))
        self.assertTrue(all(1 <= token.offset <= 4096 for token in tokens if token.length))
        self.assertEqual(tokens[-1].length, 0)
        self.assertGreaterEqual(tokens[-1].literals, lz4.LAST_LITERALS)
        self.assertLessEqual(tokens[-2].position + tokens[-2].literals, len(data) - lz4.MATCH_FINISH)
        tokens = snappy.parse(snappy.compress(data))
        self.assertTrue(all(1 <= token.offset <= 4096 for token in tokens if token.length))

    def test_ratio(self):
        data = cases.workload_data(100, 60_000, cases.WORKLOAD_COLUMNS[2][2])
        self.assertGreater(len(data) / len(lz4.compress(data)), 1.8)

    def test_snappy_tags(self):
        stream = snappy.encode([(b"abcd", 4, 8), (b"", 3000, 64), (b"x" * 70, None, 0)])
        self.assertEqual(stream[:2], bytes((0x92, 0x01)))
        self.assertEqual(stream[2:7], b"\x0cabcd")
        self.assertEqual(stream[7:9], bytes((0x11, 4)))
        self.assertEqual(stream[9:12], bytes((0xFE, 3000 & 0xFF, 3000 >> 8)))
        self.assertEqual(stream[12:14], bytes((0xF0, 69)))

    def test_against_system_lz4(self):
        name = ctypes.util.find_library("lz4")
        if name is None:
            self.skipTest("liblz4 is not installed, so the cross-check did not run")
        library = ctypes.CDLL(name)
        for seed in range(3):
            data = sample(seed, 20_000)
            stream = lz4.compress(data)
            out = ctypes.create_string_buffer(len(data))
            count = library.LZ4_decompress_safe(stream, out, len(stream), len(data))
            self.assertEqual(count, len(data))
            self.assertEqual(out.raw, data)


def staged_overrun(packet, fmt):
    """Decode a staged packet in its bank, reading body bytes only when needed.

    Returns True when a write lands on a body byte not yet read. The head is written
    first, since the resolver may fill it before the decoder starts.
    """
    descriptor = packet.descriptor
    payload = packet.payload
    base = SEGMENT - descriptor.packet
    unread = bytearray(SEGMENT)
    for index in range(descriptor.prefix, descriptor.packet):
        unread[base + index] = 1
    state = {"next": descriptor.prefix, "overrun": False, "position": descriptor.head}

    def take(count=1):
        start = state["next"]
        for index in range(start, start + count):
            unread[base + index] = 0
        state["next"] += count
        return payload[start:start + count]

    def write(position):
        if unread[position]:
            state["overrun"] = True

    for position in range(descriptor.head):
        write(position)
    length = descriptor.length
    while state["next"] < descriptor.packet and state["position"] < length:
        if fmt == LZ4:
            token = take()[0]
            count = token >> 4
            if count == 15:
                while True:
                    extra = take()[0]
                    count += extra
                    if extra != 255:
                        break
            for _ in range(min(count, length - state["position"])):
                take()
                write(state["position"])
                state["position"] += 1
            if state["next"] >= descriptor.packet or state["position"] >= length:
                break
            take(2)
            match = token & 15
            if match == 15:
                while True:
                    extra = take()[0]
                    match += extra
                    if extra != 255:
                        break
            match += 4
        else:
            tag = take()[0]
            if tag & 3 == 0:
                count = (tag >> 2) + 1
                if count > 60:
                    count = int.from_bytes(take(count - 60), "little") + 1
                for _ in range(min(count, length - state["position"])):
                    take()
                    write(state["position"])
                    state["position"] += 1
                continue
            take((1, 2, 4)[(tag & 3) - 1])
            match = ((tag >> 2) & 7) + 4 if tag & 3 == 1 else (tag >> 2) + 1
        for _ in range(min(match, length - state["position"])):
            write(state["position"])
            state["position"] += 1
    return state["overrun"]


class Writer(unittest.TestCase):
    def streams(self):
        rng = random.Random(5)
        for fmt in (LZ4, SNAPPY):
            for seed in range(4):
                data = sample(seed + 40, rng.randrange(100, 30_000))
                stream, packets = writer.write(data, fmt)
                yield fmt, data, stream, packets
        for case in (cases.formats(), cases.review()):
            for stream in case.streams:
                yield stream.fmt, stream.data, stream.stream, stream.packets

    def test_packets_cover_the_stream(self):
        for fmt, data, stream, packets in self.streams():
            self.assertEqual(b"".join(packet.payload for packet in packets), stream)
            self.assertEqual(sum(packet.descriptor.length for packet in packets), len(data))
            self.assertTrue(packets[0].descriptor.first and packets[-1].descriptor.last)
            for packet in packets:
                descriptor = packet.descriptor
                self.assertLessEqual(descriptor.head, descriptor.length)
                self.assertLessEqual(descriptor.prefix, descriptor.packet)
                self.assertEqual(descriptor.packet, len(packet.payload))

    def test_decode_resolve_and_continuation(self):
        for fmt, data, stream, packets in self.streams():
            segments = segment.decode_stream(packets, fmt)
            self.assertEqual(b"".join(item.data for item in segments), data)
            for item in segments:
                self.assertEqual(item.errors, [])
                if item.continuation_data is not None:
                    self.assertEqual(item.continuation_errors, [])
                    self.assertEqual(item.continuation_data, item.data)

    def test_inplace_rule_is_exact(self):
        staged = streamed = 0
        for fmt, data, stream, packets in self.streams():
            for packet in packets:
                if packet.descriptor.packet > SEGMENT:
                    self.assertFalse(packet.descriptor.inplace)
                    continue
                overrun = staged_overrun(packet, fmt)
                self.assertEqual(packet.descriptor.inplace, not overrun)
                staged += int(not overrun)
                streamed += int(overrun)
        self.assertGreater(staged, 0)
        self.assertGreater(streamed, 0)

    def test_overrun_found_on_a_bad_descriptor(self):
        data = b"A" * 3000 + b"B" * 500_000
        stream, packets = writer.write(data, LZ4)
        packet = packets[0]
        self.assertFalse(packet.descriptor.inplace)
        self.assertTrue(staged_overrun(packet, LZ4))

    def test_descriptor_word(self):
        descriptor = writer.Descriptor(4096, 4096, 4099, 16383, True, False, True)
        word = descriptor.word()
        self.assertEqual(word >> 57, 0)
        self.assertEqual(writer.Descriptor.from_word(word), descriptor)

    def test_edges(self):
        stream = next(item for item in cases.formats().streams if item.name == "edges_lz4")
        found = [(packet.descriptor.head, packet.descriptor.prefix, packet.carried_literals)
                 for packet in stream.packets]
        self.assertIn((4096, 4098, 4095), found)
        self.assertIn((4096, 4099, 4096), found)
        self.assertIn((4096, 4096, 4094), found)


class Errors(unittest.TestCase):
    def test_faults_are_flagged(self):
        case = cases.errors()
        for stream in case.streams:
            segments = segment.decode_stream(stream.packets, stream.fmt, False)
            for k, item in enumerate(segments):
                if k in stream.faulty:
                    self.assertNotEqual(item.errors, [], "%s segment %d" % (stream.name, k))

    def test_bad_offsets(self):
        for fmt in (LZ4, SNAPPY):
            for offset in (0, 4097):
                b = Builder(fmt, 1)
                b.filler(SEGMENT + 100).literals(4).bad_match(offset, 8)
                data, stream = b.finish()
                packets = writer.cut(stream, fmt, len(data))
                segments = segment.decode_stream(packets, fmt, False)
                self.assertTrue(any("offset" in error for error in segments[1].errors))

    def test_offset_4096_is_legal(self):
        b = Builder(LZ4, 2)
        b.filler(SEGMENT - 10).literals(13).match(4096, 20).filler(2 * SEGMENT + 50, close=False)
        data, stream = b.finish()
        packets = writer.cut(stream, LZ4, len(data))
        segments = segment.decode_stream(packets, LZ4)
        self.assertEqual(b"".join(item.data for item in segments), data)
        self.assertEqual(segments[1].continuation_data, segments[1].data)


class CaseFiles(unittest.TestCase):
    def test_outcome_and_words(self):
        case = cases.limit()
        outcome = Outcome(case, 8)
        self.assertEqual(outcome.drops, 0)
        self.assertEqual(outcome.problems, [])
        six = Outcome(case, 6)
        self.assertEqual(six.drops, 8)
        self.assertEqual(len(six.outputs), 24)
        self.assertEqual(len("%X" % input_word(15, (1 << 64) - 1, 1, 0xFFFF, b"\xff" * 16)), 55)
        self.assertEqual(len("%X" % expect_word(2, 15, 3, 1, (1 << 32) - 1, b"\xff" * 32)), 76)

    def test_corrupt_packet_is_caught(self):
        case = cases.formats()
        stream = case.streams[0]
        packet = stream.packets[1]
        token = lz4.parse(packet.payload[packet.descriptor.prefix:])[0]
        index = packet.descriptor.prefix + token.literal_start
        payload = bytearray(packet.payload)
        payload[index] ^= 0x55
        packet.payload = bytes(payload)
        self.assertNotEqual(Outcome(case, 8).problems, [])

    def test_reopen_sets_the_last_bit(self):
        outcome = Outcome(cases.errors(), 8)
        reopened = [output for output in outcome.outputs if output.stream.name == "reopened"]
        self.assertEqual([output.last for output in reopened], [False, True])
        self.assertFalse(reopened[-1].flagged)


if __name__ == "__main__":
    unittest.main()
