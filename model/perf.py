# Cycle-level performance model of the block, run on a case folder's own input
import argparse
import dataclasses
import sys
from collections import deque

from .perfcase import check, read_packets
from .writer import SEGMENT

LINE = 16
NEVER = 1 << 60


@dataclasses.dataclass
class Config:
    lanes: int = 6
    lane_banks: int = 2

    # lane decode
    copy_bytes: int = 8
    copy_commands: int = 1
    mixed_cycle: bool = False
    history: int = 32
    short_listing: str = "floor"
    source_cache: int = 0
    command_queue: int = 4
    parse_commands: int = 1
    parse_latency: int = 3
    read_ahead_lines: int = 4
    body_queue: int = 0
    source_lines: int = 4
    assembly_lines: int = 2
    flush_idle: bool = True
    table_entries: int = 32
    read_latency: int = 2
    free_port: bool = False

    # staging and dispatch
    stage_gap: int = 2
    stage_credits: int = 4
    stage_latency: int = 3
    staging: str = "inplace"
    dispatch_cycles: int = 3
    whole_wait: int = 0
    place: str = "idle"
    switch: bool = False
    switch_cycles: int = 8
    sibling: bool = False
    patch_merge: bool = False
    patch_free: bool = False
    patch_hold: int = 0
    patch_hold_cycles: int = 64
    sibling_streamed: bool = False
    sibling_early: bool = True

    # resolver
    offers: str = "poll"
    offer_gap: int = 5
    watch_switch: int = 2
    offer_queue: int = 6
    offer_latency: int = 2
    issue_width: int = 1
    chain_entries: bool = False
    segment_issue: int = 1
    poll_chain: bool = False
    job_slots: int = 0
    ops_in_flight: int = 8
    reads: str = "half"
    return_depth: int = 4
    request_gap: int = 2
    join_writes: bool = False
    join_depth: int = 2
    join_wait: int = 0
    leg: int = 1
    forward_chunks: int = 9
    head_overhead: int = 9
    head_first: bool = True
    fence_idle: bool = False
    fence: bool = True

    # merger
    drain_engines: int = 2
    drain_latency: int = 4

    # rate and cycle limits
    max_cycles: int = 2_000_000


PRESETS = {
    # the frozen RTL
    "rtl": {},
    # performance run 01's prototypes, on the RTL of that record (offers four cycles apart)
    "proto_base": {"offer_gap": 4},
    "proto_fix1": {"offer_gap": 4, "reads": "any"},
    "proto_fix2": {"offer_gap": 4, "staging": "fifo"},
    "proto_fix12": {"offer_gap": 4, "reads": "any", "staging": "fifo"},
    "proto_fix123": {"offer_gap": 4, "reads": "any", "staging": "fifo", "offers": "push",
                     "offer_queue": 6, "ops_in_flight": 16, "return_depth": 16,
                     "join_writes": True},
}


def parse_value(text):
    if text in ("true", "True", "yes"):
        return True
    if text in ("false", "False", "no"):
        return False
    try:
        return int(text)
    except ValueError:
        return text


def make_config(preset="rtl", overrides=()):
    values = dict(PRESETS[preset]) if preset in PRESETS else dict(REVISION if preset == "revision" else {})
    if preset not in PRESETS and preset != "revision":
        raise ValueError("unknown preset %s" % preset)
    fields = {field.name for field in dataclasses.fields(Config)}
    for item in overrides:
        name, _, value = item.partition("=")
        if name not in fields:
            raise ValueError("unknown parameter %s" % name)
        values[name] = parse_value(value)
    return Config(**values)


# Segments and their banks

class Segment:
    def __init__(self, packet, stream_key):
        self.packet = packet
        self.descriptor = packet.descriptor
        self.stream = stream_key
        self.index = packet.index
        self.first = packet.descriptor.first
        self.last = packet.descriptor.last
        self.head = min(packet.descriptor.head, packet.descriptor.length)
        self.length = packet.descriptor.length
        self.predecessor = None
        self.successor = None
        self.lane = None
        self.bank = None
        self.body_bank = None
        self.continuation = False
        self.staged = False
        self.placed = NEVER
        self.decode_start = NEVER
        self.done = NEVER
        self.resolved = NEVER
        self.drained = NEVER
        self.sealed = False
        self.head_done = False
        self.head_started = False
        self.marker_taken = False
        self.fence_pending = False
        self.fence_done = False
        self.resolver_wrote = False
        self.prefix_seen = False
        self.stall_cycles = 0
        self.decode_cycles = 0
        self.listed = 0
        self.decoder = None
        self.draining = False
        self.released = False
        self.handed_over = False
        self.suspended = False
        self.sibling = False
        self.stage_lines = 0
        self.late_stalls = 0
        self.head_done_at = NEVER
        self.fifo = False


class Bank:
    def __init__(self, lane, number):
        self.lane = lane
        self.number = number
        self.segment = None
        self.busy = False
        self.hold = 0
        self.stage_writes = deque()
        self.busy_cycles = 0


# Requests to a lane from the resolver, performed in order

class Request:
    __slots__ = ("kind", "bank", "line", "whole", "op", "ready", "retire", "segment")

    def __init__(self, kind, bank, line, whole, op, ready, retire=None, segment=None):
        self.kind = kind
        self.bank = bank
        self.line = line
        self.whole = whole
        self.op = op
        self.ready = ready
        self.retire = retire
        self.segment = segment


class Item:
    """A listed copy or an end marker in a lane's table."""
    __slots__ = ("segment", "marker", "destination", "end", "offset", "length", "taken",
                 "retired", "ready_at", "pushed")

    def __init__(self, segment, marker, destination=0, end=0, offset=0, length=0):
        self.segment = segment
        self.marker = marker
        self.destination = destination
        self.end = end
        self.offset = offset
        self.length = length
        self.taken = False
        self.retired = False
        self.ready_at = NEVER
        self.pushed = False


