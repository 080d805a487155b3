import copy

PLANE = 64
REPLAY_DEPTH = 256
MAX_CANDIDATES = 8
HIT_COUNT_MAX = 1023

END_OF_EVENT = 0x40000000
RESERVED_WORD = 0xC0000000

PEAK_THRESHOLD = 0x01
RADIUS_WINDOW = 0x02
LENGTH_BASE = 0x03
AXIS_TABLE = 0x04
LOCUS_DATA = 0x08
LOCUS_WRITE = 0x09
TABLE_VALID = 0x0A

# stream markers beside the 32-bit words
RESET = "reset"
MEMORY_TEST = "memory_test"
DRAIN = "drain"

ANY_EVENTS = 0xEEEEEEEEEEEEEEEE


def hit_word(row, column):
    return ((row & 63) << 6) | (column & 63)


def config_word(register, index, data):
    return (0b10 << 30) | ((register & 0x3F) << 24) | ((index & 0xFF) << 16) | (data & 0xFFFF)


def pack_point(dx, dy):
    return ((dy & 0xFF) << 8) | (dx & 0xFF)


def unpack_point(value):
    dx = value & 0xFF
    dy = (value >> 8) & 0xFF
    if dx >= 128:
        dx -= 256
    if dy >= 128:
        dy -= 256
    return dx, dy


def pack_word(points):
    word = 0
    for j, (dx, dy) in enumerate(points):
        word |= pack_point(dx, dy) << (16 * j)
    return word


def table_load_words(table):
    words = []
    for address, value in enumerate(table):
        for quarter in range(4):
            words.append(config_word(LOCUS_DATA, quarter, (value >> (16 * quarter)) & 0xFFFF))
        words.append(config_word(LOCUS_WRITE, address, 0))
    return words


def axis_table_words(axis_table):
    return [config_word(AXIS_TABLE, index, value) for index, value in enumerate(axis_table)]


def region_of(row, column):
    return ((row >> 3) << 2) | (column >> 4)


class Settings:
    def __init__(self):
        self.peak_threshold = 20
        self.radius_low = 0
        self.radius_high = 127
        self.length_base = 0
        self.axis_table = [0] * 64


# center vote

def center_votes(table, row, column):
    region = region_of(row, column)
    votes = []
    for k in range(8):
        word = table[(region << 3) | k]
        if word is None:
            raise ValueError("hit votes with a locus table word that was never loaded")
        for j in range(4):
            dx, dy = unpack_point((word >> (16 * j)) & 0xFFFF)
            for x, y in ((column + dx, row + dy), (column - dx, row - dy)):
                if 0 <= x < PLANE and 0 <= y < PLANE:
                    votes.append((y, x))
    return votes


# Votes are counted one at a time. One that meets a bin at 255 is lost exactly when the bin's total
# passes 255, which is also when one of the block's merged adds clamps, however the votes were merged.
def add_center_votes(histogram, table, row, column):
    clamped = False
    for y, x in center_votes(table, row, column):
        if histogram[y][x] < 255:
            histogram[y][x] += 1
        else:
            clamped = True
    return clamped


# peak finder

EARLIER = ((-1, -1), (-1, 0), (-1, 1), (0, -1))
LATER = ((0, 1), (1, -1), (1, 0), (1, 1))


def is_local_maximum(histogram, y, x, threshold):
    value = histogram[y][x]
    if value <= threshold:
        return False

    def neighbour(dy, dx):
        if 0 <= y + dy < PLANE and 0 <= x + dx < PLANE:
            return histogram[y + dy][x + dx]
        return 0

    if any(value <= neighbour(dy, dx) for dy, dx in LATER):
        return False
    if any(value < neighbour(dy, dx) for dy, dx in EARLIER):
        return False
    return True


def find_candidates(histogram, threshold):
    candidates = []
    for y in range(PLANE):
        for x in range(PLANE):
            if not is_local_maximum(histogram, y, x, threshold):
                continue
            votes = histogram[y][x]
            if any(c[2] == votes and abs(c[0] - y) <= 2 and abs(c[1] - x) <= 2 for c in candidates):
                continue
            place = 0
            while place < len(candidates) and candidates[place][2] >= votes:
                place += 1
            candidates.insert(place, (y, x, votes))
            del candidates[MAX_CANDIDATES:]
    return candidates


