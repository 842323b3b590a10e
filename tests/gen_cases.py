#!/usr/bin/env python3
"""Writes tests/cases/<case>/stimulus.mem and expected.mem from the reference model."""

import argparse
import math
import os
import random
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import tlde_model as model  # noqa: E402
from channel import Noise, Path, frame_pn, transmit_symbol  # noqa: E402

CASES_DIR = os.path.join(HERE, "cases")
CASE_NAMES = ["workload", "burst", "groups", "frames", "odd_pilots", "registers"]

# Spacing of two triggers that lets every run finish, with margin over the 14,000-cycle budget
PAIR_CYCLES = 14500


def spaced_idle(fft):
    carriers = model.KMAX[fft] + 1
    return max(0, math.ceil((PAIR_CYCLES - 2 * carriers) / 2)) + 64


def control_value(fft, pattern, enable=1):
    return enable | (fft << 1) | (pattern << 4)


# Separable window of the groups, -Tu/(8 Dx) <= tau < 0.3 Tu/Dx, as Dx * tau
WINDOW_EARLY = -0.125
WINDOW_LATE = 0.3


def window_delay(pattern, fraction):
    """Delay in fractions of Tu of a path at Dx * tau = fraction."""
    dx, _ = model.pattern_spacing(pattern)
    return fraction / dx


class Case:
    """Collects the stimulus records and drives the model with the same sequence."""

    def __init__(self, name):
        self.name = name
        self.records = []
        self.block = model.Tlde()
        self.control = None
        self.carriers = 0
        self.frame_seed = 0

    def write(self, address, data):
        self.records.append((3 << 60) | ((address & 0xFFFF) << 32) | (data & 0xFFFFFFFF))
        self.block.write(address, data)
        if address == model.ADDR_CONTROL:
            self.control = data

    def check(self, address, value=None):
        if value is None:
            value = self.block.read(address)
        self.records.append((4 << 60) | ((address & 0xFFFF) << 32) | (value & 0xFFFFFFFF))

    def settings(self, level_threshold, txid_threshold, tables):
        self.write(model.ADDR_LEVEL_THRESHOLD, level_threshold)
        self.write(model.ADDR_TXID_THRESHOLD, txid_threshold)
        for group in (1, 2):
            for slot, value in enumerate(tables.get(group, [0] * 16)):
                self.write(model.ADDR_TXID_TABLE[group] + 4 * slot, value)

    def symbol(self, fft, pattern, frame_first, pn, idle, pilots):
        self.records.append((1 << 60) | (int(frame_first) << 59) | (pn << 58) | (fft << 56) | (pattern << 53)
                            | (idle & 0xFFFFFFFF))
        for k in sorted(pilots):
            re, im = pilots[k]
            self.records.append((2 << 60) | (k << 32) | ((re & 0xFFF) << 12) | (im & 0xFFF))
        self.carriers += model.KMAX[fft] + 1
        return self.block.symbol(frame_first, pn, pilots)

    def frame(self, fft, pattern, count, group1, group2, idle=None, noise_rms=3.0, seed=None):
        """One frame of count data symbols; CONTROL is written first when the mode changes."""
        if self.control != control_value(fft, pattern):
            self.write(model.ADDR_CONTROL, control_value(fft, pattern))
        if seed is None:
            self.frame_seed += 1
            seed = hash_seed(self.name, self.frame_seed)
        if idle is None:
            idle = spaced_idle(fft)
        pn = frame_pn(seed, model.N_P2[fft] + count)
        noise = Noise(seed + 1, noise_rms)
        runs = []
        for d in range(count):
            l = model.N_P2[fft] + d
            pilots = transmit_symbol(fft, pattern, d, pn[l], group1, group2, noise=noise)
            run = self.symbol(fft, pattern, d == 0, pn[l], idle if isinstance(idle, int) else idle(d), pilots)
            if run is not None:
                runs.append(run)
        return runs

    def finish(self):
        self.records.append(15 << 60)

    def expected(self):
        words = []
        for run in self.block.runs:
            words += model.run_words(0, run)
        return words

    def save(self):
        folder = os.path.join(CASES_DIR, self.name)
        os.makedirs(folder, exist_ok=True)
        write_mem(os.path.join(folder, "stimulus.mem"), self.records)
        write_mem(os.path.join(folder, "expected.mem"), self.expected())
        return {"case": self.name, "carriers": self.carriers, "runs": len(self.block.runs),
                "records": len(self.records)}


