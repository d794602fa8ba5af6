#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py    Self-checks of the reference model and cases
# ----------------------------------------------------------------------------

import argparse
import math
import pathlib
import random
import sys
import time
import traceback

# Keep the source folder free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases
import lsdm_model as model

SEED             = 2
WORKED_CASE_R    = (655360, 658560)
OCCUPANCY_ROUNDS = 12
WINDOW_BITS      = 32

results = []


def check(name, function, *arguments):
    started = time.time()
    try:
        detail = function(*arguments)
        passed = True
    except Exception as error:
        detail = f"{type(error).__name__}: {error}"
        passed = False
        if not isinstance(error, (AssertionError, model.CodingError)):
            traceback.print_exc()
    results.append(passed)
    state = "PASS" if passed else "FAIL"
    print(f"{state}  {name:28s} {time.time() - started:6.1f} s  {detail or ''}")


def require(condition, message):
    if not condition:
        raise AssertionError(message)


# ----------------------------------------------------------------------------
# Coding
# ----------------------------------------------------------------------------

def worked_case():
    r = model.R0_DEFAULT
    counts = [251, 5, 0, 0]
    seen = []
    for t in range(5):
        bounds, _ = model.boundaries(r, t, counts)
        h = model.highest_amplitude(counts)
        base, width = model.narrow(r, bounds, h, 1)
        counts[1] -= 1
        r = width << model.leading_zeros(width)
        seen.append(r)
    require(tuple(seen[:2]) == WORKED_CASE_R, f"R sequence {seen[:2]}, expected {WORKED_CASE_R}")
    return "R " + ", ".join(str(value) for value in seen)


def sizes():
    package = model.PACKAGE
    require(model.WIDTH == 20 and model.RECIP_SHIFT == 30, "interval width or reciprocal scale")
    require(max(model.RECIP) < 1 << model.RECIP_BITS, "reciprocal wider than its field")
    require(model.MAX_K < 1 << model.COUNT_BITS, "k wider than its field")
    require(model.CONTEXTS <= 1 << package["CONTEXT_BITS"], "context field")
    require(model.LOOKUP_LATENCY <= 5 and model.SWAP_TO_OUTPUT_LATENCY <= 8, "fixed latency above its limit")
    return f"LANES {model.LANES}, C {model.CONTEXTS}, latencies {model.LOOKUP_LATENCY} and {model.SWAP_TO_OUTPUT_LATENCY}"


def table_rules(table):
    require(len(table) == model.ROWS, "row count")
    means = []
    for mode in range(model.MODES):
        rows = model.mode_rows(table, mode)
        require(len(set(row.counts for row in rows)) == model.ROWS_PER_MODE, f"mode {mode} repeats a multiset")
        for row in rows:
            require(sum(row.counts) == model.CODEWORD_LENGTH and min(row.counts) >= 0, f"counts {row.counts}")
            require(row.k == model.payload_length(row.counts), f"k of {row.counts} is not the bound")
            require(0 <= row.k <= model.MAX_K, f"k {row.k}")
            require(model.R0_DEFAULT <= row.r0 < 1 << model.WIDTH, f"R0 {row.r0}")
        means.append(sum(row.k for row in rows) / len(rows))

    top = model.mode_rows(table, model.MODES - 1)
    require(min(row.k for row in top) >= 490, "top mode has k below 490")
    require(means == sorted(means) and len(set(means)) == model.MODES, "mode rates are not distinct and rising")

    ks = [table[model.ROWS_PER_MODE * 0 + p].k for p in model.SMALL_K_PREFIXES]
    require(0 in ks and any(0 < k < 64 for k in ks), "no k = 0 or small-k row")
    return "k means " + ", ".join(f"{mean:.1f}" for mean in means)


