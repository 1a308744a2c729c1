# Greedy hash-chain match finder shared by both encoders

WINDOW = 4096
MIN_MATCH = 4


def common_length(data, i, j, limit):
    """Number of equal bytes at data[i:] and data[j:], at most limit."""
    length = 0
    step = 16
    while length < limit:
        size = min(step, limit - length)
        if data[i + length:i + length + size] == data[j + length:j + length + size]:
            length += size
            step = min(step * 2, 4096)
            continue
        if size == 1:
            break
        step = max(1, size // 2)
    return length


class MatchFinder:
    def __init__(self, data, window=WINDOW, depth=48):
        self.data = data
        self.window = window
        self.depth = depth
        self.head = {}
        self.previous = [-1] * len(data)
        self.inserted = 0

    def insert_until(self, end):
        data = self.data
        stop = min(end, len(data) - MIN_MATCH + 1)
        for position in range(self.inserted, stop):
            key = data[position:position + MIN_MATCH]
            self.previous[position] = self.head.get(key, -1)
            self.head[key] = position
        self.inserted = max(self.inserted, stop)

    def best(self, position, limit):
        """Longest earlier match for position within the window: (offset, length)."""
        if limit < MIN_MATCH:
            return 0, 0
        self.insert_until(position)
        data = self.data
        candidate = self.head.get(data[position:position + MIN_MATCH], -1)
        best_length = 0
        best_offset = 0
        tries = self.depth
        while candidate >= 0 and position - candidate <= self.window and tries > 0:
            tries -= 1
            if data[candidate + best_length:candidate + best_length + 1] == \
                    data[position + best_length:position + best_length + 1] or best_length == 0:
                length = common_length(data, position, candidate, limit)
                if length > best_length:
                    best_length = length
                    best_offset = position - candidate
                    if length == limit:
                        break
            candidate = self.previous[candidate]
        if best_length < MIN_MATCH:
            return 0, 0
        return best_offset, best_length


def find_sequences(data, match_start_limit, match_end_limit, lazy=True, window=WINDOW):
    """Greedy parse with one step of lazy matching.

    Returns sequences (literals, offset, length); the last one may have no match
    (offset None). Matches start at or before match_start_limit and end at or before
    match_end_limit, which lets LZ4 keep its end-of-block rules.
    """
    finder = MatchFinder(data, window)
    sequences = []
    anchor = 0
    position = 0
    while position <= match_start_limit:
        offset, length = finder.best(position, match_end_limit - position)
        if length == 0:
            position += 1
            continue
        if lazy and position + 1 <= match_start_limit:
            next_offset, next_length = finder.best(position + 1, match_end_limit - position - 1)
            if next_length > length + 1:
                position += 1
                offset, length = next_offset, next_length
        sequences.append((data[anchor:position], offset, length))
        position += length
        anchor = position
    if anchor < len(data) or not sequences:
        sequences.append((data[anchor:], None, 0))
    return sequences