# axis vote

def log_radius(s):
    e = s.bit_length() - 1
    m = ((8 * s) >> e) & 7
    return 8 * e + m


def direction(dx, dy):
    if dy < 0 or (dy == 0 and dx < 0):
        dx, dy = -dx, -dy
    a = abs(dx)
    b = dy
    tests = (
        256 * b >= 51 * a,
        256 * b >= 106 * a,
        256 * b >= 171 * a,
        b >= a,
        171 * b >= 256 * a,
        106 * b >= 256 * a,
        51 * b >= 256 * a,
    )
    q = sum(tests)
    return q if dx >= 0 else 15 - q


def pair_votes(settings, hit, candidate):
    """(ratio, orientation, length) bins voted by one hit for one candidate"""
    row, column = hit
    cy, cx = candidate[0], candidate[1]
    dx = column - cx
    dy = row - cy
    s = dx * dx + dy * dy
    if s == 0:
        return []
    radius = log_radius(s)
    if radius < settings.radius_low or radius > settings.radius_high:
        return []
    p = direction(dx, dy)
    bins = []
    for j in range(4):
        for o in range(16):
            d = (p - o) & 15
            n = radius + settings.axis_table[(j << 4) | d] - settings.length_base
            if 0 <= n < 32:
                bins.append((j, o, n >> 2))
    return bins


def accumulate_axes(settings, hits, candidate):
    accumulator = [[[0] * 16 for _ in range(8)] for _ in range(4)]
    clamped = False
    for hit in hits:
        for j, o, l in pair_votes(settings, hit, candidate):
            if accumulator[j][l][o] < 255:
                accumulator[j][l][o] += 1
            else:
                clamped = True
    return accumulator, clamped


def axis_result(settings, hits, candidate):
    return best_axis_bin(accumulate_axes(settings, hits, candidate)[0])


def best_axis_bin(accumulator):
    best = (0, 0, 0, 0)
    for j in range(4):
        for l in range(8):
            for o in range(16):
                if accumulator[j][l][o] > best[3]:
                    best = (j, l, o, accumulator[j][l][o])
    return best


# candidate words

def candidate_word(last, empty, partial, overflow, no_table, index, event, row, column,
                   center, orientation, ratio, length, axis, hits, saturated=0):
    return ((saturated << 63) | (last << 62) | (empty << 61) | (partial << 60) | (overflow << 59)
            | (no_table << 58) | (index << 55) | ((event & 0xFF) << 47) | (row << 41) | (column << 35)
            | (center << 27) | (orientation << 23) | (ratio << 21) | (length << 18)
            | (axis << 10) | min(hits, HIT_COUNT_MAX))


def decode_word(word):
    fields = (
        ("saturated", 63, 1), ("last", 62, 1), ("empty", 61, 1), ("partial", 60, 1),
        ("overflow", 59, 1), ("no_table", 58, 1), ("index", 55, 3), ("event", 47, 8),
        ("row", 41, 6), ("column", 35, 6), ("center_votes", 27, 8), ("orientation", 23, 4),
        ("ratio", 21, 2), ("length", 18, 3), ("axis_votes", 10, 8), ("hits", 0, 10),
    )
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in fields}


