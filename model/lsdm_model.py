# ----------------------------------------------------------------------------
# lsdm_model.py    Bit-exact reference model of Lumpsucker-DM
# ----------------------------------------------------------------------------

import bisect
import collections
import math
import os
import pathlib
import re
from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_FILE = ROOT / "rtl" / "lsdm_pkg.sv"

# The lane count is a build define of the RTL (LSDM_LANES, default 3). The
# model takes the define's default from the package unless the environment
# variable of the same name, or set_lanes() (the --lanes option of the
# scripts), gives another lane count.
LANES_DEFINE  = "LSDM_LANES"
LANE_CHOICES  = (3, 4)


def read_package(path=PACKAGE_FILE):
    # Integer sizes of the package. A size given by a define, as LANES is,
    # takes the default of its `ifndef ... `define block.
    text = pathlib.Path(path).read_text()
    defines = {name: int(value) for name, value in re.findall(r"`define\s+(\w+)\s+(\d+)\s*$", text, re.M)}
    pattern = r"localparam\s+int\s+(\w+)\s*=\s*(\d+|`\w+)\s*;"
    sizes = {}
    for name, value in re.findall(pattern, text):
        if value.startswith("`"):
            if value[1:] not in defines:
                raise ValueError(f"{path}: {name} takes the define {value[1:]}, which has no default")
            sizes[name] = defines[value[1:]]
        else:
            sizes[name] = int(value)
    return sizes


PACKAGE = read_package()


def check_lanes(lanes):
    lanes = int(lanes)
    if lanes not in LANE_CHOICES:
        raise ValueError(f"LANES is 3 or 4, not {lanes}")
    return lanes


LANES              = check_lanes(os.environ.get(LANES_DEFINE) or PACKAGE["LANES"])
CONTEXTS           = 4 * LANES
PARTITIONS         = PACKAGE["PARTITIONS"]
CODEWORD_LENGTH    = PACKAGE["CODEWORD_LENGTH"]
WORDS_PER_CODEWORD = PACKAGE["WORDS_PER_CODEWORD"]
BIT_STORE_WORDS    = PACKAGE["BIT_STORE_WORDS"]
INPUT_BUFFER_WORDS = PACKAGE["INPUT_BUFFER_WORDS"]
WIDTH              = PACKAGE["WIDTH"]
RECIP_BITS         = PACKAGE["RECIP_BITS"]
RECIP_SHIFT        = PACKAGE["RECIP_SHIFT"]
COUNT_BITS         = PACKAGE["COUNT_BITS"]

MODES          = 4
ROWS_PER_MODE  = 64
ROWS           = MODES * ROWS_PER_MODE
PREFIX_BITS    = 6
WORD_BITS      = 64
MAX_K          = 511
R0_DEFAULT     = 1 << (WIDTH - 1)
ROUND_BLOCKS   = PARTITIONS * CONTEXTS
STEP_CYCLES    = 4
GROUP_CYCLES   = STEP_CYCLES * CODEWORD_LENGTH


def set_lanes(lanes):
    # Sets the lane count and the sizes that follow from it. Functions that
    # take a lane count read LANES when they are called.
    global LANES, CONTEXTS, ROUND_BLOCKS
    LANES = check_lanes(lanes)
    CONTEXTS = 4 * LANES
    ROUND_BLOCKS = PARTITIONS * CONTEXTS


# Fixed latencies in dsp_clk cycles, the same at 3 and 4 lanes
LOOKUP_LATENCY         = 4
SWAP_TO_OUTPUT_LATENCY = 6

