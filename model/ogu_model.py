MASK32 = 0xFFFFFFFF
ROW_BITS = 512
SLOT_BITS = 128
SLOTS = 4
BANKS = 4
WINDOW = 4
RING = 64
ELEMENTS = 32

BF16 = 0
FP8 = 1

BASE = "base"
CHANGE1 = "change1"
REVISIONS = (BASE, CHANGE1)
READ_CYCLES_MAX = 4

LINEAR = 0
XOR = 1
ROTATE = 2
INTERLEAVE = 3


# TILE DATA

def tile_word(seed, row, word):
    """32-bit word of a test tile, a bijective mix of (seed, row, word)."""
    x = ((seed & 0xFFFF) << 16) | ((row & 0xFF) << 8) | ((word & 0xF) << 4) | 0x5
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def tile_row(seed, row):
    value = 0
    for word in range(16):
        value |= tile_word(seed, row, word) << (32 * word)
    return value


# METADATA DECODE

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def decode(word, fmt):
    """Return (bitmap, coordinates) of one metadata word."""
    if fmt == BF16:
        bitmap = field(word, 0, 16) | (field(word, 24, 16) << 16)
        first = field(word, 16, 8)
        second = field(word, 40, 8)
        coords = [first, first, second, second]
    else:
        bitmap = (field(word, 0, 8)
                  | (field(word, 16, 8) << 8)
                  | (field(word, 32, 8) << 16)
                  | (field(word, 48, 8) << 24))
        coords = [field(word, 8, 8), field(word, 24, 8), field(word, 40, 8), field(word, 56, 8)]
    return bitmap, coords


def encode(bitmap, coords, fmt):
    """Inverse of decode; BF16 needs coords[0] == coords[1] and coords[2] == coords[3]."""
    if fmt == BF16:
        assert coords[0] == coords[1] and coords[2] == coords[3]
        return (field(bitmap, 0, 16)
                | (coords[0] << 16)
                | (field(bitmap, 16, 16) << 24)
                | (coords[2] << 40))
    return (field(bitmap, 0, 8)
            | (coords[0] << 8)
            | (field(bitmap, 8, 8) << 16)
            | (coords[1] << 24)
            | (field(bitmap, 16, 8) << 32)
            | (coords[2] << 40)
            | (field(bitmap, 24, 8) << 48)
            | (coords[3] << 56))


def bank_of(slot, row):
    return (slot + row) % BANKS


class Request:
    def __init__(self, operand, bank, row, slot, last):
        self.operand = operand      # index of the gathered row in issue order
        self.bank = bank            # None for an all-zero row
        self.row = row
        self.slot = slot
        self.last = last

    def __repr__(self):
        return "Request(op=%d bank=%s row=%d slot=%s last=%d)" % (
            self.operand, self.bank, self.row, self.slot, self.last)


def requests(word, fmt, operand=0):
    bitmap, coords = decode(word, fmt)
    made = []
    for slot in range(SLOTS):
        if field(bitmap, 8 * slot, 8):
            made.append(Request(operand, bank_of(slot, coords[slot]), coords[slot], slot, False))
    if not made:
        made.append(Request(operand, None, 0, None, False))
    made[-1].last = True
    return made


def gathered_row(word, fmt, tile):
    """Row before the crossbar; tile(row) gives a 512-bit tile row."""
    bitmap, coords = decode(word, fmt)
    value = 0
    for position in range(ELEMENTS):
        if (bitmap >> position) & 1:
            slot = position // 8
            element = position % 8
            low = SLOT_BITS * slot + 16 * element
            value |= ((tile(coords[slot]) >> low) & 0xFFFF) << low
    return value


def unspecified_slots(word, fmt, tile_rows):
    """Slots whose coordinate is at or above TILE_ROWS, whose lanes the specification leaves open."""
    bitmap, coords = decode(word, fmt)
    return [slot for slot in range(SLOTS) if field(bitmap, 8 * slot, 8) and coords[slot] >= tile_rows]


# CROSSBAR

def lane_source(output, pattern, ring_row, lanes=32):
    per_slot = lanes // SLOTS
    if pattern == LINEAR:
        return output
    if pattern == XOR:
        slot, lane = divmod(output, per_slot)
        return slot * per_slot + (lane ^ slot)
    if pattern == ROTATE:
        slot, lane = divmod(output, per_slot)
        return ((slot + ring_row % 4) % SLOTS) * per_slot + lane
    if pattern == INTERLEAVE:
        lane, slot = divmod(output, SLOTS)
        return slot * per_slot + lane
    raise ValueError("swizzle pattern %d" % pattern)


