# Token-level stream builder for directed cases
import random

from . import lz4, snappy
from .writer import LZ4, SNAPPY

TEXT = b"abcdefghijklmnopqrstuvwxyz0123456789|,.-"


class Builder:
    """Builds a stream token by token, so tokens land at chosen decoded positions.

    Literals stay pending until the next match closes the sequence, as in LZ4. For
    Snappy a match may be given as a list of copy lengths.
    """

    def __init__(self, fmt, seed):
        self.fmt = fmt
        self.rng = random.Random(seed)
        self.sequences = []
        self.pending = bytearray()
        self.out = bytearray()

    @property
    def position(self):
        return len(self.out)

    def literals(self, count, text=False):
        if text:
            chunk = bytes(self.rng.choice(TEXT) for _ in range(count))
        else:
            chunk = self.rng.randbytes(count)
        self.pending += chunk
        self.out += chunk
        return self

    def match(self, offset, length):
        total = sum(length) if isinstance(length, list) else length
        if not 1 <= offset <= len(self.out):
            raise ValueError("match offset %d at %d" % (offset, len(self.out)))
        self.sequences.append((bytes(self.pending), offset, length))
        self.pending = bytearray()
        source = len(self.out) - offset
        for step in range(total):
            self.out.append(self.out[source + step])
        return self

    def flush(self):
        """Close the pending literals as a Snappy literal element of their own.

        The reference encoder does this at the end of each 64 KB fragment, so the next
        fragment's first literal follows it directly.
        """
        if self.fmt != SNAPPY:
            raise ValueError("an LZ4 token always ends in a match but at the block end")
        self.sequences.append((bytes(self.pending), None, 0))
        self.pending = bytearray()
        return self

    def bad_match(self, offset, length):
        """A match with an offset the block rejects; its bytes are taken as zeros."""
        self.sequences.append((bytes(self.pending), offset, length))
        self.pending = bytearray()
        self.out += bytes(length)
        return self

    def filler(self, until, window=4096, close=True):
        """Short literal runs and matches up to position until.

        With close set the last match ends exactly at until, so no token crosses it.
        """
        rng = self.rng
        while self.position < until:
            room = until - self.position
            if room < 6:
                if close and self.position >= 1 and room >= 4:
                    self.match(rng.randrange(1, min(window, self.position) + 1), room)
                else:
                    self.literals(room, text=True)
                    if close:
                        raise ValueError("filler cannot close at %d" % until)
                continue
            count = rng.randrange(1, min(12, room - 4) + 1)
            self.literals(count, text=True)
            room -= count
            length = min(room, rng.choice((4, 5, 6, 8, 11, 16, 23, 40)))
            if room - length in (1, 2, 3):
                length = room
            self.match(rng.randrange(1, min(window, self.position) + 1), length)
        return self

    def finish(self, tail=8):
        """Close the stream; LZ4 keeps its end-of-block rule unless tail is 0."""
        if tail:
            self.literals(tail, text=True)
        if self.pending or not self.sequences:
            self.sequences.append((bytes(self.pending), None, 0))
            self.pending = bytearray()
        if self.fmt == LZ4:
            stream = lz4.encode(self.sequences)
        else:
            stream = snappy.encode(self.sequences, len(self.out))
        return bytes(self.out), stream
