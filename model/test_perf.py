# Unit tests of the performance model's case reader and a short run
import copy
import dataclasses
import unittest

from . import perf, perfcase, segment
from .writer import SEGMENT

WORKLOAD = "tests/cases/workload"
EIGHT_STREAMS = "tests/cases/eight_streams"


def rebuild(packet):
    """A first segment's bytes from its commands and payload."""
    bank = bytearray(SEGMENT)
    for command in packet.commands:
        start = command.destination - command.literals
        bank[start:command.destination] = packet.payload[command.literal_start:
                                                         command.literal_start + command.literals]
        for step in range(command.length):
            bank[command.destination + step] = bank[command.destination + step - command.offset]
    return bytes(bank[:packet.descriptor.length])


def closed(packets):
    """The packets with each stream's last one marked last, so that a run can end."""
    out = [copy.copy(packet) for packet in packets]
    seen = set()
    for packet in reversed(out):
        if packet.tid not in seen:
            seen.add(packet.tid)
            packet.descriptor = dataclasses.replace(packet.descriptor, last=True)
    return out


class CaseReader(unittest.TestCase):
    def test_commands_cover_every_segment(self):
        for folder in (WORKLOAD, EIGHT_STREAMS):
            packets = perfcase.read_packets(folder)
            self.assertEqual(perfcase.check(packets), [], folder)

    def test_first_segments_match_the_reference_decoder(self):
        packets = perfcase.read_packets(WORKLOAD)
        firsts = [packet for packet in packets if packet.descriptor.first]
        self.assertEqual(len(firsts), 4)
        for packet in firsts:
            reference = segment.decode_alone(packet.payload, packet.descriptor, packet.fmt, True)
            self.assertEqual(rebuild(packet), bytes(reference.bank[:packet.descriptor.length]))

    def test_workload_statistics(self):
        figures = perfcase.case_figures(perfcase.read_packets(WORKLOAD))
        self.assertEqual((figures["segments"], figures["decoded_bytes"], figures["compressed_bytes"]),
                         (98, 390500, 193089))


class Model(unittest.TestCase):
    def test_unknown_parameter(self):
        with self.assertRaises(ValueError):
            perf.make_config("rtl", ["no_such_parameter=1"])

    def test_short_run_ends(self):
        packets = closed(perfcase.read_packets(WORKLOAD)[:8])
        for preset in ("rtl", "revision"):
            model = perf.Model(packets, perf.make_config(preset)).run()
            figures = model.figures()
            self.assertEqual(model.finished, len(packets), preset)
            self.assertGreater(figures["lane_bytes_per_cycle"], 0.2, preset)
            self.assertLess(figures["lane_bytes_per_cycle"], 8.0, preset)


if __name__ == "__main__":
    unittest.main()