def swizzle(value, pattern, ring_row, lanes=32):
    width = ROW_BITS // lanes
    lane_mask = (1 << width) - 1
    result = 0
    for output in range(lanes):
        source = lane_source(output, pattern, ring_row, lanes)
        result |= ((value >> (width * source)) & lane_mask) << (width * output)
    return result


def slot_lanes(slots, pattern, ring_row, lanes=32):
    """Bit mask of the output lanes fed from the given input slots."""
    width = ROW_BITS // lanes
    per_slot = lanes // SLOTS
    mask = 0
    for output in range(lanes):
        if lane_source(output, pattern, ring_row, lanes) // per_slot in slots:
            mask |= ((1 << width) - 1) << (width * output)
    return mask


def slot_bits(slots):
    mask = 0
    for slot in slots:
        mask |= ((1 << SLOT_BITS) - 1) << (SLOT_BITS * slot)
    return mask


# BANK SELECT

class BankSelect:
    """Decides in each cycle whether a waiting tile beat takes the staging banks in the next one.

    The base revision gives them to every waiting beat. Change order 1 gives them to the reads while
    the window is full, until four such cycles in a row have passed with a beat waiting.
    """

    def __init__(self, revision=BASE):
        if revision not in REVISIONS:
            raise ValueError("revision %s" % revision)
        self.revision = revision
        self.read_cycles = 0

    def write_wins(self, beat_waiting, window_full):
        reads_win = (self.revision == CHANGE1 and beat_waiting and window_full
                     and self.read_cycles < READ_CYCLES_MAX)
        self.read_cycles = self.read_cycles + 1 if reads_win else 0
        return beat_waiting and not reads_win


# SCHEDULE

class Pick:
    def __init__(self, cycle, operand, entries, first, issues):
        self.cycle = cycle
        self.operand = operand
        self.entries = entries
        self.first = first
        self.issues = issues    # the row's last grant, whichever request it is

    @property
    def slots(self):
        return [entry.slot for entry in self.entries if entry.slot is not None]


class Schedule:
    """Window pick with an always-fed queue.

    With no beats the tile is resident and no write takes the banks. Otherwise beats[i] is the
    cycle in which tile row i reaches the bank select, and a request enters the window only once its
    row is written. A write decided in cycle c reserves the banks in cycle c + 1, and its row can be
    read from cycle c + 3. The tensor core releases each row release_delay cycles after its issue;
    None releases at once.
    """

    def __init__(self, rows, credits=RING, release_delay=None, revision=BASE, beats=None):
        self.queue = [entry for row in rows for entry in row]
        self.remaining = {}
        for entry in self.queue:
            self.remaining[entry.operand] = self.remaining.get(entry.operand, 0) + 1
        self.credits = credits
        self.release_delay = release_delay
        self.picks = []
        self.conflict_cycles = 0
        self.window_full_cycles = 0
        self.credit_stall_cycles = 0
        self.cycles = 0
        self.bank_select = BankSelect(revision)
        self.beats = list(beats) if beats is not None else None
        self.written_cycles = []     # cycle in which each beat was given the banks
        self.beat_waits = []         # cycles from when each beat could take the banks to its decision

    def readable(self, entry, cycle):
        """Whether the request's tile row is written and can be read in this cycle.

        A request without a bank waits for row 0 of its tile, and one whose row lies beyond the tile
        waits for the tile's last row.
        """
        if self.beats is None:
            return True
        row = 0 if entry.bank is None else min(entry.row, len(self.beats) - 1)
        return row < len(self.written_cycles) and self.written_cycles[row] + 3 <= cycle

    def tile_step(self, cycle, window_full):
        """Bank select of one cycle; returns whether the next cycle is reserved for a write."""
        if self.beats is None:
            return False
        done = len(self.written_cycles)
        waiting = done < len(self.beats) and self.beats[done] <= cycle
        if not self.bank_select.write_wins(waiting, window_full):
            return False
        could = self.beats[done]
        if self.written_cycles:
            could = max(could, self.written_cycles[-1] + 1)
        self.beat_waits.append(cycle - could + 1)
        self.written_cycles.append(cycle)
        return True

    def run(self, limit=1000000):
        window = []
        started = set()
        releases = []
        reserved = False
        cycle = 0
        while (self.queue or window) and cycle < limit:
            while releases and releases[0] <= cycle:
                releases.pop(0)
                self.credits += 1
            while len(window) < WINDOW and self.queue and self.readable(self.queue[0], cycle):
                window.append(self.queue.pop(0))
            window_full = len(window) == WINDOW
            if window_full:
                self.window_full_cycles += 1
            banks_reserved = reserved
            reserved = self.tile_step(cycle, window_full)
            if not window:
                cycle += 1
                continue
            oldest = window[0].operand
            first = oldest not in started
            if first and self.credits == 0:
                self.credit_stall_cycles += 1
                cycle += 1
                continue
            used = set()
            granted = []
            conflict = False
            for entry in window:
                if entry.operand != oldest:
                    continue
                if entry.bank is None:
                    granted.append(entry)
                elif entry.bank in used or banks_reserved:
                    conflict = True
                else:
                    used.add(entry.bank)
                    granted.append(entry)
            if conflict:
                self.conflict_cycles += 1
            if not granted:
                cycle += 1
                continue
            if first:
                started.add(oldest)
                self.credits -= 1
            self.remaining[oldest] -= len(granted)
            pick = Pick(cycle, oldest, granted, first, self.remaining[oldest] == 0)
            self.picks.append(pick)
            if pick.issues and self.release_delay is not None:
                releases.append(cycle + self.release_delay)
            elif pick.issues:
                self.credits += 1
            window = [entry for entry in window if entry not in granted]
            cycle += 1
        self.cycles = cycle
        return self.picks