def transcribed_encode(row, payload):
    # The step as written, on a list of payload bits, kept apart from the model
    bits = [(payload >> i) & 1 for i in range(row.k)]

    def bit(i):
        return bits[i] if i < len(bits) else 0

    R = row.r0
    V = 0
    for i in range(19):
        V = 2 * V + bit(i)
    taken = 19
    c = list(row.counts)
    out = []
    for t in range(256):
        m = 256 - t
        recip = 2 ** 30 // m
        u = R * recip // 2 ** 30
        B = [0, u * c[0], u * (c[0] + c[1]), u * (c[0] + c[1] + c[2])]
        h = max(j for j in range(4) if c[j] > 0)
        s = max(j for j in range(h + 1) if B[j] <= V)
        top = R if s == h else B[s + 1]
        V = V - B[s]
        R = top - B[s]
        c[s] -= 1
        while R < 2 ** 19:
            R = 2 * R
            V = 2 * V + bit(taken)
            taken += 1
        out.append(s)
    return out


def transcription(table):
    rng = random.Random(SEED + 4)
    count = 0
    for index, row in enumerate(table):
        for payload in (0, (1 << row.k) - 1, rng.getrandbits(row.k) if row.k else 0):
            require(model.encode(row, payload).amplitudes == transcribed_encode(row, payload), f"row {index} differs")
            count += 1
    return f"{count} codewords equal"


def payload_set(rng, k, count):
    payloads = [0, (1 << k) - 1]
    payloads += [rng.getrandbits(k) if k else 0 for _ in range(count)]
    return payloads


def round_trips(table, count):
    # Rows with one codeword (k = 0) sit at a margin of exactly zero, so the
    # worst margin is also given for the other rows.
    rng = random.Random(SEED)
    worst = math.inf
    worst_coded = (math.inf, None)
    codewords = 0
    for index, row in enumerate(table):
        for payload in payload_set(rng, row.k, count):
            codeword = model.encode(row, payload)
            require(model.composition(codeword.amplitudes) == row.counts, f"row {index}: composition")
            decoded = model.decode(row, codeword.amplitudes)
            require(decoded.candidates == 1, f"row {index}: {decoded.candidates} payloads decode from one codeword")
            require(decoded.payload == payload, f"row {index}: payload {payload:#x} came back as {decoded.payload}")
            require(decoded.margin >= 0, f"row {index}: margin {decoded.margin:.4f} bits")
            codewords += 1
            worst = min(worst, decoded.margin)
            if row.k and decoded.margin < worst_coded[0]:
                worst_coded = (decoded.margin, index)
    return (f"{codewords} codewords, worst margin {worst:.4f} bits, "
            f"{worst_coded[0]:.4f} bits where k > 0 (row {worst_coded[1]})")


def slack_band(table):
    # The directed rows must reach the slack band of an exhausted amplitude,
    # and the rule without the mask must break on them.
    reached = 0
    for prefix in model.SLACK_PREFIXES:
        row = table[prefix]
        require(row.counts[3] == 0, f"slack row {prefix} has a count for amplitude 3")
        codeword = model.encode(row, (1 << row.k) - 1)
        require(codeword.slack_steps > 0, f"slack row {prefix} never reaches the band")
        reached += codeword.slack_steps

    unmasked = model.highest_amplitude
    model.highest_amplitude = lambda counts: 3
    try:
        model.encode(table[model.SLACK_PREFIXES[0]], (1 << table[model.SLACK_PREFIXES[0]].k) - 1)
        broke = False
    except model.CodingError:
        broke = True
    finally:
        model.highest_amplitude = unmasked
    require(broke, "unmasked selection did not fail on the slack row")
    return f"{reached} steps in the band, unmasked rule fails"