class Lane:
    def __init__(self, model, number):
        self.model = model
        self.config = model.config
        self.number = number
        self.banks = [Bank(self, number) for number in range(self.config.lane_banks)]
        self.busy = False
        self.requests = deque()
        self.table = deque()
        self.offer_index = 0
        self.last_take = -NEVER
        self.last_request = -NEVER
        self.stage_input = deque()
        self.stage_next = 0
        self.drain_reads = {number: deque() for number in range(self.config.lane_banks)}
        self.decoder = None
        self.pending = deque()

    # placement of a segment

    def start(self, segment, bank_number, now):
        segment.lane = self
        segment.bank = bank_number
        if self.busy:
            self.pending.append(segment)
            return
        self.begin(segment, now)

    def begin(self, segment, now):
        segment.decode_start = min(segment.decode_start, now)
        self.busy = True
        self.decoder = segment.decoder or Decoder(self, segment, now)
        segment.decoder = self.decoder
        self.decoder.resume_at = now + (self.config.switch_cycles if segment.suspended else 0)
        segment.suspended = False

    def next_segment(self, now):
        self.decoder = None
        self.busy = False
        if self.pending:
            self.begin(self.pending.popleft(), now)

    def ready_pending(self, now):
        for segment in self.pending:
            predecessor = segment.predecessor
            if segment.first or predecessor is None or predecessor.resolved <= now:
                return segment
        return None

    def try_switch(self, now):
        # a decoder stalled on a full table moves to a held segment that can run
        decoder = self.decoder
        if not self.config.switch or decoder is None or not decoder.stalled or not self.pending:
            return
        if decoder.state != "run" or decoder.continuation:
            return
        ready = self.ready_pending(now)
        if ready is None:
            return
        if decoder.dirty or decoder.write_pending is not None:
            decoder.switching = True
            return
        self.pending.remove(ready)
        current = decoder.segment
        current.suspended = True
        self.pending.appendleft(current)
        self.model.switches += 1
        self.begin(ready, now)

    def table_count(self):
        return len(self.table)

    def step(self, now):
        config = self.config
        self.try_switch(now)
        decoder = self.decoder
        if decoder is not None:
            decoder.before_port(now)

        # bank ports
        use = self.model.port_use
        for bank in self.banks:
            decoding = decoder is not None and decoder.port_bank() is bank and decoder.state == "run"
            if bank.hold:
                bank.hold -= 1
                bank.busy_cycles += 1
                if decoding:
                    use["merge"] = use.get("merge", 0) + 1
                continue
            served = self.serve_resolver(bank, now)
            what = "resolver"
            if not served and bank.stage_writes:
                write = bank.stage_writes.popleft()
                write(now)
                served = True
                what = "staging"
            if not served and self.drain_reads[bank.number]:
                read = self.drain_reads[bank.number].popleft()
                read(now)
                served = True
                what = "drain"
            if (not served and decoder is not None and decoder.sibling and decoder.state == "run"
                    and bank is not decoder.port_bank() and bank.segment is decoder.segment.predecessor):
                served = decoder.port_other(now)
                what = "other"
            if decoder is not None and decoder.port_bank() is bank and (not served or config.free_port):
                if decoder.port(now) and not served:
                    served = True
                    what = decoder.port_kind
            if served:
                bank.busy_cycles += 1
            if decoding:
                key = what if served else "idle"
                use[key] = use.get(key, 0) + 1

        if decoder is not None:
            decoder.after_port(now)

    def serve_resolver(self, bank, now):
        if not self.requests:
            return False
        request = self.requests[0]
        if request.ready > now:
            return False
        if request.kind == "head_done":
            self.requests.popleft()
            request.segment.head_done = True
            request.segment.head_done_at = now
            if self.requests and self.requests[0].bank == bank.number and self.requests[0].ready <= now:
                return self.serve_resolver(bank, now)
            return False
        if request.bank != bank.number:
            return False
        self.requests.popleft()
        decoder = self.decoder
        if (request.kind == "write" and decoder is not None and decoder.port_bank() is bank
                and (self.config.patch_free or request.line in decoder.held
                     or self.config.patch_merge and request.line * LINE >= decoder.written)):
            # the patch joins the line still in the decoder's assembly and costs no port cycle
            self.model.merged_patches += 1
            if request.retire:
                for item in request.retire:
                    item.retired = True
                self.free_items()
            return self.serve_resolver(bank, now)
        if request.kind == "read":
            self.model.resolver.read_returned(request, now + 1 + self.config.leg)
        else:
            if not request.whole:
                bank.hold = 1
            if request.retire:
                for item in request.retire:
                    item.retired = True
                self.free_items()
        return True

    def free_items(self):
        while self.table and self.table[0].taken and (self.table[0].marker or self.table[0].retired):
            self.table.popleft()
            self.offer_index -= 1

    # items offered to the resolver

    def offer(self, now):
        """The oldest item not yet taken, if it may be offered."""
        if self.offer_index >= len(self.table):
            return None
        item = self.table[self.offer_index]
        if item.ready_at == NEVER:
            if item.marker or self.ready_item(item):
                item.ready_at = now
            else:
                return None
        return item

    def ready_item(self, item):
        # Lines in the patch side buffer count as written, since the lane answers reads of
        # them from the buffer; bytes still in the assembly do not.
        if self.config.patch_merge:
            return True
        decoder = self.decoder
        if decoder is None or decoder.segment is not item.segment:
            return True
        return item.end <= decoder.written

    def take(self, item, now):
        assert self.table[self.offer_index] is item
        item.taken = True
        self.offer_index += 1
        self.last_take = now
        self.free_items()


