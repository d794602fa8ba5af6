#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py    Test-case generator for the top-level testbench
# ----------------------------------------------------------------------------

import argparse
import itertools
import pathlib
import random
import sys
import time
from dataclasses import dataclass, replace

# Keep the source folder free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import lsdm_model as model

SEED      = 1
NO_SWITCH = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------------

@dataclass
class Segment:
    mode: int
    rounds: int
    prefixes: tuple
    patterns: dict
    groups: int = 0
    layout: object = None


ALL_PREFIXES   = tuple(range(model.ROWS_PER_MODE))
RANDOM_ONLY    = {"random": 1}
PATTERN_MIX    = {"random": 6, "zeros": 1, "ones": 1, "alternate": 1}
SLACK_PREFIXES = model.SLACK_PREFIXES * 40 + ALL_PREFIXES
SLACK_MIX      = {"ones": 3, "random": 1}
LONG_PREFIXES  = (57,)
UNEVEN_ROUNDS  = ((3, 2), (5, 0), (0, 1), (1, 3), (2, 0), (4, 2), (6, 1), (7, 3))


# Each pair of rounds gives one partition seven-word blocks in the contexts
# whose number has one chosen bit set, and one-word blocks everywhere else.
# The second round of the pair then finds the first long context's bit store
# full, while the context that differs from it in that bit has room. The
# other partitions never stall the input, so the long blocks arrive just
# after their partition's group start.
def uneven_prefixes(n):
    partition, bit = UNEVEN_ROUNDS[min(n // (2 * model.ROUND_BLOCKS), len(UNEVEN_ROUNDS) - 1)]
    long_block = model.partition_of(n) == partition and (model.context_of(n) >> bit) & 1
    return LONG_PREFIXES if long_block else model.SMALL_K_PREFIXES


CASES = {
    "basic":      [Segment(0, 2, ALL_PREFIXES, RANDOM_ONLY)],
    "workload":   [Segment(3, 5, ALL_PREFIXES, RANDOM_ONLY)],
    "smallk":     [Segment(0, 2, model.SMALL_K_PREFIXES, PATTERN_MIX)],
    "slack":      [Segment(0, 2, SLACK_PREFIXES, SLACK_MIX)],
    "modeswitch": [Segment(1, 2, ALL_PREFIXES, RANDOM_ONLY), Segment(2, 2, ALL_PREFIXES, RANDOM_ONLY)],
    "mixed":      [Segment(2, 3, ALL_PREFIXES, PATTERN_MIX)],
    "uneven":     [Segment(0, 16, ALL_PREFIXES, RANDOM_ONLY, groups=1, layout=uneven_prefixes)],
}

# The four-lane modeswitch ends its first mode with the group of one
# partition in round 1 rather than with a round. The testbench holds the last
# block of the old mode in flight, and that block is then the last context of
# the partition, so a partition that reports a wrong lookup mode leaves the
# 4-bit in-flight count of the old mode at 16 (zero) where 1 is due. At a round
# boundary every partition has reported whole groups of 16, and the count
# wraps back to the right value.
def switch_after(partition):
    return [
        Segment(1, 1, ALL_PREFIXES, RANDOM_ONLY, groups=partition + 1),
        Segment(2, 2, ALL_PREFIXES, RANDOM_ONLY, groups=model.PARTITIONS - partition - 1),
    ]


# Payload lengths that a case sets in place of the table's own. Row 63 of
# mode 0 takes k = 63 in uneven, which sets bits 0 to 5 of its bit count and
# stays below the row's bound.
K_CHANGES = {
    "uneven": {63: 63},
}


# ----------------------------------------------------------------------------
# Block streams
# ----------------------------------------------------------------------------

def make_payload(rng, k, pattern):
    if k == 0 or pattern == "zeros":
        return 0
    if pattern == "ones":
        return (1 << k) - 1
    if pattern == "alternate":
        return int("01" * k, 2) & ((1 << k) - 1)
    if pattern == "high":
        return rng.getrandbits(k) | ((1 << min(k, HIGH_BITS)) - 1)
    return rng.getrandbits(k)


def pick_pattern(rng, patterns):
    names = sorted(patterns)
    return rng.choices(names, weights=[patterns[name] for name in names])[0]


def make_block(rng, table, mode, prefix, patterns):
    k = table[model.ROWS_PER_MODE * mode + prefix].k
    payload = make_payload(rng, k, pick_pattern(rng, patterns))
    return model.Block(mode, prefix, payload, k)


def align_tail(rng, table, blocks, segment, start):
    # Pick the prefixes of the last blocks so that the segment ends on a word
    # boundary. The stream then holds no partial block at its end, and a mode
    # switch lands on the first bit of a word.
    by_length = {}
    for prefix in sorted(set(segment.prefixes)):
        length = model.PREFIX_BITS + table[model.ROWS_PER_MODE * segment.mode + prefix].k
        by_length.setdefault(length, []).append(prefix)
    lengths = sorted(by_length)

    for tail in range(0, 13):
        kept = blocks[: len(blocks) - tail]
        head = start + sum(block.length for block in kept)
        for combination in itertools.combinations_with_replacement(lengths, tail):
            if (head + sum(combination)) % model.WORD_BITS == 0:
                prefixes = [rng.choice(by_length[length]) for length in combination]
                rng.shuffle(prefixes)
                return kept + [make_block(rng, table, segment.mode, p, segment.patterns) for p in prefixes]
    raise ValueError("no prefix choice aligns the segment")


def make_blocks(rng, table, segments):
    blocks = []
    boundaries = []
    position = 0
    for segment in segments:
        count = segment.rounds * model.ROUND_BLOCKS + segment.groups * model.CONTEXTS
        chosen = []
        for n in range(len(blocks), len(blocks) + count):
            prefixes = segment.layout(n) if segment.layout else segment.prefixes
            chosen.append(make_block(rng, table, segment.mode, rng.choice(prefixes), segment.patterns))
        chosen = align_tail(rng, table, chosen, segment, position)
        boundaries.append((len(blocks), position))
        blocks += chosen
        position += sum(block.length for block in chosen)
    return blocks, boundaries


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def build_case(name, segments, rng, table):
    writes = model.setup_writes(table, segments[0].mode)
    registers = model.RegisterFile()
    for address, data in writes:
        registers.write(address, data)
    if registers.flags:
        raise AssertionError(f"{name}: setup raised flags {registers.flags:#x}")
    if registers.table() != table or registers.recip_table() != model.RECIP:
        raise AssertionError(f"{name}: tables read back differ")

    blocks, boundaries = make_blocks(rng, table, segments)
    words, bits = model.pack_stream(blocks)
    if bits != model.WORD_BITS * len(words):
        raise AssertionError(f"{name}: stream does not end on a word")

    # Mode of each block as the splitter samples it
    switch_blocks = [first for first, _ in boundaries]
    modes = [segment.mode for segment in segments]

    def mode_of_block(n):
        index = sum(1 for first in switch_blocks if first <= n) - 1
        return modes[index]

    # Re-cut the stream from its words with the tables read back
    cut, used = model.cut_stream(words, registers.table(), mode_of_block)
    if used != bits or [(b.mode, b.prefix, b.payload, b.k) for b in cut] != [(b.mode, b.prefix, b.payload, b.k) for b in blocks]:
        raise AssertionError(f"{name}: cut stream differs from the blocks")

    codewords = model.run_blocks(registers.table(), cut)
    for block, codeword in zip(cut, codewords):
        row = table[model.ROWS_PER_MODE * block.mode + block.prefix]
        if model.decode(row, codeword.amplitudes).payload != block.payload:
            raise AssertionError(f"{name}: round trip failed at block start {block.start}")

    beats = model.frame_output([codeword.amplitudes for codeword in codewords])
    if len(beats) != model.WORDS_PER_CODEWORD * len(cut):
        raise AssertionError(f"{name}: blocks left out of the output")

    switch_word = NO_SWITCH
    switch_ctrl = 0
    if len(segments) > 1:
        first, start = boundaries[1]
        switch_word = start // model.WORD_BITS
        previous = cut[first - 1]
        if start % model.WORD_BITS or previous.start + model.PREFIX_BITS > model.WORD_BITS * switch_word:
            raise AssertionError(f"{name}: switch block is not word aligned")
        switch_ctrl = model.ctrl_word(True, segments[1].mode)

    return {
        "writes": writes,
        "words": words,
        "beats": beats,
        "sizes": [len(writes), len(words), len(beats), switch_word, switch_ctrl],
        "blocks": cut,
        "slack_steps": sum(codeword.slack_steps for codeword in codewords),
    }


def save_case(folder, case):
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "setup.hex", [address << 32 | data for address, data in case["writes"]], 12)
    write_lines(folder / "stream.hex", case["words"], 16)
    write_lines(folder / "expect.hex", case["beats"], 16)
    write_lines(folder / "sizes.hex", case["sizes"], 8)


# ----------------------------------------------------------------------------
# Initial intervals
# ----------------------------------------------------------------------------

# The bits of R0 below bit 8 leave u of the first step unchanged, so they
# reach the codeword only when the first step takes the slack amplitude and
# R - B(h) keeps them. A payload that starts with 19 ones does so whenever
# R0 is below the row's reach, so half the rows draw R0 below it and the
# other half over all of [2^19, 2^20).
HIGH_BITS = model.WIDTH - 1


def slack_reach(row):
    # Lowest R0 at which V = 2^19 - 1 falls below B(h) of the first step
    h = model.highest_amplitude(row.counts)
    low, high = model.R0_DEFAULT, 1 << model.WIDTH
    while low < high:
        middle = (low + high) // 2
        bounds, _ = model.boundaries(middle, 0, row.counts)
        if bounds[h] > (1 << HIGH_BITS) - 1:
            high = middle
        else:
            low = middle + 1
    return low


def spread_r0(table, seed):
    rng = random.Random(seed)
    rows = []
    used = set()
    for row in table:
        top = slack_reach(row) if rng.random() < 0.5 else 1 << model.WIDTH
        r0 = rng.randrange(model.R0_DEFAULT, top)
        while r0 in used:
            r0 = rng.randrange(model.R0_DEFAULT, top)
        used.add(r0)
        rows.append(model.Row(row.counts, row.k, r0))
    return rows


# A case with all-one payloads keeps R0 = 2^19 in every row, because such a
# payload holds V at R - 1, in reach of the slack band, only from R0 = 2^19.
# The cases of random payloads take the spread R0 and give half their blocks
# a payload that starts with 19 ones.
def holds_ones(segments):
    return any("ones" in segment.patterns for segment in segments)


def with_high_payloads(segments):
    return [replace(segment, patterns={"random": 1, "high": 1}) for segment in segments]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def print_tables(table):
    print("mode  k range    mean k  mean loss (bits)")
    for mode in range(model.MODES):
        rows = model.mode_rows(table, mode)
        ks = [row.k for row in rows]
        loss = sum(model.coding_loss(row) for row in rows) / len(rows)
        print(f"{mode:4d}  {min(ks):3d} - {max(ks):3d}  {sum(ks) / len(ks):6.1f}  {loss:6.3f}")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the top-level testbench.")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--lanes", type=int, choices=model.LANE_CHOICES,
                        help=f"lanes of a partition; default ${model.LANES_DEFINE} or the package's {model.PACKAGE['LANES']}")
    parser.add_argument("--spread-r0", action="store_true",
                        help=f"in the cases of random payloads, a different R0 for every row, not {model.R0_DEFAULT}, "
                             "and half the payloads starting with 19 ones")
    parser.add_argument("--switch-after", type=int, choices=range(model.PARTITIONS), metavar="PARTITION",
                        help="modeswitch changes mode after this partition's group in round 1, not after round 1")
    arguments = parser.parse_args()
    if arguments.lanes:
        model.set_lanes(arguments.lanes)

    started = time.time()
    table = model.build_tables()
    spread_table = spread_r0(table, arguments.seed) if arguments.spread_r0 else table
    cases = dict(CASES)
    if arguments.switch_after is not None:
        cases["modeswitch"] = switch_after(arguments.switch_after)

    print(f"LANES {model.LANES}, {model.ROUND_BLOCKS} blocks a round, seed {arguments.seed}")
    print_tables(table)
    if arguments.spread_r0:
        r0s = [row.r0 for row in spread_table]
        print(f"R0 from {min(r0s)} to {max(r0s)}, {len(set(r0s))} values, in the cases of random payloads")
    print()
    print("case        blocks  words  beats  switch word  slack steps")

    # Each case has its own generator, so a case does not change when another
    # one is added or edited.
    for index, (name, segments) in enumerate(cases.items()):
        rng = random.Random(1000 * arguments.seed + index)
        case_table = list(table)
        if arguments.spread_r0 and not holds_ones(segments):
            case_table = list(spread_table)
            segments = with_high_payloads(segments)
        for row, k in K_CHANGES.get(name, {}).items():
            case_table[row] = model.Row(case_table[row].counts, k, case_table[row].r0)
        case = build_case(name, segments, rng, case_table)
        save_case(arguments.out / name, case)
        switch = case["sizes"][3]
        switch_text = "-" if switch == NO_SWITCH else str(switch)
        print(f"{name:10s}  {len(case['blocks']):6d}  {len(case['words']):5d}  {len(case['beats']):5d}  {switch_text:>11s}  {case['slack_steps']:11d}")

    print(f"\ngeneration took {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