def random_compositions(table, count):
    rng = random.Random(SEED + 1)
    steps = 0
    for _ in range(count):
        row = rng.choice(table)
        codeword = model.encode(row, rng.getrandbits(row.k) if row.k else 0)
        require(model.composition(codeword.amplitudes) == row.counts, "composition")
        steps += codeword.slack_steps
    return f"{count} codewords, {steps} steps in a slack band"


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def register_rules(table):
    registers = model.RegisterFile()
    for address, data in model.setup_writes(table, 1):
        registers.write(address, data)
    require(registers.flags == 0, f"setup flags {registers.flags:#x}")
    require(registers.table() == table, "table read back")
    require(registers.read(model.ADDR_CTRL) == 0x3, "CTRL")
    require(registers.read(model.ADDR_INFO) == model.LANES | model.WIDTH << 8, "INFO")

    # Parity comes from the block
    for index in range(model.ROWS):
        for word in (registers.comp_low[index], registers.comp_high[index]):
            require(model.parity_ok(word), f"row {index} parity")
    for word in registers.interval:
        require(model.parity_ok(word), "interval parity")
    registers.write(model.ADDR_COMP_BASE, model.comp_low_word((10, 20, 30, 196)) ^ 1 << 31)
    registers.write(model.ADDR_COMP_BASE + 1, model.comp_high_word(5, model.R0_DEFAULT) ^ 1 << 31)
    require(registers.comp_low[0] == model.comp_low_word((10, 20, 30, 196)), "write parity bit not ignored")
    require(registers.flags == 0, "mode 0 row refused while mode 1 runs")

    # Row of the active mode
    registers.write(model.ADDR_COMP_BASE + 2 * 64, model.comp_low_word((1, 1, 1, 253)))
    registers.write(model.ADDR_COMP_BASE + 2 * 64 + 1, model.comp_high_word(5, model.R0_DEFAULT))
    require(registers.flags == 1 << model.FLAG_REFUSED_IN_USE, "active mode row not refused")
    require(registers.table()[64] == table[64], "refused row changed the table")
    registers.write(model.ADDR_FLAGS, 1 << model.FLAG_REFUSED_IN_USE)
    require(registers.flags == 0, "FLAGS clear")

    # Invalid counts and R0, alone and with an in-flight mode
    registers.write(model.ADDR_COMP_BASE + 2 * 200, (200 | 50 << 9 | 10 << 18))
    registers.write(model.ADDR_COMP_BASE + 2 * 200 + 1, model.comp_high_word(5, model.R0_DEFAULT))
    require(registers.flags == 1 << model.FLAG_REFUSED_INVALID, "count sum above 256 not refused")
    registers.write(model.ADDR_COMP_BASE + 2 * 200, model.comp_low_word((100, 50, 10, 96)))
    registers.write(model.ADDR_COMP_BASE + 2 * 200 + 1, model.comp_high_word(5, model.R0_DEFAULT - 1))
    registers.in_flight[3] = 1
    registers.write(model.ADDR_COMP_BASE + 2 * 200 + 1, model.comp_high_word(5, model.R0_DEFAULT - 1))
    require(registers.flags == 3, "both refusal flags")
    require(registers.read(model.ADDR_STATUS) == 1 << 3, "STATUS in flight")
    registers.in_flight[3] = 0
    registers.write(model.ADDR_FLAGS, 0x1F)

    # Interval table while enabled, then while busy
    registers.write(model.ADDR_INTV_BASE + 7, 12345)
    require(registers.flags == 1 << model.FLAG_REFUSED_IN_USE, "interval write while enabled")
    registers.write(model.ADDR_CTRL, 0)
    registers.busy = True
    registers.write(model.ADDR_FLAGS, 0x1F)
    registers.write(model.ADDR_INTV_BASE + 7, 12345)
    require(registers.flags == 1 << model.FLAG_REFUSED_IN_USE, "interval write while busy")
    registers.busy = False
    registers.write(model.ADDR_FLAGS, 0x1F)
    registers.write(model.ADDR_INTV_BASE + 7, 12345 | 1 << 31)
    require(registers.interval[7] == model.with_parity(12345), "interval write")

    # Parity errors flag and pass the word as read
    registers.comp_low[5] ^= 1 << 3
    registers.lookup(5)
    require(registers.flags == 1 << model.FLAG_PARITY_COMP, "composition parity flag")
    registers.interval[9] ^= 1 << 30
    require(registers.step_read(9) == model.RECIP[9] ^ 1 << 30, "interval word as read")
    require(registers.flags == (1 << model.FLAG_PARITY_COMP | 1 << model.FLAG_PARITY_INTERVAL), "interval parity flag")
    registers.write(model.ADDR_FLAGS, 0x1F)

    # Unmapped and read-only addresses
    registers.write(model.ADDR_STATUS, 1)
    registers.write(0x0FFF, 1)
    require(registers.flags == 1 << model.FLAG_UNMAPPED, "unmapped flag")
    require(registers.read(0x0FFF) == 0 and registers.read(0x2100) == 0, "unmapped read")
    return "refusals, flags, parity"