class Decoder:
    """A lane's parser, classifier and copy unit on one segment."""

    def __init__(self, lane, segment, now):
        self.lane = lane
        self.model = lane.model
        self.config = lane.config
        self.segment = segment
        packet = segment.packet
        self.commands = packet.commands
        self.body_start = packet.descriptor.prefix
        self.packet_length = len(packet.payload)
        self.continuation = segment.continuation
        self.sibling = segment.sibling
        self.other_queue = deque()
        self.first = segment.first
        self.bank = lane.banks[segment.bank]
        self.body_bank = lane.banks[segment.body_bank if segment.body_bank is not None else segment.bank]
        if segment.fifo:
            self.body_bank = None
        self.staged = segment.staged
        self.position = segment.head
        self.written = segment.head
        self.dirty = {}
        self.line_marks = {}
        self.write_pending = None
        self.flush = False
        self.progress_last = True
        # read-ahead
        self.loaded = self.body_start
        self.arrived = self.body_start if not self.staged else 0
        self.load_pending = deque()
        self.resume_at = now
        self.switching = False
        self.force_flush = False
        self.held = {}
        # parser and classifier
        self.parsed = 0
        self.parse_ready = now + self.config.parse_latency
        self.kinds = []
        self.history_floor = segment.head
        # copy unit
        self.current = 0
        self.phase = "start"
        self.left = 0
        self.bubble = 0
        self.literal_pointer = 0
        # source lines of bank-sourced matches
        self.source_queue = deque()
        self.source_cursor = 0
        self.source_ready = {}
        self.source_cache = deque()
        self.source_in_flight = 0
        self.source_ahead = {}
        self.state = "load" if self.continuation or self.sibling else "run"
        self.stalled = False

    def port_bank(self):
        return self.bank

    # which resources the copy unit has

    def line_of(self, position):
        return position // LINE

    def oldest_dirty(self):
        if self.dirty:
            return min(self.dirty)
        return None

    def body_line(self, index):
        """Bank line of packet byte index for a staged body."""
        return (SEGMENT - self.packet_length + index) // LINE

    def before_port(self, now):
        segment = self.segment
        config = self.config
        if now < self.resume_at:
            return
        if self.state == "load":
            if segment.head_done:
                self.state = "run"
            return

        # parser and classifier: commands once their bytes are in the read-ahead
        for _ in range(config.parse_commands):
            if not self.parse_one(now):
                break

    def parse_one(self, now):
        config = self.config
        if (self.parsed < len(self.commands) and now >= self.parse_ready
                and self.parsed < self.current + config.command_queue + 1):
            command = self.commands[self.parsed]
            need = command.need
            if need - command.literal_start > (self.config.read_ahead_lines - 1) * LINE:
                # a long literal run is copied while the parser waits for the match bytes
                need = command.literal_start
            if need <= self.available_bytes(now):
                kind = self.classify(command, now)
                if kind is not None:
                    self.kinds.append(kind)
                    self.parsed += 1
                    self.parse_ready = now + (1 if config.parse_commands == 1 else 0)
                    if kind == "bank":
                        self.queue_source(command, len(self.kinds) - 1)
                    return True
        return False

    def available_bytes(self, now):
        while self.load_pending and self.load_pending[0][0] <= now:
            self.arrived = max(self.arrived, self.load_pending.popleft()[1])
        if self.config.body_queue and not self.staged:
            # the parser sees only the ring; the queue's lines move up as lines free
            return min(self.arrived, (self.consumed() // LINE) * LINE + self.config.read_ahead_lines * LINE)
        return self.arrived

    def classify(self, command, now):
        config = self.config
        segment = self.segment
        if not command.length:
            return "none"
        source = command.destination - command.offset
        end = source + min(command.length, command.offset)
        if self.first:
            if source < 0:
                return "zero"
            return "history" if command.offset <= config.history else "bank"
        if self.continuation:
            return "history" if command.offset <= config.history else "bank"
        if self.sibling:
            # the predecessor is resolved in the lane's other bank and is read from there
            if source < 0:
                return "bank"
            return "history" if command.offset <= config.history else "bank"
        listed = False
        if source < 0:
            listed = True
        elif source < segment.head and not segment.head_done:
            listed = True
        elif self.live_hit(source, end):
            listed = True
        elif command.offset <= config.history and config.short_listing == "floor":
            listed = source < self.history_floor
        if not listed and command.offset <= config.history and source < self.history_floor:
            # bytes of a retired entry are right in the bank, not in the window, unless the
            # copy overlaps its own output
            if command.offset >= command.length:
                return "bank"
            listed = True
        if not listed:
            return "history" if command.offset <= config.history else "bank"
        lane = self.lane
        if lane.table_count() >= config.table_entries:
            self.stalled = True
            return None
        self.stalled = False
        item = Item(segment, False, command.destination, command.destination + command.length,
                    command.offset, command.length)
        lane.table.append(item)
        segment.listed += 1
        self.model.listed += 1
        self.history_floor = item.end
        return "list"

    def live_hit(self, source, end):
        for item in self.lane.table:
            if (not item.marker and item.segment is self.segment and not item.retired
                    and source < item.end and item.destination < end):
                return True
        return False

    def source_line(self, position):
        if self.continuation:
            # a continuation's window wraps: position p below 0 is bank position p + 4096
            return (position % SEGMENT) // LINE
        return position // LINE

    def queue_source(self, command, number):
        source = command.destination - command.offset
        end = source + min(command.length, command.offset)
        lines = []
        for position in range(source, end):
            line = self.source_line(position)
            # bytes that must be written before the line is read; none for the predecessor's
            need = max(position + 1, 0)
            if not lines or lines[-1][0] != line:
                lines.append([line, need])
            else:
                lines[-1][1] = need
        for line, need in lines:
            if self.sibling and line < 0:
                self.other_queue.append((number, line))
                continue
            self.source_queue.append((number, line, need))

    # port use by the decoder: line write, source read, read-ahead read

    def port(self, now):
        config = self.config
        self.port_kind = "write"
        if self.write_pending is not None:
            line, whole = self.write_pending
            self.write_pending = None
            self.dirty.pop(line, None)
            self.line_marks.pop(line, None)
            if not whole:
                self.bank.hold = 1
            self.update_written()
            return True
        if self.source_queue:
            number, line, end = self.source_queue[0]
            ahead = number == self.current or self.source_in_flight < config.source_lines
            if ahead and self.source_line_written(line, end):
                self.port_kind = "source"
                self.source_queue.popleft()
                if line in self.source_cache:
                    self.source_ready[(number, line)] = now
                    return self.port(now)
                if number != self.current:
                    self.source_in_flight += 1
                    self.source_ahead[number] = self.source_ahead.get(number, 0) + 1
                self.source_ready[(number, line)] = now + config.read_latency
                if config.source_cache:
                    self.source_cache.append(line)
                    while len(self.source_cache) > config.source_cache:
                        self.source_cache.popleft()
                return True
        if self.staged and self.body_bank is self.bank:
            self.port_kind = "read_ahead"
            return self.read_ahead(now)
        return False

    def port_other(self, now):
        if not self.other_queue:
            return False
        number, line = self.other_queue[0]
        if number != self.current and self.source_in_flight >= self.config.source_lines:
            return False
        self.other_queue.popleft()
        if number != self.current:
            self.source_in_flight += 1
            self.source_ahead[number] = self.source_ahead.get(number, 0) + 1
        self.source_ready[(number, line)] = now + self.config.read_latency
        return True

    def read_ahead(self, now):
        config = self.config
        if self.loaded >= self.packet_length:
            return False
        consumed = self.consumed()
        if self.loaded - (consumed // LINE) * LINE >= config.read_ahead_lines * LINE:
            return False
        line_end = (self.body_line(self.loaded) + 1) * LINE - (SEGMENT - self.packet_length)
        line_end = min(line_end, self.packet_length)
        if line_end > self.segment.stage_lines:
            return False
        self.loaded = line_end
        self.load_pending.append((now + config.read_latency, line_end))
        return True

    def consumed(self):
        if self.current >= len(self.commands):
            return self.packet_length
        if self.phase == "literal":
            return self.literal_pointer
        command = self.commands[self.current]
        if self.phase == "start":
            return command.literal_start
        if self.current + 1 < len(self.commands):
            return self.commands[self.current + 1].literal_start
        return command.need

    def source_line_written(self, line, end):
        if line < 0:
            return True
        if end <= self.written:
            return True
        if self.continuation and line >= self.line_of(self.position) + 1 and line * LINE >= self.segment.head:
            # a line of the predecessor above the current position
            return line > self.line_of(self.position) + 1
        return (line + 1) * LINE <= self.written or line * LINE + LINE <= self.segment.head

    def update_written(self):
        oldest = self.oldest_dirty()
        if oldest is None:
            self.written = self.position
        else:
            marks = self.line_marks.get(oldest, 0)
            self.written = oldest * LINE + first_clear(self.dirty[oldest], marks)

    def after_port(self, now):
        segment = self.segment
        config = self.config
        if self.state == "load" or now < self.resume_at:
            return
        if self.switching:
            self.plan_write(now, flush=True)
            if not self.dirty and self.write_pending is None:
                self.switching = False
            return
        if self.state == "finish":
            self.finish(now)
            return
        segment.decode_cycles += 1
        # other-bank read-ahead, and the streamed beats
        if self.staged and self.body_bank is not self.bank:
            self.read_ahead_other(now)
        produced = self.copy(now)
        if self.stalled and produced == 0:
            segment.stall_cycles += 1
            self.model.stall_cycles += 1
            if segment.predecessor is not None and segment.predecessor.resolved <= now:
                segment.late_stalls += 1
        self.progress_last = produced > 0
        self.plan_write(now)

    def read_ahead_other(self, now):
        # the body sits in the other bank, whose port serves the read-ahead ahead of staging
        bank = self.body_bank
        if bank is not None and bank.hold:
            return
        self.read_ahead(now)

    def copy(self, now):
        """One cycle of the copy unit; returns the bytes produced."""
        config = self.config
        budget = config.copy_bytes
        commands_left = config.copy_commands
        produced = 0
        space_end = self.space_end()
        reason = "done"
        while budget > 0 and self.current < len(self.commands):
            if self.current >= self.parsed:
                reason = "parse"
                break
            command = self.commands[self.current]
            if self.phase == "start":
                if self.bubble > 0:
                    self.bubble -= 1
                    reason = "bubble"
                    break
                self.phase = "literal" if command.literals else "match"
                self.literal_pointer = command.literal_start
                self.left = command.literals if command.literals else command.length
            kind = self.kinds[self.current]
            if self.phase == "literal":
                available = self.available_bytes(now) - self.literal_pointer
                room = space_end - self.position
                take = min(budget, self.left, max(available, 0), max(room, 0))
                if take <= 0:
                    reason = "space" if room <= 0 else "literal"
                    break
                self.put(self.position, take)
                self.position += take
                self.literal_pointer += take
                self.left -= take
                budget -= take
                produced += take
                if self.left:
                    break
                self.phase = "match"
                self.left = command.length
                if not config.mixed_cycle and kind not in ("list", "none"):
                    if command.length:
                        break
            if self.phase == "match":
                if kind in ("list", "none") or command.length == 0:
                    if kind == "list":
                        self.mark_listed(command)
                    self.position = command.destination + command.length
                    self.next_command(now)
                    if kind == "list" and produced == 0 and not config.mixed_cycle:
                        produced = -1
                        break
                    commands_left -= 1
                    if commands_left <= 0:
                        break
                    continue
                room = space_end - self.position
                if kind == "bank":
                    available = self.source_available(command, now)
                else:
                    available = self.left
                take = min(budget, self.left, max(available, 0), max(room, 0))
                if take <= 0:
                    reason = "space" if room <= 0 else "source"
                    if kind == "bank":
                        source = command.destination - command.offset + (command.length - self.left)
                        if source >= 0 and source // LINE >= self.line_of(self.written):
                            # the source is still in the assembly: write it out first
                            self.force_flush = True
                    break
                self.put(self.position, take)
                self.position += take
                self.left -= take
                budget -= take
                produced += take
                if self.left:
                    break
                self.next_command(now)
                commands_left -= 1
                if commands_left <= 0:
                    break
                # the next command's literals may fill the rest of this cycle
                if not config.mixed_cycle:
                    if self.current < self.parsed and self.commands[self.current].literals:
                        following = self.commands[self.current]
                        self.phase = "literal"
                        self.literal_pointer = following.literal_start
                        self.left = following.literals
                        available = self.available_bytes(now) - self.literal_pointer
                        room = space_end - self.position
                        take = min(budget, self.left, max(available, 0), max(room, 0))
                        if take > 0:
                            self.put(self.position, take)
                            self.position += take
                            self.literal_pointer += take
                            self.left -= take
                            produced += take
                            if not self.left:
                                self.phase = "match"
                                self.left = following.length
                    break
        if self.current >= len(self.commands) and self.phase == "start":
            self.state = "finish"
        if produced == 0:
            reasons = self.model.idle_reasons
            key = "table" if self.stalled else reason
            reasons[key] = reasons.get(key, 0) + 1
        if produced < 0:
            return 1
        return produced

    def next_command(self, now):
        self.current += 1
        # lines read ahead for the new head command leave the ring's read-ahead count
        self.source_in_flight -= self.source_ahead.pop(self.current, 0)
        self.phase = "start"
        if self.current >= self.parsed:
            self.bubble = 1

    def space_end(self):
        oldest = self.oldest_dirty()
        current = self.line_of(self.position)
        if oldest is None or oldest >= current:
            base = current
        else:
            base = oldest
        end = (base + self.config.assembly_lines) * LINE
        if self.write_pending is not None and self.write_pending[0] == base:
            end = (base + self.config.assembly_lines) * LINE
        return end

    def put(self, position, count):
        while count:
            line = position // LINE
            offset = position % LINE
            run = min(count, LINE - offset)
            self.dirty[line] = self.dirty.get(line, 0) | (((1 << run) - 1) << offset)
            position += run
            count -= run

    def mark_listed(self, command):
        # the listed bytes of the current line are marked so that the line goes out whole
        start = command.destination
        line = start // LINE
        end = min(command.destination + command.length, (line + 1) * LINE)
        if end > start:
            run = end - start
            self.line_marks[line] = self.line_marks.get(line, 0) | (((1 << run) - 1) << (start % LINE))
            self.dirty[line] = self.dirty.get(line, 0) | 0

    def source_available(self, command, now):
        done = command.length - self.left
        number = self.current
        available = 0
        while available < min(self.config.copy_bytes, self.left):
            # a copy longer than its offset repeats the bytes it has just written
            step = (done + available) % command.offset if command.length > command.offset else done + available
            position = command.destination - command.offset + step
            if step >= command.offset or (command.length > command.offset and done + available >= command.offset):
                available += 1
                continue
            ready = self.source_ready.get((number, self.source_line(position)))
            if ready is None or ready > now:
                break
            available += 1
        return available

    def plan_write(self, now, flush=False):
        if self.write_pending is not None:
            return
        if self.held and self.release_held(now, flush):
            return
        current = self.line_of(self.position)
        if self.force_flush:
            flush = True
            self.force_flush = False
        # Before a table stall the assembly is written out, so that the entries behind it
        # can be offered; flush_idle does the same on any cycle without progress.
        idle = not self.progress_last and (self.config.flush_idle or self.stalled)
        flush = flush or self.state == "finish" or (idle and self.waiting_item())
        candidates = [line for line in self.dirty if line < current or (flush and line == current)]
        if not candidates:
            return
        line = min(candidates)
        config = self.config
        if (config.patch_hold and not flush and self.state == "run" and self.segment.head_done
                and len(self.held) < config.patch_hold and self.awaits_patch(line)):
            # the line waits in the side buffer for the resolver's patches, then goes out whole
            self.held[line] = (now, self.dirty.pop(line), self.line_marks.pop(line, 0))
            self.update_written()
            return
        mask = self.dirty[line] | self.line_marks.get(line, 0)
        whole = mask == 0xFFFF
        if self.dirty[line] == 0 and not whole:
            self.dirty.pop(line)
            self.line_marks.pop(line, None)
            self.update_written()
            return
        self.write_pending = (line, whole)
        self.model.line_writes += 1
        if not whole:
            self.model.masked_writes += 1

    def awaits_patch(self, line):
        start = line * LINE
        for item in self.lane.table:
            if (not item.marker and item.segment is self.segment and not item.retired
                    and item.destination < start + LINE and item.end > start):
                return True
        return False

    def release_held(self, now, flush):
        for line in sorted(self.held):
            since, dirty, marks = self.held[line]
            patched = not self.awaits_patch(line)
            if patched or flush or self.state != "run" or now - since >= self.config.patch_hold_cycles:
                del self.held[line]
                whole = patched or (dirty | marks) == 0xFFFF
                self.write_pending = (line, whole)
                self.model.line_writes += 1
                if not whole:
                    self.model.masked_writes += 1
                return True
        return False

    def waiting_item(self):
        lane = self.lane
        if lane.offer_index >= len(lane.table):
            return False
        item = lane.table[lane.offer_index]
        return not item.marker and item.segment is self.segment and item.end > self.written

    def finish(self, now):
        if self.dirty or self.held or self.write_pending is not None:
            self.plan_write(now)
            return
        # the end marker joins the table; the done report goes to the top
        lane = self.lane
        if lane.table_count() >= self.config.table_entries:
            self.segment.stall_cycles += 1
            return
        self.written = SEGMENT
        lane.table.append(Item(self.segment, True))
        self.segment.done = now
        self.model.segment_done(self.segment, now)
        lane.next_segment(now)


def first_clear(dirty, marks):
    for bit in range(LINE):
        if not (dirty | marks) >> bit & 1:
            return bit
    return LINE


class Op:
    __slots__ = ("reads", "returned", "write", "issued", "aligned", "segment", "retire", "fence",
                 "head_done")

    def __init__(self, segment):
        self.reads = []
        self.returned = 0
        self.write = None
        self.issued = NEVER
        self.aligned = NEVER
        self.segment = segment
        self.retire = []
        self.fence = False
        self.head_done = False


class Job:
    """A head fill, a listed entry, or a fence, as a list of ops issued in order."""

    def __init__(self, segment, ops, item=None, lane=None, start=0):
        self.segment = segment
        self.ops = deque(ops)
        self.item = item
        self.lane = lane
        self.start = start


class Resolver:
    def __init__(self, model):
        self.model = model
        self.config = model.config
        self.jobs = []
        self.in_flight = deque()
        self.pending_reads = {0: [], 1: []}
        self.write_queue = deque()
        self.watch = None
        self.watch_ready = 0
        self.watch_candidate = None
        self.pushed = {}
        self.push_rotate = 0
        self.ops_issued = 0
        self.chunks = 0
        self.reads_issued = 0
        self.idle_cycles = 0
        self.bytes = 0
        self.head_queue = deque()
        self.recent = deque(maxlen=self.config.forward_chunks)
        self.mirror = None
        self.channel_free = {}

    def channel(self, lane):
        if self.config.reads == "any":
            return lane
        return 0 if lane < (self.config.lanes + 1) // 2 else 1

    def read_ok(self, lane_number):
        channel = self.channel(lane_number)
        pending = self.pending_reads.setdefault(channel, [])
        if len(pending) >= self.config.return_depth:
            return False
        if self.config.reads == "shared":
            return True
        return not pending or all(lane == lane_number for lane in pending)

    def read_returned(self, request, when):
        if self.config.reads == "shared":
            # lanes of one half share the half's return channel, one line a cycle, and a
            # lane holds its line until the channel is free
            channel = self.channel(request.segment)
            when = max(when, self.channel_free.get(channel, 0))
            self.channel_free[channel] = when + 1
        self.model.events.append((when, self.return_read, (request,)))

    def return_read(self, request, now):
        op = request.op
        op.returned += 1
        channel = self.channel(request.segment)
        pending = self.pending_reads[channel]
        pending.remove(request.segment)

    # work arriving

    def segment_ready(self, segment):
        self.head_queue.append(segment)

    def step(self, now):
        config = self.config
        model = self.model
        lanes = model.lanes

        # alignment and write requests, in op order
        while self.in_flight:
            op = self.in_flight[0]
            if op.aligned == NEVER:
                if op.returned < len(op.reads) or op.issued + 2 > now:
                    break
                op.aligned = now
            if op.aligned + 1 > now:
                break
            if op.write is not None and not self.send_write(op, now):
                break
            self.in_flight.popleft()
            if op.fence:
                model.events.append((now + 2 + 2 * config.leg, self.fence_done, (op.segment,)))
        self.send_joined(now)

        # new jobs
        self.start_jobs(now)

        # issue
        issued = 0
        blocked = set()
        per_segment = {}
        for job in list(self.jobs):
            while job.ops and issued < config.issue_width:
                # a segment's ops issue in order, up to segment_issue of them a cycle
                if job.segment in blocked or job.start > now:
                    break
                if per_segment.get(job.segment, 0) >= config.segment_issue:
                    break
                op = job.ops[0]
                if len(self.in_flight) >= config.ops_in_flight or not self.can_issue(op, now):
                    break
                job.ops.popleft()
                self.issue(op, now)
                issued += 1
                per_segment[job.segment] = per_segment.get(job.segment, 0) + 1
            if job.ops:
                blocked.add(job.segment)
            else:
                self.jobs.remove(job)
        if issued == 0:
            self.idle_cycles += 1

    def can_issue(self, op, now):
        lanes = self.model.lanes
        if op.fence and any(waiting.op.segment is op.segment for waiting in self.write_queue):
            return False
        targets = set()
        for lane_number, bank, line in op.reads:
            if not self.read_ok(lane_number):
                return False
            lane = lanes[lane_number]
            if now - lane.last_request < self.config.request_gap or len(lane.requests) >= 2:
                return False
            if lane_number in targets:
                return False
            targets.add(lane_number)
        if op.head_done:
            lane = op.segment.lane
            if now - lane.last_request < self.config.request_gap:
                return False
        return True

    def issue(self, op, now):
        config = self.config
        op.issued = now
        self.ops_issued += 1
        for lane_number, bank, line in op.reads:
            lane = self.model.lanes[lane_number]
            lane.last_request = now
            lane.requests.append(Request("read", bank, line, True, op, now + config.leg + 1, segment=lane_number))
            self.pending_reads[self.channel(lane_number)].append(lane_number)
            self.reads_issued += 1
        if op.write is not None:
            self.chunks += 1
        if op.head_done:
            lane = op.segment.lane
            lane.last_request = now
        self.in_flight.append(op)

    def send_write(self, op, now):
        config = self.config
        lane_number, bank, line, whole = op.write
        lane = self.model.lanes[lane_number]
        if config.join_writes:
            for waiting in self.write_queue:
                if waiting.op.write[:3] == op.write[:3] and not op.head_done and not waiting.op.head_done:
                    waiting.retire.extend(op.retire)
                    waiting.whole = waiting.whole or whole
                    return True
            if len(self.write_queue) < config.join_depth:
                self.write_queue.append(Request("write", bank, line, whole, op, now, list(op.retire)))
                return True
            return False
        if now - lane.last_request < config.request_gap or len(lane.requests) >= 2:
            return False
        lane.last_request = now
        kind = "head_done" if op.head_done else "write"
        lane.requests.append(Request(kind, bank, line, whole, op, now + config.leg + 1, list(op.retire),
                                     op.segment))
        return True

    def send_joined(self, now):
        config = self.config
        if not self.write_queue:
            return
        request = self.write_queue[0]
        # a line is held for later chunks of the same line while the buffer has room
        if (len(self.write_queue) < config.join_depth and now - request.ready < config.join_wait
                and not request.op.head_done and not self.segment_closing(request.op.segment)):
            return
        lane_number = request.op.write[0]
        lane = self.model.lanes[lane_number]
        if now - lane.last_request < config.request_gap or len(lane.requests) >= 2:
            return
        self.write_queue.popleft()
        lane.last_request = now
        request.kind = "head_done" if request.op.head_done else "write"
        request.segment = request.op.segment
        request.ready = now + config.leg + 1
        lane.requests.append(request)

    def segment_closing(self, segment):
        return segment.marker_taken

    def fence_done(self, segment, now):
        segment.fence_done = True
        self.model.check_resolved(segment, now)

    # jobs

    def start_jobs(self, now):
        config = self.config
        self.jobs = [job for job in self.jobs if job.ops]
        busy_segments = {job.segment for job in self.jobs}
        slots = config.job_slots or config.issue_width
        chaining = config.poll_chain or config.chain_entries
        active = [job for job in self.jobs if len(job.ops) > (1 if chaining else 0)]
        if len(active) >= slots:
            return
        # fences of segments whose marker has been taken
        for segment in list(self.model.fence_wait):
            if segment in busy_segments:
                continue
            # attempt 1's resolver: a closing read only from an idle resolver with nothing in flight
            if config.fence_idle and (self.jobs or self.in_flight or self.write_queue):
                continue
            self.model.fence_wait.remove(segment)
            if segment.resolver_wrote and config.fence:
                op = Op(segment)
                op.reads = [(segment.lane.number, segment.bank, 0)]
                op.fence = True
                self.jobs.append(Job(segment, [op], start=now))
            else:
                self.model.events.append((now + 1, self.fence_done, (segment,)))
            return
        if config.offers != "poll" and config.head_first and self.start_head(now, busy_segments):
            return
        # entries
        if config.offers == "poll":
            job = self.poll_entry(now, busy_segments)
        else:
            # the next entry of a segment may start while the previous one issues its last op
            chained = {job.segment for job in self.jobs if len(job.ops) > 1 or not config.chain_entries}
            job = self.pushed_entry(now, chained)
        if job is not None:
            if job.ops:
                self.jobs.append(job)
            return
        # heads
        for segment in list(self.head_queue):
            if segment in busy_segments:
                continue
            if not segment.prefix_seen:
                continue
            self.head_queue.remove(segment)
            self.jobs.append(self.head_job(segment, now))
            return

    def start_head(self, now, busy_segments):
        for segment in list(self.head_queue):
            if segment in busy_segments or not segment.prefix_seen:
                continue
            self.head_queue.remove(segment)
            self.jobs.append(self.head_job(segment, now))
            return True
        return False

    def usable(self, item):
        segment = item.segment
        return segment.head_done and segment.head_started and (not item.marker or segment.done <= self.model.now)

    def poll_entry(self, now, busy_segments):
        config = self.config
        lanes = self.model.lanes
        # The next entry is taken in the cycle in which the current copy issues its last op.
        if any(job.item is not None and len(job.ops) > (1 if config.poll_chain else 0) for job in self.jobs):
            return None
        order = []
        if self.watch is not None:
            order.append(self.watch)
        start = (self.watch or 0) + 1
        for k in range(config.lanes):
            number = (start + k) % config.lanes
            if number != self.watch:
                order.append(number)
        for lane in lanes:
            lane.offer(now)
        for number in order:
            lane = lanes[number]
            if now - lane.last_take < config.offer_gap:
                continue
            item = lane.offer(now)
            if item is None or item.ready_at + config.offer_latency > now or not self.usable(item):
                continue
            if item.segment in busy_segments and not item.marker:
                continue
            if number != self.watch:
                if self.watch_ready == 0 or self.watch_candidate != number:
                    self.watch_candidate = number
                    self.watch_ready = now + config.watch_switch
                if now < self.watch_ready:
                    return None
                self.watch = number
                self.watch_ready = 0
            return self.entry_job(lane, item, now)
        return None

    def pushed_entry(self, now, busy_segments):
        config = self.config
        lanes = self.model.lanes
        # every lane pushes its next ready item, one a cycle, while it has credit
        for lane in lanes:
            queue = self.pushed.setdefault(lane.number, deque())
            item = lane.offer(now)
            if item is not None and len(queue) < config.offer_queue and not item.pushed:
                item.pushed = True
                queue.append((now + config.offer_latency, item))
                lane.take(item, now)
        for k in range(config.lanes):
            number = (self.push_rotate + k) % config.lanes
            lane = lanes[number]
            queue = self.pushed[number]
            if queue and queue[0][0] <= now and self.usable(queue[0][1]):
                item = queue[0][1]
                if item.segment in busy_segments and not item.marker:
                    continue
                queue.popleft()
                self.push_rotate = number + 1
                job = self.entry_job(lane, item, now, taken=True)
                if config.chain_entries:
                    job.start = now
                return job
        return None

    def entry_job(self, lane, item, now, taken=False):
        if not taken:
            lane.take(item, now)
        segment = item.segment
        if item.marker:
            segment.marker_taken = True
            self.model.fence_wait.append(segment)
            return Job(segment, [], item, lane, now + 1)
        ops = self.copy_ops(segment, item.destination, item.length, item.offset, item)
        return Job(segment, ops, item, lane, now + 1)

    def head_job(self, segment, now):
        config = self.config
        segment.head_started = True
        ops = []
        fill_start, fill_length, offset = head_fill(segment)
        if segment.parse_lines:
            for line in range(segment.parse_lines):
                op = Op(segment)
                op.reads = [(segment.lane.number, segment.bank, line)]
                ops.append(op)
        if fill_length > 0:
            ops += self.copy_ops(segment, fill_start, fill_length, offset, None)
        done = Op(segment)
        done.head_done = True
        done.write = (segment.lane.number, segment.bank, 0, True)
        ops.append(done)
        return Job(segment, ops, None, segment.lane, now + config.head_overhead)

    def copy_ops(self, segment, destination, length, offset, item):
        """16-byte destination chunks, each reading the source lines it needs."""
        ops = []
        position = destination
        end = destination + length
        recent = self.recent
        lane_number = segment.lane.number
        while position < end:
            line = position // LINE
            chunk_end = min(end, (line + 1) * LINE)
            op = Op(segment)
            source = position - offset
            source_end = chunk_end - offset
            reads = []
            if source < 0 and segment.predecessor is not None and not segment.continuation:
                pred = segment.predecessor
                where = (pred.lane.number, pred.bank)
                source += SEGMENT
                source_end += SEGMENT
            else:
                where = (lane_number, segment.bank)
            if offset < LINE and position > destination:
                needed = []
            else:
                needed = sorted({source // LINE, (min(source_end, position) - 1) // LINE
                                 if min(source_end, position) > source else source // LINE})
            for source_line in needed:
                key = (where, source_line)
                if key in recent or key == self.mirror:
                    continue
                reads.append((where[0], where[1], source_line))
                self.mirror = key
            if len(reads) > 1:
                # a source that crosses a line takes a prefetch op for its first line
                prefetch = Op(segment)
                prefetch.reads = reads[:1]
                ops.append(prefetch)
                reads = reads[1:]
            op.reads = reads
            whole = position % LINE == 0 and chunk_end - position == LINE
            op.write = (lane_number, segment.bank, line, whole)
            recent.append(((lane_number, segment.bank), line))
            self.bytes += chunk_end - position
            ops.append(op)
            position = chunk_end
        if item is not None and ops:
            ops[-1].retire = [item]
        elif item is not None:
            item.retired = True
        segment.resolver_wrote = segment.resolver_wrote or bool(ops)
        return ops


def head_fill(segment):
    """Start, length and offset of the resolver's head fill."""
    return segment.fill_start, segment.fill_length, max(segment.fill_offset, 1)


class Merger:
    def __init__(self, model):
        self.model = model
        self.config = model.config
        self.engines = [None] * self.config.drain_engines
        self.rotate = 0
        self.beats = 0

    def step(self, now):
        model = self.model
        for number, engine in enumerate(self.engines):
            if engine is None:
                segment = self.pick(now)
                if segment is None:
                    continue
                engine = {"segment": segment, "next": 0, "returned": 0,
                          "lines": (segment.length + LINE - 1) // LINE, "start": now}
                segment.draining = True
                self.engines[number] = engine
            segment = engine["segment"]
            lane = segment.lane
            if engine["next"] < engine["lines"] and engine["start"] + self.config.drain_latency <= now:
                reads = lane.drain_reads[segment.bank]
                if not reads:
                    line = engine["next"]
                    engine["next"] += 1
                    reads.append(lambda at, engine=engine: self.returned(engine, at))
            if engine["returned"] >= engine["lines"]:
                self.engines[number] = None
                model.segment_drained(segment, now + self.config.drain_latency)

    def returned(self, engine, now):
        engine["returned"] += 1
        self.beats += 0.5

    def pick(self, now):
        model = self.model
        streams = model.stream_order
        for k in range(len(streams)):
            key = streams[(self.rotate + k) % len(streams)]
            queue = model.streams[key]
            if not queue:
                continue
            segment = queue[0]
            if segment.draining:
                continue
            if segment.resolved <= now and (segment.sealed or segment.last):
                self.rotate = (self.rotate + k + 1) % len(streams)
                return segment
        return None


class Model:
    def __init__(self, packets, config):
        self.config = config
        self.packets = packets
        self.lanes = [Lane(self, number) for number in range(config.lanes)]
        self.resolver = Resolver(self)
        self.merger = Merger(self)
        self.events = []
        self.now = 0
        self.listed = 0
        self.stall_cycles = 0
        self.line_writes = 0
        self.masked_writes = 0
        self.idle_reasons = {}
        self.port_use = {}
        self.wait_reasons = {}
        self.bank_reasons = {}
        self.fence_wait = []
        self.streams = {}
        self.stream_order = []
        self.newest = {}
        self.input_index = 0
        self.input_ready = 0
        self.first_beat = None
        self.last_beat = 0
        self.bus_beats = 0
        self.bus_wait = 0
        self.current = None
        self.stage_credits = config.stage_credits
        self.lane_pointer = 0
        self.finished = 0
        self.decoded = 0
        self.continuations = 0
        self.staged_count = 0
        self.switches = 0
        self.siblings = 0
        self.merged_patches = 0
        self.progress_mark = 0
        self.progress_cycle = 0
        self.segments = []
        self.epochs = {}

    # dispatcher and input bus

    def dispatch(self, now):
        config = self.config
        if self.current is None:
            if self.input_index >= len(self.packets) or now < self.input_ready:
                return
            packet = self.packets[self.input_index]
            if self.first_beat is None:
                self.first_beat = now
            key = (packet.tid, self.epoch(packet))
            # the previous segment of the stream is not its last: it may now be drained
            previous = self.newest.get(packet.tid)
            if previous is not None:
                previous.sealed = True
            segment = Segment(packet, key)
            segment.arrived = now
            self.prepare(segment)
            self.current = {"segment": segment, "placed": False, "beats": 0, "since": now}
            return
        state = self.current
        segment = state["segment"]
        packet = segment.packet
        if not state["placed"]:
            if now < state["since"] + config.dispatch_cycles:
                return
            if not self.place(segment, now):
                self.bus_wait += 1
                self.count_wait(now)
                return
            state["placed"] = True
            state["command_sent"] = False
            return
        # beats into the staging path, one a cycle under credit
        lane = segment.lane
        if len(lane.stage_input) < config.stage_credits:
            lane.stage_input.append((now + config.stage_latency, segment, state["beats"]))
            state["beats"] += 1
            self.bus_beats += 1
            self.last_beat = now
            if state["beats"] >= packet.beats:
                self.current = None
                self.input_index += 1
                self.input_ready = now + 1
        else:
            self.bus_wait += 1

    def count_wait(self, now):
        # why a packet waits for a lane: every lane decoding, or idle lanes without a free bank
        idle = [lane for lane in self.lanes if not lane.busy]
        if not idle:
            stalled = sum(1 for lane in self.lanes if lane.decoder and lane.decoder.stalled)
            key = "lanes_busy_%d_stalled" % stalled
        else:
            key = "no_free_bank"
            for lane in idle:
                for bank in lane.banks:
                    held = bank.segment
                    if held is None:
                        continue
                    if held.resolved == NEVER:
                        reason = "bank_unresolved"
                    elif held.drained == NEVER and not held.sealed and not held.last:
                        reason = "bank_unsealed"
                    elif held.drained == NEVER:
                        reason = "bank_draining"
                    else:
                        reason = "bank_successor_unresolved"
                    self.bank_reasons[reason] = self.bank_reasons.get(reason, 0) + 1
        self.wait_reasons[key] = self.wait_reasons.get(key, 0) + 1

    def epoch(self, packet):
        # a first packet on a stream number opens a new stream under that number
        if packet.descriptor.first:
            self.epochs[packet.tid] = self.epochs.get(packet.tid, -1) + 1
        return self.epochs.get(packet.tid, 0)

    def prepare(self, segment):
        key = segment.stream
        if key not in self.streams:
            self.streams[key] = deque()
            self.stream_order.append(key)
        previous = self.newest.get(segment.packet.tid)
        if previous is not None and not segment.first and previous.stream == key:
            segment.predecessor = previous
            previous.successor = segment
        self.newest[segment.packet.tid] = segment
        self.streams[key].append(segment)
        self.segments.append(segment)
        # head fill: [R, H) from the carried match, after an LZ4 prefix parse
        packet = segment.packet
        segment.fill_start = min(packet.literals, segment.head)
        segment.fill_length = packet.head_fill
        segment.fill_offset = 1
        segment.parse_lines = 0
        predecessor = segment.predecessor
        if predecessor is not None and segment.fill_length:
            if predecessor.packet.carry_offset:
                segment.fill_offset = predecessor.packet.carry_offset
            elif packet.fmt == "lz4" and len(packet.payload) > packet.literals + 1:
                literals = packet.literals
                segment.fill_offset = packet.payload[literals] | (packet.payload[literals + 1] << 8)
                segment.parse_lines = (packet.descriptor.prefix - 1) // LINE - literals // LINE + 1

    def place(self, segment, now):
        config = self.config
        descriptor = segment.descriptor
        inplace = descriptor.inplace and descriptor.packet <= SEGMENT
        whole = config.staging in ("whole", "all") and descriptor.packet <= SEGMENT
        fifo = config.staging == "fifo" and not inplace and descriptor.packet <= SEGMENT
        want_both = (config.staging == "whole" and not inplace and whole) or config.staging == "all"
        if want_both and not any(all(not bank.busy for bank in lane.banks) and not lane.busy
                                 for lane in self.lanes):
            # With no lane holding two free banks the packet is streamed, since free banks
            # spread over lanes with every other bank held by a frontier would never pair up.
            if (any(not bank.busy for lane in self.lanes for bank in lane.banks)
                    and now - self.current["since"] >= config.whole_wait):
                want_both = False
        if config.sibling and self.place_sibling(segment, inplace, now):
            return True
        order = [(self.lane_pointer + k) % config.lanes for k in range(config.lanes)]
        if config.place == "queue" and (inplace or want_both):
            # idle lanes first, then lanes whose decoder is busy but can hold one more segment
            order = ([n for n in order if not self.lanes[n].busy]
                     + [n for n in order if self.lanes[n].busy and not self.lanes[n].pending])
        for number in order:
            lane = self.lanes[number]
            if lane.busy and not (config.place == "queue" and (inplace or want_both)
                                  and not lane.pending):
                continue
            free = [bank for bank in lane.banks if not bank.busy]
            if not free:
                continue
            if want_both and len(free) < 2:
                continue
            bank = free[0]
            bank.busy = True
            bank.segment = segment
            segment.placed = now
            segment.staged = inplace or want_both or fifo
            segment.fifo = fifo
            if want_both:
                body = free[1]
                body.busy = True
                body.segment = segment
                segment.body_bank = body.number
            if segment.staged:
                self.staged_count += 1
            lane.start(segment, bank.number, now + config.stage_latency)
            self.lane_pointer = (number + 1) % config.lanes
            self.resolver_place(segment, now)
            return True
        # continuation in the predecessor's bank
        predecessor = segment.predecessor
        any_free = any(not bank.busy for lane in self.lanes for bank in lane.banks)
        if (predecessor is not None and not any_free and predecessor.resolved <= now
                and predecessor.drained <= now and not predecessor.lane.busy):
            lane = predecessor.lane
            bank = lane.banks[predecessor.bank]
            predecessor.handed_over = True
            bank.segment = segment
            segment.continuation = True
            segment.staged = False
            self.continuations += 1
            lane.start(segment, bank.number, now + config.stage_latency)
            self.resolver_place(segment, now)
            return True
        return False

    def place_sibling(self, segment, inplace, now):
        # the successor goes to its predecessor's lane, into the other bank, when that is free
        predecessor = segment.predecessor
        if predecessor is None or predecessor.lane is None or predecessor.continuation:
            return False
        if not inplace and not self.config.sibling_streamed:
            return False
        lane = predecessor.lane
        if lane.pending or predecessor.bank is None:
            return False
        if predecessor.resolved == NEVER and not self.config.sibling_early:
            return False
        free = [bank for bank in lane.banks if not bank.busy]
        if not free or lane.banks[predecessor.bank].segment is not predecessor:
            return False
        if lane.busy and lane.decoder is not None and lane.decoder.segment is not predecessor:
            return False
        bank = free[0]
        bank.busy = True
        bank.segment = segment
        segment.placed = now
        segment.staged = inplace
        segment.sibling = True
        if inplace:
            self.staged_count += 1
        self.siblings += 1
        lane.start(segment, bank.number, now + self.config.stage_latency)
        self.resolver_place(segment, now)
        return True

    def resolver_place(self, segment, now):
        if segment.first:
            segment.head_done = True
            segment.head_started = True
        elif segment.predecessor is None:
            segment.head_done = True
            segment.head_started = True
        self.check_head(segment)

    def check_head(self, segment):
        if segment.head_started or segment.lane is None:
            return
        predecessor = segment.predecessor
        if predecessor is None or predecessor.resolved <= self.now:
            if segment not in self.resolver.head_queue:
                self.resolver.segment_ready(segment)

    # staging legs

    def stage(self, now):
        config = self.config
        for lane in self.lanes:
            if not lane.stage_input or now < lane.stage_next:
                continue
            arrival, segment, beat = lane.stage_input[0]
            if arrival > now:
                continue
            decoder = lane.decoder
            if not segment.staged and (decoder is None or decoder.segment is not segment):
                continue
            packet = segment.packet
            start = beat * LINE
            end = min(start + LINE, len(packet.payload))
            prefix = segment.descriptor.prefix
            if segment.fifo:
                # performance run 01's prototype: the packet waits whole in a queue in the lane
                staged_line(segment, end)
            elif segment.staged:
                bank = lane.banks[segment.body_bank if segment.body_bank is not None else segment.bank]
                if len(bank.stage_writes) >= 2:
                    continue
                bank.stage_writes.append(lambda at, segment=segment, end=end: staged_line(segment, end))
            else:
                if end > prefix:
                    # streamed body beats go to the read-ahead
                    # a body queue in the lane takes beats past the read-ahead's ring
                    room = decoder.loaded - (decoder.consumed() // LINE) * LINE
                    if room >= (config.read_ahead_lines + config.body_queue) * LINE:
                        continue
                    decoder.loaded = end
                    decoder.load_pending.append((now + 1, end))
                if start < prefix:
                    bank = lane.banks[segment.bank]
                    if len(bank.stage_writes) >= 2:
                        continue
                    bank.stage_writes.append(lambda at: None)
            lane.stage_input.popleft()
            lane.stage_next = now + config.stage_gap
            if end >= len(packet.payload) or end >= prefix and not segment.prefix_seen:
                if end >= prefix:
                    segment.prefix_seen = True

    # resolution, drain and release

    def segment_done(self, segment, now):
        self.decoded += segment.length
        if segment.body_bank is not None:
            bank = segment.lane.banks[segment.body_bank]
            bank.busy = False
            bank.segment = None
        self.check_resolved(segment, now)

    def check_resolved(self, segment, now):
        if segment.resolved != NEVER:
            return
        if not (segment.head_done and segment.done <= now):
            return
        if not segment.first and segment.predecessor is not None and not segment.continuation:
            if not (segment.marker_taken and segment.fence_done):
                return
        elif not (segment.marker_taken and segment.fence_done):
            return
        segment.resolved = now
        successor = segment.successor
        if successor is not None:
            self.events.append((now + 2, lambda at, s=successor: self.check_head(s), ()))
        predecessor = segment.predecessor
        if predecessor is not None:
            self.check_release(predecessor, now)
        self.check_release(segment, now)

    def segment_drained(self, segment, now):
        segment.drained = now
        self.finished += 1
        self.last_output = now
        queue = self.streams[segment.stream]
        queue.popleft()
        self.check_release(segment, now)

    def check_release(self, segment, now):
        if segment.drained > now or segment.released:
            return
        if segment.handed_over:
            segment.released = True
            return
        successor = segment.successor
        if segment.last or (successor is not None and successor.resolved <= now and not successor.continuation):
            segment.released = True
            bank = segment.lane.banks[segment.bank]
            if bank.segment is segment:
                bank.busy = False
                bank.segment = None

    def run(self):
        config = self.config
        total = len(self.packets)
        now = 0
        heap = self.events
        while self.finished < total:
            self.now = now
            if heap:
                due = [event for event in heap if event[0] <= now]
                if due:
                    self.events = heap = [event for event in heap if event[0] > now]
                    for when, action, arguments in due:
                        action(*arguments, now)
            self.dispatch(now)
            self.stage(now)
            self.resolver.step(now)
            for lane in self.lanes:
                lane.step(now)
            for segment in self.segments:
                if segment.resolved == NEVER and segment.done <= now:
                    self.check_resolved(segment, now)
            self.merger.step(now)
            now += 1
            if self.finished != self.progress_mark:
                self.progress_mark = self.finished
                self.progress_cycle = now
            if now > config.max_cycles or now - self.progress_cycle > 50_000:
                raise RuntimeError("no progress after %d cycles (%d of %d segments out)" % (
                    now, self.finished, total))
        self.cycles = self.last_output - self.first_beat + 1
        return self

    def figures(self):
        config = self.config
        decoded = sum(packet.descriptor.length for packet in self.packets)
        cycles = self.cycles
        decode = sum(segment.decode_cycles for segment in self.segments)
        stalls = sum(segment.stall_cycles for segment in self.segments)
        busy = [bank.busy_cycles for lane in self.lanes for bank in lane.banks]
        return {
            "lane_bytes_per_cycle": decoded / cycles / config.lanes,
            "cycles": cycles,
            "stall_cycles": stalls,
            "listed": self.listed,
            "continuations": self.continuations,
            "switches": self.switches,
            "siblings": self.siblings,
            "merged_patches": self.merged_patches,
            "staged": self.staged_count,
            "unstalled_decode_rate": decoded / max(decode - stalls, 1),
            "resolver_ops_per_cycle": self.resolver.ops_issued / cycles,
            "resolver_chunks": self.resolver.chunks,
            "resolver_reads": self.resolver.reads_issued,
            "resolver_bytes": self.resolver.bytes,
            "line_writes": self.line_writes,
            "masked_writes": self.masked_writes,
            "bank_port_load": sum(busy) / (cycles * len(busy)),
            "bus_beats_per_cycle": self.bus_beats / cycles,
            "copy_idle": self.idle_reasons,
            "placement_wait": self.wait_reasons,
            "held_banks_at_wait": self.bank_reasons,
            "decoding_bank_port": self.port_use,
            "median_decode_cycles": median(segment.done - segment.decode_start for segment in self.segments),
            "median_stall_cycles": median(segment.stall_cycles for segment in self.segments),
            "median_listed": median(segment.listed for segment in self.segments),
            "median_resolve_cycles": median(segment.resolved - max(segment.done, segment.predecessor.resolved)
                                            for segment in self.segments if segment.predecessor),
            "median_pred_to_resolved": median(segment.resolved - segment.predecessor.resolved
                                              for segment in self.segments if segment.predecessor),
            "median_place_wait": median(segment.placed - segment.arrived for segment in self.segments),
        }


def median(values):
    values = sorted(values)
    if not values:
        return 0
    return values[len(values) // 2]


def staged_line(segment, end):
    segment.stage_lines = max(segment.stage_lines, end)


def run_case(folder, config):
    packets = read_packets(folder)
    problems = check(packets)
    if problems:
        raise ValueError("; ".join(problems[:3]))
    model = Model(packets, config).run()
    return model


# one change at a time from the revision, each a step back toward the frozen RTL or beyond
SENSITIVITY = [
    ("copy unit 8 bytes and 1 command a cycle", ["copy_bytes=8", "copy_commands=1", "mixed_cycle=false"]),
    ("copy unit 32 bytes and 4 commands a cycle", ["copy_bytes=32", "copy_commands=4"]),
    ("parser 1 command a cycle", ["parse_commands=1"]),
    ("parser 4 commands a cycle", ["parse_commands=4", "command_queue=16"]),
    ("window 32 bytes", ["history=32"]),
    ("window 256 bytes", ["history=256"]),
    ("short offsets listed below the floor", ["short_listing=floor"]),
    ("no source line cache", ["source_cache=0"]),
    ("source line cache 32 lines", ["source_cache=32"]),
    ("assembly 4 lines", ["assembly_lines=4"]),
    ("assembly 8 lines", ["assembly_lines=8"]),
    ("flush on every idle cycle", ["flush_idle=true"]),
    ("streamed packets not staged", ["staging=inplace"]),
    ("every packet staged in the other bank", ["staging=all"]),
    ("staging legs one beat in 2 cycles", ["stage_gap=2"]),
    ("offers polled, 5 cycles apart", ["offers=poll"]),
    ("offer queue 2", ["offer_queue=2"]),
    ("offer queue 8", ["offer_queue=8"]),
    ("one issue slot", ["issue_width=1"]),
    ("three issue slots", ["issue_width=3"]),
    ("entries not chained", ["chain_entries=false"]),
    ("8 ops in flight", ["ops_in_flight=8"]),
    ("32 ops in flight", ["ops_in_flight=32"]),
    ("reads one lane a half", ["reads=half", "return_depth=4"]),
    ("a return channel for every lane", ["reads=any"]),
    ("lane requests 2 cycles apart", ["request_gap=2"]),
    ("no joined writes", ["join_writes=false"]),
    ("write buffer 8 lines, 32 cycles", ["join_depth=8", "join_wait=32"]),
    ("spine legs 2 cycles", ["leg=2"]),
    ("no patch side buffer", ["patch_hold=0"]),
    ("patch side buffer 8 lines", ["patch_hold=8"]),
    ("patch side buffer 32 lines, 128 cycles", ["patch_hold=32", "patch_hold_cycles=128"]),
    ("four job contexts", ["job_slots=4"]),
    ("decoder with a port of its own (not buildable)", ["free_port=true"]),
    ("three banks a lane (not buildable)", ["lane_banks=3"]),
    ("same-lane successor reads the other bank", ["sibling=true"]),
    ("eight lanes (not buildable)", ["lanes=8"]),
]


def sensitivity_run(item):
    label, changes, folders = item
    config = make_config("revision", changes)
    figures = []
    for folder in folders:
        try:
            figures.append(run_case(folder, config).figures()["lane_bytes_per_cycle"])
        except RuntimeError:
            figures.append(None)
    return label, changes, figures


def sensitivity(folders, jobs):
    import multiprocessing
    items = [("revision as sized", [], folders)] + [(label, changes, folders) for label, changes in SENSITIVITY]
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(sensitivity_run, items)
    base = results[0][2]
    for label, changes, figures in results:
        cells = []
        for value, reference in zip(figures, base):
            if value is None:
                cells.append("stuck")
            else:
                cells.append("%.3f (%+.0f%%)" % (value, 100 * (value / reference - 1)))
        print("SENSITIVITY %s | %s | %s" % (label, " ".join(changes) or "-", " | ".join(cells)))


# lane bytes a cycle of the frozen RTL, from the testbench (runs/perf_02_performance_model.rst)
CALIBRATION = {"workload": 0.705, "eight_streams": 0.785}
TOLERANCE = 0.10


def calibration_check(folders, config):
    failures = 0
    for folder in folders:
        name = folder.rstrip("/").split("/")[-1]
        if name not in CALIBRATION:
            print("CALIBRATION FAIL %s: no RTL figure for this case" % name)
            failures += 1
            continue
        try:
            value = run_case(folder, config).figures()["lane_bytes_per_cycle"]
        except RuntimeError as problem:
            print("CALIBRATION FAIL %s: %s" % (name, problem))
            failures += 1
            continue
        reference = CALIBRATION[name]
        error = value / reference - 1
        verdict = "pass" if abs(error) <= TOLERANCE else "FAIL"
        failures += verdict != "pass"
        print("CALIBRATION %s %s: model %.3f, RTL %.3f, %+.1f%% (limit %.0f%%)" % (
            verdict, name, value, reference, 100 * error, 100 * TOLERANCE))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cycle-level performance model")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--preset", default="rtl")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--sensitivity", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--check", action="store_true", help="compare with the RTL's figures")
    arguments = parser.parse_args(argv)
    if arguments.sensitivity:
        sensitivity(arguments.cases, arguments.jobs)
        return 0
    config = make_config(arguments.preset, arguments.set)
    if arguments.check:
        return 1 if calibration_check(arguments.cases, config) else 0
    for folder in arguments.cases:
        model = run_case(folder, config)
        name = folder.rstrip("/").split("/")[-1]
        for key, value in model.figures().items():
            if isinstance(value, dict):
                print("FIGURE %s %s %s" % (name, key, " ".join("%s=%d" % item for item in sorted(value.items()))))
            elif isinstance(value, float):
                print("FIGURE %s %s %.3f" % (name, key, value))
            else:
                print("FIGURE %s %s %d" % (name, key, value))
    return 0


# the revision as sized in the performance record: the lane, staging and resolver changes
REVISION = {
    "copy_bytes": 16, "copy_commands": 2, "mixed_cycle": True, "parse_commands": 2,
    "command_queue": 8, "history": 128, "short_listing": "valid", "source_cache": 16,
    "source_lines": 16, "assembly_lines": 2, "flush_idle": False,
    "staging": "whole", "stage_gap": 1,
    "offers": "push", "offer_queue": 4, "issue_width": 2, "chain_entries": True,
    "ops_in_flight": 16, "reads": "shared", "return_depth": 16, "request_gap": 1,
    "join_writes": True, "join_depth": 4, "join_wait": 16, "whole_wait": 256,
    "patch_hold": 16, "patch_hold_cycles": 64, "forward_chunks": 16,
}

if __name__ == "__main__":
    sys.exit(main())