def hash_seed(name, index):
    return sum((position + 1) * ord(letter) for position, letter in enumerate(name)) * 1000 + index


def write_mem(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%016x\n" % word)


def random_paths(generator, pattern, count, main_gain):
    """A main path just after zero delay and count - 1 weaker echoes, all inside the separable window
    with a margin of 0.02 at either end."""
    paths = [Path(window_delay(pattern, generator.uniform(0, 0.02)), main_gain
                  * complex_phase(generator.uniform(0, 2 * math.pi)))]
    for _ in range(count - 1):
        fraction = generator.uniform(WINDOW_EARLY + 0.02, WINDOW_LATE - 0.02)
        gain = main_gain * generator.uniform(0.15, 0.6)
        paths.append(Path(window_delay(pattern, fraction), gain * complex_phase(generator.uniform(0, 2 * math.pi))))
    return paths


def complex_phase(angle):
    return complex(math.cos(angle), math.sin(angle))


# Settings from a trial run

def threshold_for(run, low=3, high=9):
    """A LEVEL_THRESHOLD that leaves between low and high entries in each group's list."""
    lane_length = len(run["carriers"]) // 2
    levels = {group: sorted((model.tap_level(sample) for d, sample in enumerate(run["profiles"][group])
                             if model.in_band(d, lane_length)), reverse=True)
              for group in (1, 2)}
    candidates = sorted(set(levels[1][:16] + levels[2][:16]), reverse=True)
    for upper, lower in zip(candidates, candidates[1:]):
        threshold = (upper + lower) // 2
        counts = [sum(1 for level in levels[group] if level > threshold) for group in (1, 2)]
        if all(low <= count <= high for count in counts):
            return threshold
    return (levels[1][low] + levels[2][low]) // 2


def txid_tables(run, generator):
    """Enabled slots over some listed taps, one enabled slot over no tap, one disabled slot over a tap."""
    tables = {}
    for group in (1, 2):
        table = [0] * 16
        listed = [entry for entry in run["lists"][group] if entry["valid"]]
        slots = generator.sample(range(16), 6)
        for slot, entry in zip(slots[:4], listed[:4]):
            base = (entry["delay"] - generator.randrange(0, 8)) % 1024
            table[slot] = (1 << 31) | (base << 16) | generator.getrandbits(16)
        free = [delay for delay in range(0, 1024, 16)
                if all((entry["delay"] - delay) % 1024 >= 16 for entry in listed)]
        table[slots[4]] = (1 << 31) | (generator.choice(free) << 16) | generator.getrandbits(16)
        if len(listed) > 4:
            table[slots[5]] = (listed[4]["delay"] << 16) | generator.getrandbits(16)
        tables[group] = table
    return tables


def txid_threshold_for(run, tables):
    """Midway in the spread of the best scores, so that some taps confirm and some don't."""
    scores = []
    for group in (1, 2):
        for value in tables[group]:
            if not value >> 31:
                continue
            base = (value >> 16) & 0x3FF
            for entry in run["lists"][group]:
                if entry["valid"] and (entry["delay"] - base) % 1024 < 16:
                    found = model.txid_scores(run["profiles"][group], entry["delay"], value & 0xFFFF,
                                              run["offset"])
                    scores.append(max(found))
                    break
    scores = sorted(set(scores))
    middle = len(scores) // 2
    return (scores[middle - 1] + scores[middle] + 1) // 2


def trial_run(fft, pattern, group1, group2, seed, level_threshold=0):
    """First run of a frame alone, on a fresh model."""
    trial = Case("trial")
    trial.write(model.ADDR_LEVEL_THRESHOLD, level_threshold)
    runs = trial.frame(fft, pattern, 2 * model.pattern_spacing(pattern)[1], group1, group2, seed=seed)
    return runs[0]


def tuned_settings(fft, pattern, group1, group2, seed, generator):
    first = trial_run(fft, pattern, group1, group2, seed)
    level_threshold = threshold_for(first)
    listed = trial_run(fft, pattern, group1, group2, seed, level_threshold)
    tables = txid_tables(listed, generator)
    return level_threshold, txid_threshold_for(listed, tables), tables


# Cases

def case_workload():
    case = Case("workload")
    generator = random.Random(2024)
    modes = [(0, 0), (0, 1), (1, 2), (2, 1), (2, 0), (0, 7)]
    for index, (fft, pattern) in enumerate(modes):
        _, dy = model.pattern_spacing(pattern)
        group1 = random_paths(generator, pattern, generator.randint(3, 6), 0.55)
        group2 = random_paths(generator, pattern, generator.randint(3, 6), 0.4)
        group1[1].doppler = 8.0
        seed = hash_seed(case.name, 100 + index)
        settings = tuned_settings(fft, pattern, group1, group2, seed, generator)
        if index:
            case.check(model.ADDR_ID)
        case.settings(*settings)
        case.write(model.ADDR_CONTROL, control_value(fft, pattern))
        case.frame(fft, pattern, 2 * dy + 2, group1, group2, seed=seed)
    case.finish()
    confirmed = sum(entry["confirmed"] for run in case.block.runs for group in (1, 2)
                    for entry in run["lists"][group])
    assert confirmed > 0, "workload confirms no tap"
    return case


def case_burst():
    case = Case("burst")
    generator = random.Random(7)
    group1 = random_paths(generator, 1, 4, 0.55)
    group2 = random_paths(generator, 1, 3, 0.4)
    case.write(model.ADDR_CONTROL, control_value(0, 1))
    case.settings(2_000_000, 0, {})
    case.frame(0, 1, 16, group1, group2, idle=0)
    case.finish()
    return case


GROUPS_THRESHOLD = 400_000


def case_groups():
    """Group-2-only and group-1-echo-only channels with echoes at Tu/24 and Tu/12, in 2K PP1 and 8K PP1."""
    case = Case("groups")
    paths = [(0.0, 0.6), (1 / 24, 0.35), (1 / 12, 0.3)]
    for fft in (0, 2):
        for lone_group in (2, 1):
            channel = [Path(delay, gain * complex_phase(0.7 * index)) for index, (delay, gain) in enumerate(paths)]
            group1, group2 = (channel, []) if lone_group == 1 else ([], channel)
            if case.control is not None:
                case.check(model.ADDR_ID)
            case.settings(GROUPS_THRESHOLD, 0, {})
            for run in case.frame(fft, 0, 8, group1, group2):
                check_groups_run(run, lone_group, paths)
    case.finish()
    return case


def check_groups_run(run, lone_group, paths):
    """Every path listed in its own group within one tap, and nothing in the other group's list."""
    _, _, stored = model.grid_window(run["fft"], run["pattern"])
    dx, _ = model.pattern_spacing(run["pattern"])
    span = 2 * (stored // 2) - 3
    own = [entry for entry in run["lists"][lone_group] if entry["valid"]]
    for delay, _ in paths:
        expected = model.round_half_away(span * dx * delay)
        assert any(min((entry["delay"] - expected) % 1024, (expected - entry["delay"]) % 1024) <= 1
                   for entry in own), "groups: path at %g Tu missing from group %d" % (delay, lone_group)
    assert not any(entry["valid"] for entry in run["lists"][3 - lone_group]), \
        "groups: phantom tap in group %d" % (3 - lone_group)


def case_frames():
    """Run right after reset, a 9-symbol frame, then a pattern change and an FFT change at frame starts."""
    case = Case("frames")
    generator = random.Random(99)
    case.write(model.ADDR_CONTROL, control_value(0, 1))
    case.settings(1_000_000, 0, {})
    group1 = random_paths(generator, 1, 3, 0.55)
    group2 = random_paths(generator, 1, 3, 0.4)
    case.frame(0, 1, 9, group1, group2, idle=lambda d: 0 if d == 0 else spaced_idle(0))
    group1 = random_paths(generator, 3, 4, 0.55)
    group2 = random_paths(generator, 3, 3, 0.4)
    case.frame(0, 3, 5, group1, group2)
    group1 = random_paths(generator, 1, 3, 0.55)
    case.frame(1, 1, 6, group1, group2)
    case.finish()
    return case


def odd_trigger_modes(limit=4):
    """Modes whose trigger symbol has an odd scattered-pilot count, shortest frames first, 2K and 4K only."""
    found = []
    for fft in (0, 1):
        for pattern in range(8):
            _, dy = model.pattern_spacing(pattern)
            l_last = model.N_P2[fft] + 2 * dy - 1
            if model.pilot_count(fft, pattern, l_last) % 2:
                found.append(((model.KMAX[fft] + 1) * 2 * dy, fft, pattern))
    return [(fft, pattern) for _, fft, pattern in sorted(found)[:limit]]


def case_odd_pilots():
    case = Case("odd_pilots")
    generator = random.Random(13)
    for fft, pattern in odd_trigger_modes():
        _, dy = model.pattern_spacing(pattern)
        group1 = random_paths(generator, pattern, 3, 0.55)
        group2 = random_paths(generator, pattern, 3, 0.4)
        if case.control is not None:
            case.check(model.ADDR_ID)
        case.settings(1_000_000, 0, {})
        case.frame(fft, pattern, 2 * dy, group1, group2)
    case.finish()
    return case


def path_at_delay(fft, pattern, delay, gain, phase):
    """A path whose tap lands at reported delay (fractional, may be negative) of the given mode."""
    _, _, stored = model.grid_window(fft, pattern)
    span = 2 * (stored // 2) - 3
    return Path(window_delay(pattern, delay / span), gain * complex_phase(phase))


def lone_window(entries, index):
    """Base of a 16-tap window that holds entry index and no other listed entry."""
    delay = entries[index]["delay"]
    others = [entry["delay"] for position, entry in enumerate(entries) if entry["valid"] and position != index]
    for base in ((delay - shift) % 1024 for shift in range(16)):
        if all((other - base) % 1024 >= 16 for other in others):
            return base
    return None


def edge_tables(run, generator):
    """The usual slots, plus one whose window holds only the last list entry and one based at 512 or
    more over the band-edge echo."""
    tables = txid_tables(run, generator)
    special = {}
    for group in (1, 2):
        table = tables[group]
        entries = run["lists"][group]
        free = [slot for slot in range(16) if not table[slot]]
        last = model.PEAK_DEPTH - 1
        base = lone_window(entries, last)
        assert entries[last]["valid"] and base is not None, "registers: no lone window for the last entry"
        table[free[-1]] = (1 << 31) | (base << 16) | generator.getrandbits(16)
        high = [entry for entry in entries if entry["valid"] and entry["delay"] >= 512 + 16]
        assert high, "registers: no listed tap at a delay of 512 or more in group %d" % group
        table[free[-2]] = (1 << 31) | ((high[0]["delay"] - generator.randrange(0, 16)) << 16) \
            | generator.getrandbits(16)
        special[group] = (free[-1], free[-2])
    return tables, special


def slot_score(run, group, value):
    """Best lag score of the entry that an enabled slot takes first."""
    base = (value >> 16) & 0x3FF
    entry = next(entry for entry in run["lists"][group] if entry["valid"] and (entry["delay"] - base) % 1024 < 16)
    return max(model.txid_scores(run["profiles"][group], entry["delay"], value & 0xFFFF, run["offset"]))


def check_edge_run(run, special):
    """Full lists, a listed tap within 4 of the band edge, and both special slots confirming."""
    lane_length = len(run["carriers"]) // 2
    bound = (2 * lane_length - 3) >> 2
    for group in (1, 2):
        entries = run["lists"][group]
        assert all(entry["valid"] for entry in entries), "registers: group %d list not full" % group
        taps = [model.to_signed(entry["delay"] - run["offset"], 10) for entry in entries]
        edge = [tap for tap in taps if bound - 4 <= tap < bound or -bound <= tap < 4 - bound]
        assert edge, "registers: no listed tap near the band edge in group %d" % group
        last_slot, high_slot = special[group]
        assert entries[-1]["confirmed"] and entries[-1]["slot"] == last_slot, \
            "registers: last entry of group %d not confirmed by its slot" % group
        assert any(entry["confirmed"] and entry["slot"] == high_slot and entry["delay"] >= 512 for entry in entries), \
            "registers: slot above delay 512 in group %d confirms nothing" % group


def case_registers():
    """2K PP2 with full lists, an echo at the lower band edge (delay above 512) and TxID slots over the
    last entry and over that echo."""
    case = Case("registers")
    generator = random.Random(5)
    fft, pattern = 0, 1
    group1 = [path_at_delay(fft, pattern, delay, gain, phase) for delay, gain, phase in
              [(3, 0.55, 0.1), (-33.4, 0.3, 1.0), (21, 0.35, 2.0), (44, 0.28, 3.0), (62, 0.22, 4.0),
               (79, 0.16, 5.0)]]
    group2 = [path_at_delay(fft, pattern, delay, gain, phase) for delay, gain, phase in
              [(2.5, 0.4, 0.5), (-33.0, 0.25, 1.5), (30, 0.3, 2.5), (55, 0.2, 3.5), (70, 0.15, 4.5)]]
    seed = hash_seed(case.name, 1)
    case.write(model.ADDR_CONTROL, control_value(fft, pattern))
    case.check(model.ADDR_ID)
    case.check(model.ADDR_RUN_COUNT)

    first = trial_run(fft, pattern, group1, group2, seed)
    level_threshold = threshold_for(first, low=model.PEAK_DEPTH + 1, high=4 * model.PEAK_DEPTH)
    listed = trial_run(fft, pattern, group1, group2, seed, level_threshold)
    tables, special = edge_tables(listed, generator)
    # Both special slots of each group confirm, weaker slots may not
    txid_threshold = min(slot_score(listed, group, tables[group][slot]) for group in (1, 2)
                         for slot in special[group]) * 7 // 8
    case.settings(level_threshold, txid_threshold, tables)
    case.check(model.ADDR_LEVEL_THRESHOLD)
    case.check(model.ADDR_TXID_TABLE[2] + 4 * 15)
    case.frame(fft, pattern, 6, group1, group2, seed=seed)
    for run in case.block.runs:
        check_edge_run(run, special)
    case.check(model.ADDR_RUN_COUNT)
    case.check(model.ADDR_DROP_COUNT, 0)
    case.check(model.ADDR_OVERRUN_COUNT, 0)
    for group in (1, 2):
        for index in range(model.PEAK_DEPTH):
            case.check(model.ADDR_LIST[group] + 8 * index)
            case.check(model.ADDR_LIST[group] + 8 * index + 4)

    # masks of writable fields, and unmapped addresses
    case.write(model.ADDR_TXID_THRESHOLD, 0xFFFFFFFF)
    case.check(model.ADDR_TXID_THRESHOLD)
    case.write(model.ADDR_TXID_TABLE[1] + 4 * 3, 0xFFFFFFFF)
    case.check(model.ADDR_TXID_TABLE[1] + 4 * 3)
    case.write(model.ADDR_DROP_COUNT, 0)
    case.check(model.ADDR_DROP_COUNT, 0)
    case.check(model.ADDR_LIST[1] + 8 * model.PEAK_DEPTH)
    case.check(0x0020)
    case.write(model.ADDR_CONTROL, 0xFFFFFFFF)
    case.check(model.ADDR_CONTROL)
    case.write(model.ADDR_CONTROL, control_value(0, 1))
    case.check(model.ADDR_ID)
    case.finish()
    return case


BUILDERS = {
    "workload": case_workload,
    "burst": case_burst,
    "groups": case_groups,
    "frames": case_frames,
    "odd_pilots": case_odd_pilots,
    "registers": case_registers,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=CASE_NAMES)
    arguments = parser.parse_args()
    for name in arguments.cases:
        folder = os.path.join(CASES_DIR, name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        summary = BUILDERS[name]().save()
        print("%(case)-11s carriers %(carriers)7d  runs %(runs)2d  records %(records)6d" % summary)


if __name__ == "__main__":
    main()