# ----------------------------------------------------------------------------
# Streams and framing
# ----------------------------------------------------------------------------

def framing(table):
    rng = random.Random(SEED + 2)
    blocks = []
    for _ in range(model.ROUND_BLOCKS + model.CONTEXTS * 3 + 5):
        prefix = rng.randrange(model.ROWS_PER_MODE)
        row = table[model.ROWS_PER_MODE * 2 + prefix]
        blocks.append(model.Block(2, prefix, rng.getrandbits(row.k), row.k))
    words, bits = model.pack_stream(blocks)

    cut, used = model.cut_stream(words, table, lambda n: 2)
    require(used == bits and len(cut) == len(blocks), "cut length")
    require(all(a.payload == b.payload and a.prefix == b.prefix for a, b in zip(cut, blocks)), "cut content")

    codewords = [codeword.amplitudes for codeword in model.run_blocks(table, cut)]
    beats = model.frame_output(codewords)
    complete = model.ROUND_BLOCKS + model.CONTEXTS * 3
    require(len(beats) == model.WORDS_PER_CODEWORD * complete, "incomplete group was framed")
    for n in range(complete):
        amplitudes = []
        for beat in beats[model.WORDS_PER_CODEWORD * n: model.WORDS_PER_CODEWORD * (n + 1)]:
            amplitudes += model.beat_amplitudes(beat)
        require(amplitudes == codewords[n], f"block {n} out of order")
    require(model.partition_of(model.ROUND_BLOCKS - 1) == model.PARTITIONS - 1, "dealing")
    return f"{complete} of {len(blocks)} blocks framed"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def case_files(folder):
    sizes = read_hex(folder / "sizes.hex")
    setup = read_hex(folder / "setup.hex")
    words = read_hex(folder / "stream.hex")
    expect = read_hex(folder / "expect.hex")
    return judge_case(folder.name, sizes, setup, words, expect)


def case_blocks(sizes, setup, words):
    # The case's tables as the setup writes them, and its stream cut into blocks
    registers = model.RegisterFile()
    for line in setup:
        registers.write(line >> 32, line & 0xFFFFFFFF)
    require(registers.flags == 0, "setup raised flags")
    require(registers.recip_table() == model.RECIP, "interval table")
    table = registers.table()
    first_mode = registers.mode()

    # The switch block is the first block that starts at or after the switch word
    switch_bit = None if sizes[3] == 0xFFFFFFFF else model.WORD_BITS * sizes[3]
    second_mode = (sizes[4] >> 1) & 3
    head, used = model.cut_stream(words[: sizes[3]] if switch_bit is not None else words, table, lambda n: first_mode)
    blocks = head
    if switch_bit is not None:
        require(used == switch_bit, "stream before the switch word holds a partial block")
        tail, used = model.cut_stream(words[sizes[3]:], table, lambda n: second_mode)
        for block in tail:
            block.start += switch_bit
        blocks = head + tail
        used += switch_bit
    require(used == model.WORD_BITS * len(words), "stream ends in a partial block")
    return table, first_mode, blocks