RECIP = [(1 << RECIP_SHIFT) // (CODEWORD_LENGTH - t) for t in range(CODEWORD_LENGTH)]


# ----------------------------------------------------------------------------
# Composition rows
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Row:
    counts: tuple
    k: int
    r0: int = R0_DEFAULT


def make_counts(n0, n1, n2):
    return (n0, n1, n2, CODEWORD_LENGTH - n0 - n1 - n2)


def log2_int(value):
    shift = max(0, value.bit_length() - 60)
    return math.log2(value >> shift) + shift


def log2_multinomial(counts):
    value = math.factorial(sum(counts))
    for count in counts:
        value //= math.factorial(count)
    return log2_int(value)


def truncation_penalty(counts):
    spread = 2.0 ** -(WIDTH - 1) + 2.0 ** -RECIP_SHIFT
    penalty = 0.0
    most_left = 0
    for count in counts:
        most_left += count
        factor = most_left * most_left * spread
        for j in range(1, count + 1):
            penalty += math.log2(1.0 + factor / j)
    return penalty


def payload_bound(counts):
    return log2_multinomial(counts) - truncation_penalty(counts)


def payload_length(counts):
    # Rows with a single codeword have a negative bound but code k = 0 exactly.
    # The small guard keeps float rounding from lifting k onto the bound.
    bound = payload_bound(counts)
    return min(MAX_K, max(0, math.floor(bound - 1e-9)))


def make_row(counts, r0=R0_DEFAULT):
    return Row(tuple(counts), payload_length(counts), r0)


# ----------------------------------------------------------------------------
# Coding step
# ----------------------------------------------------------------------------

class CodingError(Exception):
    pass


def boundaries(r, t, counts):
    u = (r * RECIP[t]) >> RECIP_SHIFT
    c0, c1, c2, _ = counts
    return (0, u * c0, u * (c0 + c1), u * (c0 + c1 + c2)), u


def highest_amplitude(counts):
    for amplitude in (3, 2, 1, 0):
        if counts[amplitude]:
            return amplitude
    raise CodingError("no amplitude left")


def select_amplitude(v, bounds, h):
    s = h
    while bounds[s] > v:
        s -= 1
    return s


def narrow(r, bounds, h, s):
    top = r if s == h else bounds[s + 1]
    return bounds[s], top - bounds[s]


def leading_zeros(r):
    if r <= 0 or r >= 1 << WIDTH:
        raise CodingError(f"interval {r} outside {WIDTH} bits")
    return WIDTH - r.bit_length()


def reverse_bits(value, k):
    if k == 0:
        return 0
    return int(format(value, f"0{k}b")[::-1], 2)


def payload_window(source, k, position, count):
    shift = k - position - count
    chunk = source >> shift if shift >= 0 else source << -shift
    return chunk & ((1 << count) - 1)


@dataclass
class Codeword:
    amplitudes: list
    consumed: list
    slack_steps: int


def encode(row, payload):
    k = row.k
    if payload >> k:
        raise CodingError("payload wider than k")
    source = reverse_bits(payload, k)

    r = row.r0
    if not (1 << (WIDTH - 1)) <= r < (1 << WIDTH):
        raise CodingError("R0 outside [2^19, 2^20)")
    v = payload_window(source, k, 0, WIDTH - 1)
    position = WIDTH - 1
    counts = list(row.counts)
    amplitudes = []
    consumed = [position]
    slack_steps = 0

    for t in range(CODEWORD_LENGTH):
        if v >= r:
            raise CodingError(f"step {t}: V {v} not below R {r}")

        bounds, u = boundaries(r, t, counts)
        h = highest_amplitude(counts)
        if h < 3 and v >= u * (CODEWORD_LENGTH - t):
            slack_steps += 1
        s = select_amplitude(v, bounds, h)
        base, width = narrow(r, bounds, h, s)

        counts[s] -= 1
        if counts[s] < 0:
            raise CodingError(f"step {t}: count of amplitude {s} wrapped")

        z = leading_zeros(width)
        if z > 8:
            raise CodingError(f"step {t}: shift {z} above 8")
        r = width << z
        v = ((v - base) << z) | payload_window(source, k, position, z)
        position += z

        amplitudes.append(s)
        consumed.append(position)

    if composition(amplitudes) != tuple(row.counts):
        raise CodingError("codeword composition differs from its row")
    return Codeword(amplitudes, consumed, slack_steps)


def composition(amplitudes):
    counts = [0, 0, 0, 0]
    for amplitude in amplitudes:
        counts[amplitude] += 1
    return tuple(counts)


# ----------------------------------------------------------------------------
# Inverse matcher
# ----------------------------------------------------------------------------

@dataclass
class Decoded:
    payload: int
    candidates: int
    margin: float


def decode(row, amplitudes):
    if len(amplitudes) != CODEWORD_LENGTH:
        raise CodingError("codeword length")
    if composition(amplitudes) != tuple(row.counts):
        raise CodingError("codeword composition differs from its row")

    # low and r bound the stream bits read so far, taken as one integer
    r = row.r0
    low = 0
    position = WIDTH - 1
    counts = list(row.counts)

    for t, s in enumerate(amplitudes):
        bounds, _ = boundaries(r, t, counts)
        h = highest_amplitude(counts)
        if s > h or counts[s] == 0:
            raise CodingError(f"step {t}: amplitude {s} has no count")
        base, width = narrow(r, bounds, h, s)
        if width <= 0:
            raise CodingError(f"step {t}: empty interval")
        counts[s] -= 1

        z = leading_zeros(width)
        low = (low + base) << z
        r = width << z
        position += z

    k = row.k
    spare = position - k
    if spare < 0:
        raise CodingError("codeword reads fewer bits than k")
    first = -((-low) >> spare)
    last = min((low + r - 1) >> spare, (1 << k) - 1)
    candidates = max(0, last - first + 1)
    margin = spare - math.log2(r)
    payload = reverse_bits(first, k) if candidates == 1 else None
    return Decoded(payload, candidates, margin)


# ----------------------------------------------------------------------------
# Mode tables
# ----------------------------------------------------------------------------

# Maxwell-Boltzmann scale for each shaped mode, amplitudes 1, 3, 5 and 7
SHAPE_SCALES = (0.065, 0.045, 0.030)

# Directed rows at the top of mode 0, in prefix order from 56
SPECIAL_ROWS = (
    (128, 128, 0),
    (96, 96, 64),
    (256, 0, 0),
    (0, 0, 0),
    (255, 1, 0),
    (1, 2, 3),
    (247, 4, 5),
    (245, 10, 0),
)

SLACK_PREFIXES = (56, 57)
SMALL_K_PREFIXES = (58, 59, 60, 61, 62, 63)


def quantize(weights):
    total = sum(weights)
    exact = [CODEWORD_LENGTH * weight / total for weight in weights]
    counts = [math.floor(value) for value in exact]
    order = sorted(range(4), key=lambda a: counts[a] - exact[a])
    for a in order[: CODEWORD_LENGTH - sum(counts)]:
        counts[a] += 1
    return counts


def maxwell_boltzmann(scale):
    return quantize([math.exp(-scale * (2 * a + 1) ** 2) for a in range(4)])


def neighbours(centre, number, step=1):
    offsets = []
    span = range(-4, 5)
    for d0 in span:
        for d1 in span:
            for d2 in span:
                d3 = -(d0 + d1 + d2)
                if abs(d3) <= 4:
                    offsets.append((d0 * d0 + d1 * d1 + d2 * d2 + d3 * d3, (d0, d1, d2, d3)))
    offsets.sort()

    rows = []
    for _, offset in offsets:
        counts = [c + step * d for c, d in zip(centre, offset)]
        if min(counts) >= 0:
            rows.append(make_row(counts))
        if len(rows) == number:
            return rows
    raise ValueError("not enough neighbours")


def build_tables():
    modes = []
    shaped = [maxwell_boltzmann(scale) for scale in SHAPE_SCALES]

    special = [make_row(make_counts(*counts)) for counts in SPECIAL_ROWS]
    modes.append(neighbours(shaped[0], ROWS_PER_MODE - len(special)) + special)
    modes.append(neighbours(shaped[1], ROWS_PER_MODE))
    modes.append(neighbours(shaped[2], ROWS_PER_MODE))
    modes.append(neighbours([64, 64, 64, 64], ROWS_PER_MODE, step=8))
    return [row for mode in modes for row in mode]


def mode_rows(table, mode):
    return table[ROWS_PER_MODE * mode: ROWS_PER_MODE * (mode + 1)]


def coding_loss(row):
    return log2_multinomial(row.counts) - row.k


# ----------------------------------------------------------------------------
# Register words
# ----------------------------------------------------------------------------

ADDR_CTRL      = 0x0000
ADDR_STATUS    = 0x0001
ADDR_FLAGS     = 0x0002
ADDR_READ_PART = 0x0003
ADDR_INFO      = 0x0004
ADDR_COMP_BASE = 0x1000
ADDR_INTV_BASE = 0x2000

FLAG_REFUSED_IN_USE  = 0
FLAG_REFUSED_INVALID = 1
FLAG_PARITY_COMP     = 2
FLAG_PARITY_INTERVAL = 3
FLAG_UNMAPPED        = 4

COMP_LOW_MASK  = (1 << 27) - 1
COMP_HIGH_MASK = (1 << 29) - 1
INTERVAL_MASK  = (1 << 31) - 1
CTRL_MASK      = 0x7
READ_PART_MASK = 0x7
FLAGS_MASK     = 0x1F
PARITY_BIT     = 31


def with_parity(word):
    word &= (1 << PARITY_BIT) - 1
    return word | (bin(word).count("1") & 1) << PARITY_BIT


def parity_ok(word):
    return bin(word & 0xFFFFFFFF).count("1") % 2 == 0


def comp_low_word(counts):
    n0, n1, n2 = counts[0], counts[1], counts[2]
    return with_parity(n0 | n1 << 9 | n2 << 18)


def comp_high_word(k, r0):
    return with_parity(k | r0 << 9)


def interval_word(t):
    return with_parity(RECIP[t])


def ctrl_word(enable, mode):
    return (1 if enable else 0) | mode << 1


def row_writes(index, row):
    address = ADDR_COMP_BASE + 2 * index
    return [
        (address, comp_low_word(row.counts)),
        (address + 1, comp_high_word(row.k, row.r0)),
    ]


def interval_writes():
    return [(ADDR_INTV_BASE + t, interval_word(t)) for t in range(CODEWORD_LENGTH)]


def setup_writes(table, mode):
    writes = []
    for index, row in enumerate(table):
        writes += row_writes(index, row)
    writes += interval_writes()
    writes.append((ADDR_CTRL, ctrl_word(True, mode)))
    return writes


def row_from_words(low, high):
    n0 = low & 0x1FF
    n1 = (low >> 9) & 0x1FF
    n2 = (low >> 18) & 0x1FF
    k = high & 0x1FF
    r0 = (high >> 9) & 0xFFFFF
    return Row((n0, n1, n2, CODEWORD_LENGTH - n0 - n1 - n2), k, r0)


class RegisterFile:
    # Control registers and one partition's tables as the host sees them.
    # in_flight and busy stand for the datapath state at the time of a write.

    def __init__(self):
        self.ctrl = 0
        self.flags = 0
        self.read_part = 0
        self.staged_low = 0
        self.comp_low = [0] * ROWS
        self.comp_high = [0] * ROWS
        self.interval = [0] * CODEWORD_LENGTH
        self.in_flight = [0] * MODES
        self.busy = False

    def set_flag(self, bit):
        self.flags |= 1 << bit

    def enabled(self):
        return bool(self.ctrl & 1)

    def mode(self):
        return (self.ctrl >> 1) & 3

    def status(self):
        bits = 0
        for mode in range(MODES):
            if self.in_flight[mode]:
                bits |= 1 << mode
        if self.busy:
            bits |= 1 << 4
        return bits

    def write(self, address, data):
        data &= 0xFFFFFFFF

        if address == ADDR_CTRL:
            self.ctrl = data & CTRL_MASK
        elif address == ADDR_FLAGS:
            self.flags &= ~data & FLAGS_MASK
        elif address == ADDR_READ_PART:
            self.read_part = data & READ_PART_MASK
        elif ADDR_COMP_BASE <= address < ADDR_COMP_BASE + 2 * ROWS:
            row = (address - ADDR_COMP_BASE) >> 1
            if address & 1:
                self.commit_row(row, data)
            else:
                self.staged_low = with_parity(data & COMP_LOW_MASK)
        elif ADDR_INTV_BASE <= address < ADDR_INTV_BASE + CODEWORD_LENGTH:
            self.write_interval(address - ADDR_INTV_BASE, data)
        else:
            self.set_flag(FLAG_UNMAPPED)

    def commit_row(self, row, data):
        high = with_parity(data & COMP_HIGH_MASK)
        low = self.staged_low
        mode = row // ROWS_PER_MODE
        entry = row_from_words(low, high)

        in_use = (self.enabled() and self.mode() == mode) or self.in_flight[mode] > 0
        invalid = sum(entry.counts[:3]) > CODEWORD_LENGTH or entry.r0 < R0_DEFAULT
        if in_use:
            self.set_flag(FLAG_REFUSED_IN_USE)
        if invalid:
            self.set_flag(FLAG_REFUSED_INVALID)
        if in_use or invalid:
            return

        self.comp_low[row] = low
        self.comp_high[row] = high

    def write_interval(self, t, data):
        if self.enabled() or any(self.in_flight) or self.busy:
            self.set_flag(FLAG_REFUSED_IN_USE)
            return
        self.interval[t] = with_parity(data & INTERVAL_MASK)

    def read(self, address):
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_FLAGS:
            return self.flags
        if address == ADDR_READ_PART:
            return self.read_part
        if address == ADDR_INFO:
            return LANES | WIDTH << 8
        if ADDR_COMP_BASE <= address < ADDR_COMP_BASE + 2 * ROWS:
            row = (address - ADDR_COMP_BASE) >> 1
            return self.comp_high[row] if address & 1 else self.comp_low[row]
        if ADDR_INTV_BASE <= address < ADDR_INTV_BASE + CODEWORD_LENGTH:
            return self.interval[address - ADDR_INTV_BASE]
        return 0

    def lookup(self, row):
        low = self.comp_low[row]
        high = self.comp_high[row]
        if not (parity_ok(low) and parity_ok(high)):
            self.set_flag(FLAG_PARITY_COMP)
        return row_from_words(low, high)

    def step_read(self, t):
        word = self.interval[t]
        if not parity_ok(word):
            self.set_flag(FLAG_PARITY_INTERVAL)
        return word & INTERVAL_MASK

    def table(self):
        return [row_from_words(low, high) for low, high in zip(self.comp_low, self.comp_high)]

    def recip_table(self):
        return [word & INTERVAL_MASK for word in self.interval]


# ----------------------------------------------------------------------------
# Blocks, dealing and framing
# ----------------------------------------------------------------------------

@dataclass
class Block:
    mode: int
    prefix: int
    payload: int
    k: int
    start: int = 0

    @property
    def length(self):
        return PREFIX_BITS + self.k


def partition_of(n, lanes=None):
    return (n // (4 * (lanes or LANES))) % PARTITIONS


def context_of(n, lanes=None):
    return n % (4 * (lanes or LANES))


def payload_words(block):
    count = max(1, -(-block.k // WORD_BITS))
    mask = (1 << WORD_BITS) - 1
    return [(block.payload >> (WORD_BITS * i)) & mask for i in range(count)]


def pack_stream(blocks):
    stream = 0
    position = 0
    for block in blocks:
        block.start = position
        stream |= (block.prefix | block.payload << PREFIX_BITS) << position
        position += block.length
    count = -(-position // WORD_BITS)
    mask = (1 << WORD_BITS) - 1
    return [(stream >> (WORD_BITS * i)) & mask for i in range(count)], position


def cut_stream(words, table, mode_of_block):
    stream = 0
    for index, word in enumerate(words):
        stream |= word << (WORD_BITS * index)
    total = WORD_BITS * len(words)

    blocks = []
    position = 0
    while position + PREFIX_BITS <= total:
        n = len(blocks)
        mode = mode_of_block(n)
        prefix = (stream >> position) & ((1 << PREFIX_BITS) - 1)
        k = table[ROWS_PER_MODE * mode + prefix].k
        if position + PREFIX_BITS + k > total:
            break
        payload = (stream >> (position + PREFIX_BITS)) & ((1 << k) - 1)
        blocks.append(Block(mode, prefix, payload, k, position))
        position += PREFIX_BITS + k
    return blocks, position


def codeword_beats(amplitudes):
    beats = []
    for j in range(WORDS_PER_CODEWORD):
        beat = 0
        for i in range(32):
            beat |= amplitudes[32 * j + i] << (2 * i)
        beats.append(beat)
    return beats


def beat_amplitudes(beat):
    return [(beat >> (2 * i)) & 3 for i in range(32)]


def frame_output(codewords, lanes=None):
    # The assembler reads the partitions in turn, so the first partition whose
    # group is incomplete holds back every later group.
    contexts = 4 * (lanes or LANES)
    beats = []
    group = 0
    while True:
        for partition in range(PARTITIONS):
            first = (group * PARTITIONS + partition) * contexts
            if first + contexts > len(codewords):
                return beats
            for n in range(first, first + contexts):
                beats += codeword_beats(codewords[n])
        group += 1


def run_blocks(table, blocks):
    return [encode(table[ROWS_PER_MODE * block.mode + block.prefix], block.payload) for block in blocks]


# ----------------------------------------------------------------------------
# Bit-store occupancy estimate
# ----------------------------------------------------------------------------

BUS_DELAY    = 3
CREDIT_DELAY = 3


@dataclass
class Occupancy:
    store_words: object
    max_words: int
    stall_cycles: int
    group_period: float
    amplitudes_per_cycle: float


def simulate_bit_store(blocks, codewords, store_words=BIT_STORE_WORDS, window_bits=0, start_delay=0,
                       bus_delay=BUS_DELAY, credit_delay=CREDIT_DELAY, lanes=None, warmup_groups=3, trace=None):
    # Cycle-level estimate of the splitter, input buffers, bit stores and
    # group starts. The output side and the input stream never hold back.
    # A lane with a window of window_bits frees a word that much earlier, and
    # start_delay adds cycles between the last stored word and the group start.
    # A list given as trace takes (cycle, partition, context, occupancy of the
    # partition's contexts) for every cycle in which an input buffer waits
    # for a full bit store.
    lanes = lanes or LANES
    contexts = 4 * lanes
    block_count = len(blocks)
    word_count = [len(payload_words(block)) for block in blocks]

    # word w of a block is freed when the lane has taken bit min(64(w+1), k)
    free_steps = []
    for n, codeword in enumerate(codewords):
        steps = []
        for w in range(word_count[n]):
            need = min(WORD_BITS * (w + 1), blocks[n].k) - window_bits
            steps.append(bisect.bisect_left(codeword.consumed, need))
        free_steps.append(steps)

    word_credits = [INPUT_BUFFER_WORDS] * PARTITIONS
    slot_free = [[True] * contexts for _ in range(PARTITIONS)]
    pending_block = [[None] * contexts for _ in range(PARTITIONS)]
    pending_ready = [[0] * contexts for _ in range(PARTITIONS)]
    stored = [[0] * contexts for _ in range(PARTITIONS)]
    stored_at = [[0] * contexts for _ in range(PARTITIONS)]
    occupancy = [[0] * contexts for _ in range(PARTITIONS)]
    input_buffer = [collections.deque() for _ in range(PARTITIONS)]
    group_end = [0] * PARTITIONS
    group_starts = [[] for _ in range(PARTITIONS)]
    events = collections.defaultdict(list)

    next_block = 0
    next_word = 0
    max_words = 0
    stall_cycles = 0
    cycle = 0
    limit = GROUP_CYCLES * (block_count // contexts + 8) * 2

    while cycle < limit:

        # Returns and frees
        for kind, partition, context in events.pop(cycle, ()):
            if kind == "word":
                word_credits[partition] += 1
            elif kind == "slots":
                slot_free[partition] = [True] * contexts
            elif kind == "free":
                occupancy[partition][context] -= 1
            elif kind == "arrive":
                input_buffer[partition].append(context)
            elif kind == "first":
                n = context
                slot = context_of(n, lanes)
                pending_block[partition][slot] = n
                pending_ready[partition][slot] = cycle + LOOKUP_LATENCY

        # Splitter
        if next_block < block_count:
            partition = partition_of(next_block, lanes)
            context = context_of(next_block, lanes)
            if word_credits[partition] and (next_word or slot_free[partition][context]):
                word_credits[partition] -= 1
                arrival = cycle + bus_delay
                if next_word == 0:
                    slot_free[partition][context] = False
                    events[arrival].append(("first", partition, next_block))
                events[arrival].append(("arrive", partition, context))
                next_word += 1
                if next_word == word_count[next_block]:
                    next_block += 1
                    next_word = 0

        # Input buffer to bit store
        for partition in range(PARTITIONS):
            queue = input_buffer[partition]
            if not queue:
                continue
            context = queue[0]
            if store_words is not None and occupancy[partition][context] >= store_words:
                stall_cycles += 1
                if trace is not None:
                    trace.append((cycle, partition, context, list(occupancy[partition])))
                continue
            queue.popleft()
            occupancy[partition][context] += 1
            stored[partition][context] += 1
            stored_at[partition][context] = cycle
            events[cycle + credit_delay].append(("word", partition, 0))
            if len(group_starts[partition]) >= warmup_groups:
                max_words = max(max_words, occupancy[partition][context])

        # Group start
        for partition in range(PARTITIONS):
            if cycle < group_end[partition]:
                continue
            ready = True
            settled = cycle - start_delay
            for context in range(contexts):
                n = pending_block[partition][context]
                if n is None or stored[partition][context] < word_count[n]:
                    ready = False
                    break
                if pending_ready[partition][context] > settled or stored_at[partition][context] > settled:
                    ready = False
                    break
            if not ready:
                continue

            group_starts[partition].append(cycle)
            group_end[partition] = cycle + GROUP_CYCLES
            events[cycle + credit_delay].append(("slots", partition, 0))
            for context in range(contexts):
                n = pending_block[partition][context]
                for step in free_steps[n]:
                    events[cycle + max(1, STEP_CYCLES * step)].append(("free", partition, context))
                pending_block[partition][context] = None
                stored[partition][context] = 0

        if next_block == block_count and all(not any(row) for row in occupancy):
            break
        cycle += 1

    starts = group_starts[0][warmup_groups:]
    if len(starts) < 2:
        raise ValueError("too few groups for a steady-state figure")
    period = (starts[-1] - starts[0]) / (len(starts) - 1)
    amplitudes = PARTITIONS * contexts * CODEWORD_LENGTH / period
    return Occupancy(store_words, max_words, stall_cycles, period, amplitudes)