def operand_rows(words, fmt, pattern, tile, ring_start=0, lanes=32, revision=BASE, beats=None):
    """Final operand rows in issue order, built from the picks' masked writes.

    Returns a list of (ring row, value).  Every row is also checked against the
    direct gather and swizzle, so both readings of the rules must agree.
    """
    rows = [requests(word, fmt, index) for index, word in enumerate(words)]
    picks = Schedule(rows, revision=revision, beats=beats).run()
    gathered = [gathered_row(word, fmt, tile) for word in words]
    ring = {}
    result = []
    for pick in picks:
        ring_row = (ring_start + pick.operand) % RING
        data = swizzle(gathered[pick.operand] & slot_bits(pick.slots), pattern, ring_row, lanes)
        if pick.first:
            ring[ring_row] = data
        else:
            mask = slot_lanes(pick.slots, pattern, ring_row, lanes)
            ring[ring_row] = (ring[ring_row] & ~mask) | (data & mask)
        if pick.issues:
            expected = swizzle(gathered[pick.operand], pattern, ring_row, lanes)
            assert ring[ring_row] == expected, "masked writes disagree with the gather"
            result.append((ring_row, ring[ring_row]))
    assert len(result) == len(words)
    return result


def group_counts(words, fmt):
    """Ideal pick, conflict and window-full counts of one group, and a conflict ceiling."""
    rows = [requests(word, fmt, index) for index, word in enumerate(words)]
    schedule = Schedule(rows)
    schedule.run()
    # Each conflict cycle grants one entry of a bank that another entry of the row still waits for.
    ceiling = 0
    for row in rows:
        banks = [entry.bank for entry in row if entry.bank is not None]
        ceiling += len(banks) - len(set(banks))
    return {
        "picks": len(schedule.picks),
        "conflict": schedule.conflict_cycles,
        "window_full": schedule.window_full_cycles,
        "conflict_ceiling": ceiling,
    }


# SELF CHECK