def judge_case(name, sizes, setup, words, expect):
    require(len(sizes) == 5, "sizes.hex has five lines")
    require(sizes[:3] == [len(setup), len(words), len(expect)], "sizes.hex counts")
    table, first_mode, blocks = case_blocks(sizes, setup, words)
    codewords = [codeword.amplitudes for codeword in model.run_blocks(table, blocks)]
    require(model.frame_output(codewords) == expect, "expect.hex differs from the model")
    bench_shape(name, first_mode, sizes, blocks, expect)
    return f"{len(blocks)} blocks, {len(blocks) // model.CONTEXTS} groups of {model.CONTEXTS}"


# Sizes of the arrays of the top-level testbench
BENCH_LIMITS = {"setup": 2048, "stream": 32768, "expect": 32768, "blocks": 8192}
WORKLOAD_ROUNDS = 4


def can_hold(block):
    # The testbench holds a block in flight when the words up to its prefix
    # are in and its first payload word is not (tb/lsdm_tb.sv, can_hold).
    hold_word = (block.start + model.PREFIX_BITS + 63) // model.WORD_BITS
    first_end = block.start + model.PREFIX_BITS + min(block.k, model.WORD_BITS)
    return block.k > 0 and model.WORD_BITS * hold_word < first_end


def bench_shape(name, first_mode, sizes, blocks, expect):
    # What the testbench needs of each case at the model's lane count: whole
    # groups, every block at the output, whole rounds (uneven: whole rounds
    # and one group of partition 0), and the blocks that its runs hold in
    # flight.
    count = len(blocks)
    require(count % model.CONTEXTS == 0,
            f"{count} blocks are not whole groups of {model.CONTEXTS} ({count % model.CONTEXTS} over)")
    require(len(expect) == model.WORDS_PER_CODEWORD * count, f"{count - len(expect) // model.WORDS_PER_CODEWORD} blocks never reach the output")
    tail = model.CONTEXTS if name == "uneven" else 0
    require(count % model.ROUND_BLOCKS == tail and count > model.ROUND_BLOCKS,
            f"{count} blocks are not whole rounds of {model.ROUND_BLOCKS}" + (" and one group" if tail else ""))
    require(len(sizes) and sizes[0] <= BENCH_LIMITS["setup"] and sizes[1] <= BENCH_LIMITS["stream"]
            and sizes[2] <= BENCH_LIMITS["expect"] and count <= BENCH_LIMITS["blocks"], "case larger than the bench's arrays")
    if name == "basic":
        require(can_hold(blocks[0]), "block 0 cannot be held in flight")
    if name == "workload":
        rounds = count // model.ROUND_BLOCKS
        require(rounds >= WORKLOAD_ROUNDS, f"{rounds} rounds, the rate figure needs {WORKLOAD_ROUNDS}")
        require(first_mode == model.MODES - 1, f"mode {first_mode}, not the top mode")
        require(can_hold(blocks[5]), "block 5 cannot be held in flight")
    if name == "modeswitch":
        require(sizes[3] != 0xFFFFFFFF, "no switch word")
        last_old = sum(1 for block in blocks if block.start < model.WORD_BITS * sizes[3]) - 1
        require(can_hold(blocks[last_old]), f"block {last_old} before the switch cannot be held in flight")
    if name == "mixed":
        pairs = [n for n in range(model.ROUND_BLOCKS + 5, count - 1)
                 if can_hold(blocks[n]) and can_hold(blocks[n + 1]) and n % model.CONTEXTS and (n + 1) % model.CONTEXTS]
        require(pairs, "no two blocks in a row that can be held in flight")