class Event:
    def __init__(self, number, partial, settings, saturation_flag=False):
        self.number = number
        self.partial = partial
        self.settings = settings
        self.saturation_flag = saturation_flag
        self.center_clamped = False
        self.axis_clamped = False
        self.hits = 0
        self.no_table = False
        self.replay = []
        self.histogram = [[0] * PLANE for _ in range(PLANE)]
        self.candidates = []
        self.results = []

    def words(self):
        self.candidates = find_candidates(self.histogram, self.settings.peak_threshold)
        accumulators = []
        for candidate in self.candidates:
            accumulator, clamped = accumulate_axes(self.settings, self.replay, candidate)
            accumulators.append(accumulator)
            self.axis_clamped |= clamped
        overflow = int(self.hits > REPLAY_DEPTH)
        saturated = int(self.saturation_flag and (self.center_clamped or self.axis_clamped))
        flags = dict(partial=int(self.partial), overflow=overflow, no_table=int(self.no_table),
                     event=self.number, hits=self.hits, saturated=saturated)
        if not self.candidates:
            return [candidate_word(1, 1, index=0, row=0, column=0, center=0, orientation=0, ratio=0,
                                   length=0, axis=0, **flags)]
        words = []
        self.results = []
        for index, candidate in enumerate(self.candidates):
            j, l, o, votes = best_axis_bin(accumulators[index])
            self.results.append((j, l, o, votes))
            last = int(index == len(self.candidates) - 1)
            words.append(candidate_word(last, 0, index=index, row=candidate[0], column=candidate[1],
                                        center=candidate[2], orientation=o, ratio=j, length=l,
                                        axis=votes, **flags))
        return words


class RingHough:
    def __init__(self, saturation_flag=False):
        self.saturation_flag = saturation_flag
        self.table = [None] * 256
        self.events = []
        self.reset()

    def restart(self):
        self.table_valid = False
        self.event_number = 0
        self.partial = True
        self.current = None
        self.undrained = []

    def reset(self):
        # the table survives in the SRAM, but must be reloaded before it is trusted
        self.table = [None] * 256
        self.staging = Settings()
        self.holding = 0
        self.restart()

    def memory_test(self):
        self.table = [None] * 256
        self.restart()

    def begin_event(self):
        if self.current is None:
            self.current = Event(self.event_number, self.partial, copy.deepcopy(self.staging),
                                 self.saturation_flag)
            self.event_number = (self.event_number + 1) & 0xFF
            self.partial = False
        return self.current

    def accept(self, word):
        kind = (word >> 30) & 3
        if kind == 0:
            event = self.begin_event()
            row = (word >> 6) & 63
            column = word & 63
            event.hits += 1
            if len(event.replay) < REPLAY_DEPTH:
                event.replay.append((row, column))
            if self.table_valid:
                event.center_clamped |= add_center_votes(event.histogram, self.table, row, column)
            else:
                event.no_table = True
            return []
        if kind == 1:
            event = self.begin_event()
            self.current = None
            words = event.words()
            self.events.append(event)
            self.undrained.extend(words)
            return words
        if kind == 2:
            self.configure(word)
        return []

    def configure(self, word):
        register = (word >> 24) & 0x3F
        index = (word >> 16) & 0xFF
        data = word & 0xFFFF
        if register == PEAK_THRESHOLD:
            self.staging.peak_threshold = data & 0xFF
        elif register == RADIUS_WINDOW:
            self.staging.radius_low = data & 0x7F
            self.staging.radius_high = (data >> 8) & 0x7F
        elif register == LENGTH_BASE:
            self.staging.length_base = data & 0xFF
        elif register == AXIS_TABLE:
            self.staging.axis_table[index & 0x3F] = data & 0xFF
        elif register == LOCUS_DATA:
            shift = 16 * (index & 3)
            self.holding = (self.holding & ~(0xFFFF << shift)) | (data << shift)
        elif register == LOCUS_WRITE:
            self.table[index] = self.holding
        elif register == TABLE_VALID:
            self.table_valid = bool(data & 1)


def run(stream, saturation_flag=False):
    """expected candidate words for a stream of hit-stream words and markers"""
    block = RingHough(saturation_flag)
    expected = []
    for item in stream:
        if item == DRAIN:
            block.undrained = []
        elif item == RESET:
            if block.undrained:
                raise ValueError("reset with events not drained: their words may or may not arrive")
            block.reset()
        elif item == MEMORY_TEST:
            if block.undrained:
                del expected[len(expected) - len(block.undrained):]
                expected.append(ANY_EVENTS)
            block.memory_test()
        else:
            expected.extend(block.accept(item))
    return expected, block