def self_check():
    # review case R2: banks 0,1,0,3 then 2,3,1,0 in FP8
    first = encode(0xFFFFFFFF, [0, 0, 2, 0], FP8)
    second = encode(0xFFFFFFFF, [2, 2, 3, 1], FP8)
    assert [entry.bank for entry in requests(first, FP8)] == [0, 1, 0, 3]
    assert [entry.bank for entry in requests(second, FP8)] == [2, 3, 1, 0]
    rows = [requests(first, FP8, 0), requests(second, FP8, 1)]
    schedule = Schedule(rows)
    picks = schedule.run()
    assert [(pick.operand, pick.slots) for pick in picks] == [(0, [0, 1, 3]), (0, [2]), (1, [0, 1, 2, 3])]
    assert schedule.conflict_cycles == 1

    # all four segments in one bank
    same = encode(0x01010101, [4, 3, 2, 1], FP8)
    assert [entry.bank for entry in requests(same, FP8)] == [0, 0, 0, 0]
    schedule = Schedule([requests(same, FP8, 0)])
    assert len(schedule.run()) == 4 and schedule.conflict_cycles == 3

    # all-zero row
    zero = requests(encode(0, [7, 7, 9, 9], BF16), BF16)
    assert len(zero) == 1 and zero[0].bank is None and zero[0].last

    # BF16 layout
    word = encode(0x12345678, [5, 5, 9, 9], BF16)
    assert decode(word, BF16) == (0x12345678, [5, 5, 9, 9])
    assert field(word, 0, 16) == 0x5678 and field(word, 24, 16) == 0x1234

    # swizzles are permutations for both lane counts
    for lanes in (16, 32):
        for pattern in range(4):
            for ring_row in range(4):
                sources = sorted(lane_source(o, pattern, ring_row, lanes) for o in range(lanes))
                assert sources == list(range(lanes))
    assert lane_source(1, INTERLEAVE, 0) == 8 and lane_source(4, INTERLEAVE, 0) == 1
    assert lane_source(9, XOR, 0) == 8 and lane_source(8, ROTATE, 3) == 0

    # masked writes agree with the direct gather
    tile = lambda row: tile_row(3, row)
    words = [first, second, same, encode(0, [0, 0, 0, 0], FP8), encode(0x00FF00F0, [1, 6, 3, 2], FP8)]
    for pattern in range(4):
        operand_rows(words, FP8, pattern, tile, ring_start=62)

    # window full without credits and a beat in every cycle: the base writes every cycle, change
    # order 1 gives four cycles in five to the reads and writes each beat in the fifth
    full = [requests(encode(0x01010101, [4, 3, 2, 1], FP8), FP8, index) for index in range(8)]
    for revision, wait in ((BASE, 1), (CHANGE1, 5)):
        schedule = Schedule(full, credits=0, revision=revision, beats=[0] * 8 + list(range(8, 208)))
        schedule.run(limit=400)
        waits = schedule.beat_waits[8:]
        assert len(schedule.picks) == 0 and schedule.window_full_cycles > 390
        assert min(waits) == wait and max(waits) == wait, (revision, min(waits), max(waits))

    # a bank select that never sees a full window behaves as the base revision
    select = BankSelect(CHANGE1)
    assert all(select.write_wins(True, False) for _ in range(10))
    select = BankSelect(CHANGE1)
    assert [select.write_wins(True, True) for _ in range(10)] == [False] * 4 + [True] + [False] * 4 + [True]

    # rows gathered while their tile streams in do not depend on the revision
    words = [encode(0x0F0F0F0F, [row, (row + 1) % 16, (row + 2) % 16, row], FP8) for row in range(16)]
    words += [first, second, same]
    for pattern in range(4):
        streamed = [operand_rows(words, FP8, pattern, tile, 0, 32, revision, list(range(16)))
                    for revision in REVISIONS]
        assert streamed[0] == streamed[1] == operand_rows(words, FP8, pattern, tile)

    # a coordinate beyond the tile waits for the tile's last row and does not stall the rows behind it
    beyond = [encode(0xFFFFFFFF, [0, 1, 2, 3], FP8), encode(0xFFFFFFFF, [2, 243, 1, 3], FP8),
              encode(0xFFFFFFFF, [3, 2, 1, 0], FP8)]
    assert unspecified_slots(beyond[1], FP8, 4) == [1] and unspecified_slots(beyond[0], FP8, 4) == []
    rows = [requests(word, FP8, index) for index, word in enumerate(beyond)]
    for revision in REVISIONS:
        schedule = Schedule(rows, revision=revision, beats=[0, 1, 2, 3])
        picks = schedule.run(limit=200)
        assert [pick.operand for pick in picks if pick.issues] == [0, 1, 2]
        last_write = schedule.written_cycles[-1]
        assert min(pick.cycle for pick in picks if pick.operand == 1 and 1 in pick.slots) >= last_write + 3
    return True


if __name__ == "__main__":
    self_check()
    print("model self check passed")