def short_case(folder):
    # The check must refuse a case one block short of a whole group: smallk
    # without one of its 64-bit blocks, so that the stream still ends on a
    # word and expect.hex is the model's own framing of what is left.
    sizes = read_hex(folder / "sizes.hex")
    setup = read_hex(folder / "setup.hex")
    words = read_hex(folder / "stream.hex")
    table, _, blocks = case_blocks(sizes, setup, words)
    drop = next((n for n, block in enumerate(blocks) if block.length == model.WORD_BITS), None)
    require(drop is not None, "smallk has no 64-bit block to drop")
    kept = blocks[:drop] + blocks[drop + 1:]
    short_words, bits = model.pack_stream(kept)
    require(bits == model.WORD_BITS * len(short_words), "the short stream does not end on a word")
    codewords = [codeword.amplitudes for codeword in model.run_blocks(table, kept)]
    short_expect = model.frame_output(codewords)
    short_sizes = [len(setup), len(short_words), len(short_expect), sizes[3], sizes[4]]
    try:
        judge_case("smallk", short_sizes, setup, short_words, short_expect)
    except AssertionError as error:
        require("whole groups" in str(error), f"refused for another reason: {error}")
        return f"block {drop} taken out: {error}"
    raise AssertionError(f"a case of {len(kept)} blocks was not refused")


def uneven_layout(folder):
    # The uneven case at the model's lane count: in the model's bit-store
    # estimate, each partition's input waits only for its own long contexts,
    # and first for the first long context (the chosen bit alone) while the
    # context that differs from it in that bit, context 0, has room.
    sizes = read_hex(folder / "sizes.hex")
    setup = read_hex(folder / "setup.hex")
    words = read_hex(folder / "stream.hex")
    table, _, blocks = case_blocks(sizes, setup, words)
    codewords = model.run_blocks(table, blocks)
    trace = []
    estimate = model.simulate_bit_store(blocks, codewords, model.BIT_STORE_WORDS, warmup_groups=0, trace=trace)
    store = model.BIT_STORE_WORDS
    seen = []
    for partition, bit in gen_cases.UNEVEN_ROUNDS:
        stalls = [(cycle, context, occupancy) for cycle, p, context, occupancy in trace if p == partition]
        require(stalls, f"partition {partition} never waits for a full store")
        require(all((context >> bit) & 1 for _, context, _ in stalls),
                f"partition {partition} waits for a short context")
        _, context, occupancy = stalls[0]
        first = 1 << bit
        require(context == first and occupancy[first] == store and occupancy[first ^ (1 << bit)] < store,
                f"partition {partition}: first wait at context {context}, occupancy {occupancy}")
        seen.append(f"{partition}:{first}")
    require(len({p for p, _ in gen_cases.UNEVEN_ROUNDS}) == model.PARTITIONS, "a partition without long blocks")
    return (f"{len(trace)} cycles of waits, first long context full with context 0 free in partitions "
            f"{', '.join(seen)}, {estimate.amplitudes_per_cycle:.2f} ampl/cycle")


# ----------------------------------------------------------------------------
# Bit store
# ----------------------------------------------------------------------------

def occupancy_blocks(table, mode, prefixes):
    rng = random.Random(SEED + 3)
    blocks = []
    for _ in range(OCCUPANCY_ROUNDS * model.ROUND_BLOCKS):
        prefix = rng.choice(prefixes)
        row = table[model.ROWS_PER_MODE * mode + prefix]
        blocks.append(model.Block(mode, prefix, rng.getrandbits(row.k) if row.k else 0, row.k))
    return blocks, model.run_blocks(table, blocks)


