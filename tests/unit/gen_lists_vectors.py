#!/usr/bin/env python3
"""Vectors for lists_tb: profiles, tables and the reference model's lists and result words."""
import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import tlde_model as model  # noqa: E402

TIE_VALUES = [0, 1, -1, 2, -2, 5, -5, 300, -300, 32767, -32768]

# Lane lengths J of 2K PP2, 2K PP1, 8K PP3 and 8K PP1
LANE_LENGTHS = [142, 284, 568, 1024]


def fill_profile(rng, kind):
    if kind == "ties":
        return [(rng.choice(TIE_VALUES), rng.choice(TIE_VALUES)) for _ in range(1024)]
    if kind == "random":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(1024)]
    if kind == "noise":
        return [(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(1024)]
    if kind == "zero":
        return [(0, 0)] * 1024
    return [(-32768, -32768)] * 1024


def place_taps(rng, profile, count, tie_every, lane_length):
    """Strong taps, a third of them at negative pass indices and a third reported near delay 0, so that
    both the read window and the slot window wrap."""
    band = (2 * lane_length - 3) >> 2
    offset = model.delay_offset(lane_length)
    amplitude = 0
    for t in range(count):
        if t % 3 == 0:
            d = 1024 - rng.randint(1, min(band, 20))
        elif t % 3 == 1:
            d = (1024 - offset + rng.randint(0, 7)) & 1023
        else:
            d = rng.randrange(0, band)
        if tie_every == 0 or t % tie_every == 0:
            amplitude = rng.randint(8000, 32000)
        profile[d] = (amplitude, -amplitude) if rng.getrandbits(1) else (-amplitude, amplitude)


def fill_table(rng, entries):
    table = []
    for slot in range(16):
        entry = rng.choice(entries)
        shift = rng.randint(16, 40) if rng.randrange(4) == 0 else rng.randint(0, 15)
        base = (entry["delay"] - shift) & 1023
        if slot > 0 and rng.randrange(4) == 0:
            base = (table[-1] >> 16) & 1023
        enable = 1 if rng.randrange(5) else 0
        table.append((enable << 31) | (base << 16) | rng.getrandbits(16))
    return table


def fill_twin_tables(twin_rng):
    """Equal chips in slots 3 and 4 of group 1 and in slots 8 and 12 of group 2, every other slot disabled,
    so that ties across the two accumulator passes decide the slot."""
    tables = [[twin_rng.getrandbits(16) for _ in range(16)] for _ in (0, 1)]
    for g, pair in ((0, (3, 4)), (1, (8, 12))):
        chips = twin_rng.getrandbits(16)
        for slot in pair:
            tables[g][slot] = (1 << 31) | chips
    return tables


def pack(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def make_case(rng, depth, kind, taps, threshold, txid_threshold, ready_mode, hold, gaps, twins=False):
    lane_length = rng.choice(LANE_LENGTHS)
    offset = model.delay_offset(lane_length)
    band = (2 * lane_length - 3) >> 2
    profiles = [fill_profile(rng, kind), fill_profile(rng, "noise" if kind == "random" else kind)]
    if taps:
        place_taps(rng, profiles[0], taps, 2, lane_length)
        place_taps(rng, profiles[1], taps, 0, lane_length)

    found = [model.peak_search(p, threshold, depth, offset, lane_length) for p in profiles]
    if twins:
        tables = fill_twin_tables(random.Random(7))
    else:
        tables = [fill_table(rng, found[g]) for g in (0, 1)]
    checked = [model.txid_check(profiles[g], copy.deepcopy(found[g]), tables[g], txid_threshold, offset)
               for g in (0, 1)]
    run_number = rng.getrandbits(16)
    header = model.header_word(run_number, rng.getrandbits(12), rng.getrandbits(2), rng.getrandbits(3), depth)

    words = [threshold | (txid_threshold << 32),
             offset | (band << 16) | (ready_mode << 32) | (gaps << 36) | (hold << 40),
             header]
    words += [(pack(profiles[0][d]) << 32) | pack(profiles[1][d]) for d in range(1024)]
    words += [(tables[0][s] << 32) | tables[1][s] for s in range(16)]
    for lists in (found, checked):
        for g in (0, 1):
            words += [model.entry_word(g + 1, entry) for entry in lists[g]]
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=model.PEAK_DEPTH)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    depth = args.depth

    cases = [
        # levels with ties, full lists
        ("ties", 0, 0, 0, 0, 0, 0),
        ("ties", 0, 25, 200, 0, 0, 1),
        ("random", 0, rng.randint(0, 10 ** 6), rng.randint(0, 300000), 0, 0, 0),
        ("extreme", 0, 0, 0, 0, 0, 0),
        ("zero", 0, 0, 0, 0, 0, 0),
        ("random", 0, 0xFFFFFFFF, 0, 0, 0, 0),
        # few strong taps over noise: partly empty lists, wrapped windows
        ("noise", depth // 2 - 2, 8000000, rng.randint(0, 300000), 0, 0, 0),
        ("noise", depth // 2, 8000000, rng.randint(0, 300000), 0, 0, 1),
        ("noise", depth // 2 + 1, 8000000, rng.randint(0, 300000), 0, 0, 0),
        ("noise", depth + 3, 8000000, 0, 0, 0, 0),
        ("noise", depth + 3, 8000000, 0x1FFFFF, 0, 0, 0),
    ]
    # back-pressure: half, one in ten, long bursts, closed past start_g2
    for mode in (1, 2, 3, 4):
        cases.append(("ties", 0, 1, 100, mode, 3000 if mode == 4 else 0, 0))
        cases.append(("noise", depth // 2, 8000000, 100000, mode, 0, 0))

    # ties between the passes of the TxID check, last so that the cases above keep their vectors
    cases.append(("noise", depth // 2, 8000000, 0, 0, 0, 0, True))

    os.makedirs(args.out, exist_ok=True)
    words = [len(cases) | (depth << 16)]
    for case in cases:
        words += make_case(rng, depth, *case)
    with open(os.path.join(args.out, "lists.mem"), "w") as handle:
        handle.write("".join("%016x\n" % word for word in words))


if __name__ == "__main__":
    main()