def bit_store(table):
    # Every mode must keep the full rate with the package's store depth
    store = model.BIT_STORE_WORDS
    full_rate = 8 * model.LANES - 1e-9
    short_modes = []
    shaped = tuple(range(model.ROWS_PER_MODE - len(model.SPECIAL_ROWS)))
    print(f"      mode  no limit  {store} words          {store - 1} words          no limit, {WINDOW_BITS}-bit window")
    for mode in range(model.MODES):
        prefixes = shaped if mode == 0 else tuple(range(model.ROWS_PER_MODE))
        blocks, codewords = occupancy_blocks(table, mode, prefixes)
        demand = model.simulate_bit_store(blocks, codewords, None)
        full = model.simulate_bit_store(blocks, codewords, store)
        short = model.simulate_bit_store(blocks, codewords, store - 1)
        windowed = model.simulate_bit_store(blocks, codewords, None, window_bits=WINDOW_BITS)
        print(f"      {mode:4d}  {demand.max_words:2d} words  {full.amplitudes_per_cycle:5.2f} ampl/cycle  "
              f"{short.amplitudes_per_cycle:5.2f} ampl/cycle  {windowed.max_words:2d} words")
        if full.amplitudes_per_cycle < full_rate:
            short_modes.append(f"mode {mode} {full.amplitudes_per_cycle:.2f}")
    require(not short_modes, f"below {8 * model.LANES} amplitudes a cycle with {store} words: {', '.join(short_modes)}")

    top = model.MODES - 1
    blocks, codewords = occupancy_blocks(table, top, tuple(range(model.ROWS_PER_MODE)))
    full = model.simulate_bit_store(blocks, codewords, store)
    require(full.amplitudes_per_cycle >= full_rate, f"top mode {full.amplitudes_per_cycle:.2f} amplitudes a cycle")

    # Credit round trip, bus delay plus credit delay
    for delay in (4, 5):
        loop = model.simulate_bit_store(blocks, codewords, store, bus_delay=delay, credit_delay=delay)
        print(f"      top mode, credit round trip {2 * delay:2d} cycles: {loop.amplitudes_per_cycle:5.2f} ampl/cycle")

    # Extra cycles before each group start that still keep the full rate
    margin = 0
    while margin < 200:
        late = model.simulate_bit_store(blocks, codewords, store, start_delay=margin + 1)
        if late.amplitudes_per_cycle < full_rate:
            break
        margin += 1
    return (f"every mode at full rate with {store} words, the top mode using at most {full.max_words} "
            f"with {margin} cycles of start margin")


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def fault_slack():
    model.highest_amplitude = lambda counts: 3


def fault_shift():
    # New bits enter with the latest as the most significant
    window = model.payload_window

    def reversed_window(source, k, position, count):
        chunk = window(source, k, position, count)
        return int(format(chunk, f"0{count}b")[::-1], 2) if count > 1 else chunk
    model.payload_window = reversed_window


FAULTS = {"slack": fault_slack, "shift": fault_shift}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the reference model and the generated cases.")
    parser.add_argument("--random", type=int, default=16, help="random payloads for each row")
    parser.add_argument("--cases", type=pathlib.Path, help="folder of generated cases to check")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="break one step on purpose")
    parser.add_argument("--quick", action="store_true", help="leave out the bit-store estimate")
    parser.add_argument("--lanes", type=int, choices=model.LANE_CHOICES,
                        help=f"lanes of a partition; default ${model.LANES_DEFINE} or the package's {model.PACKAGE['LANES']}")
    arguments = parser.parse_args()
    if arguments.lanes:
        model.set_lanes(arguments.lanes)

    table = model.build_tables()
    if arguments.fault:
        FAULTS[arguments.fault]()
        print(f"fault {arguments.fault} injected")

    check("sizes", sizes)
    check("worked case", worked_case)
    check("table rules", table_rules, table)
    check("transcribed step", transcription, table)
    check("round trips", round_trips, table, arguments.random)
    check("slack band", slack_band, table)
    check("random compositions", random_compositions, table, 2000)
    check("registers", register_rules, table)
    check("framing", framing, table)

    if arguments.cases:
        check("short case refused", short_case, arguments.cases / "smallk")
        for name in gen_cases.CASES:
            check(f"case {name}", case_files, arguments.cases / name)
        check("uneven layout", uneven_layout, arguments.cases / "uneven")

    if not arguments.quick:
        check("bit store", bit_store, table)

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
