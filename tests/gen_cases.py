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
from channel import SIGNATURE_CHIPS, Noise, Path, Signature, frame_pn, transmit_symbol  # noqa: E402

CASES_DIR = os.path.join(HERE, "cases")
CASE_NAMES = ["workload", "burst", "groups", "frames", "odd_pilots", "registers", "separation", "txid"]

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


def signed(path, slot):
    path.signature = Signature(SIGNATURE_CHIPS[slot])
    return path


def sign_paths(paths, generator):
    """Every path but the last gets the sequence of its own transmitter slot; returns the slots."""
    slots = generator.sample(range(16), len(paths) - 1)
    for path, slot in zip(paths, slots):
        signed(path, slot)
    return slots


def txid_tables(on_air, generator):
    """Enabled slots for the transmitters on air but the last, which is written disabled, and one enabled
    slot whose sequence is on no path."""
    tables = {}
    for group in (1, 2):
        table = [0] * 16
        slots = on_air[group]
        for slot in slots[:-1]:
            table[slot] = (1 << 31) | SIGNATURE_CHIPS[slot]
        table[slots[-1]] = SIGNATURE_CHIPS[slots[-1]]
        idle = generator.choice([slot for slot in range(16) if slot not in slots])
        table[idle] = (1 << 31) | SIGNATURE_CHIPS[idle]
        tables[group] = table
    return tables


def trial_run(fft, pattern, group1, group2, seed, level_threshold=0):
    """First run of a frame alone, on a fresh model."""
    trial = Case("trial")
    trial.write(model.ADDR_LEVEL_THRESHOLD, level_threshold)
    runs = trial.frame(fft, pattern, 2 * model.pattern_spacing(pattern)[1], group1, group2, seed=seed)
    return runs[0]


def tuned_settings(fft, pattern, group1, group2, seed, on_air, generator):
    first = trial_run(fft, pattern, group1, group2, seed)
    return threshold_for(first), model.TXID_THRESHOLD_RESET, txid_tables(on_air, generator)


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
        on_air = {1: sign_paths(group1, generator), 2: sign_paths(group2, generator)}
        seed = hash_seed(case.name, 100 + index)
        settings = tuned_settings(fft, pattern, group1, group2, seed, on_air, generator)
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


# Stated leakage bounds by lane length J (group 2 path alone, group 1 echo beside a main path), in dB
SEPARATION_BOUNDS_DB = {36: (-30.9, -22.9), 71: (-35.0, -29.0), 568: (-35.0, -35.0)}


def between_taps(fft, pattern, fraction):
    """Dx * tau of a path halfway between the two pass taps around Dx * tau = fraction."""
    _, _, stored = model.grid_window(fft, pattern)
    span = 2 * (stored // 2) - 3
    tap = math.floor(span * (fraction - 0.125))
    return (tap + 0.5 + span / 8) / span


def case_separation():
    """Single-group paths halfway between taps in 2K PP5, 2K PP6, 2K PP7 and 8K PP2. LEVEL_THRESHOLD sits at
    the mode's bound below the path's own tap, so a leak above the bound would show as a listed phantom."""
    case = Case("separation")
    for fft, pattern in [(0, 4), (0, 5), (0, 6), (2, 1)]:
        _, dy = model.pattern_spacing(pattern)
        _, _, stored = model.grid_window(fft, pattern)
        alone, echo = SEPARATION_BOUNDS_DB[stored // 2]
        lone_path = Path(window_delay(pattern, between_taps(fft, pattern, 0.19)), 0.8 * complex_phase(0.4))
        echo_path = Path(window_delay(pattern, between_taps(fft, pattern, -0.055)), 0.4 * complex_phase(2.1))
        channels = [(2, [], [lone_path], alone), (1, [Path(0.0, 0.6), echo_path], [], echo)]
        for lone_group, group1, group2, bound in channels:
            path = (group1 or group2)[-1]
            seed = hash_seed(case.name, len(case.block.runs) + 1)
            trial = trial_run(fft, pattern, group1, group2, seed)
            own = own_level(trial, lone_group, path.delay)
            if case.control is not None:
                case.check(model.ADDR_ID)
            case.settings(int(own * 10 ** (bound / 10)), 0, {})
            for run in case.frame(fft, pattern, 2 * dy, group1, group2, seed=seed):
                check_separation_run(run, lone_group, path.delay)
    case.finish()
    return case


def expected_pass_position(run, delay):
    """Pass position of a path at delay (fractions of Tu), (2J - 3) * (Dx * tau - 1/8)."""
    _, _, stored = model.grid_window(run["fft"], run["pattern"])
    dx, _ = model.pattern_spacing(run["pattern"])
    span = 2 * (stored // 2) - 3
    return span * (dx * delay - 0.125)


def own_level(run, group, delay):
    """Strongest level within two taps of the path's pass position."""
    position = round(expected_pass_position(run, delay))
    return max(model.tap_level(run["profiles"][group][(position + offset) % 1024]) for offset in range(-2, 3))


def check_separation_run(run, lone_group, delay):
    """The path listed in its own group next to its pass position, and nothing in the other group's list."""
    position = expected_pass_position(run, delay) + run["offset"]
    own = [entry for entry in run["lists"][lone_group] if entry["valid"]]
    assert any(abs(model.to_signed(entry["delay"] - round(position), 10)) <= 1 for entry in own), \
        "separation: path at %g Tu missing from group %d" % (delay, lone_group)
    assert not any(entry["valid"] for entry in run["lists"][3 - lone_group]), \
        "separation: phantom tap above the bound in group %d" % (3 - lone_group)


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


def entry_near(run, group, delay):
    """Strongest listed entry within one step of a reported delay (fractional, may be negative)."""
    for entry in run["lists"][group]:
        distance = (entry["delay"] - round(delay)) % 1024
        if entry["valid"] and min(distance, 1024 - distance) <= 1:
            return entry
    return None


def check_registers_run(run, transmitters):
    """Full lists, a listed tap within 4 of the band edge, and the transmitters whose window wraps past
    address 1023 or whose delay reads 512 or more confirming their own slot."""
    lane_length = len(run["carriers"]) // 2
    bound = (2 * lane_length - 3) >> 2
    for group in (1, 2):
        entries = run["lists"][group]
        assert all(entry["valid"] for entry in entries), "registers: group %d list not full" % group
        taps = [model.to_signed(entry["delay"] - run["offset"], 10) for entry in entries]
        edge = [tap for tap in taps if bound - 4 <= tap < bound or -bound <= tap < 4 - bound]
        assert edge, "registers: no listed tap near the band edge in group %d" % group
        for delay, slot in transmitters[group]:
            entry = entry_near(run, group, delay)
            assert entry and entry["confirmed"] and entry["slot"] == slot, \
                "registers: transmitter at delay %g of group %d not confirmed by slot %d" % (delay, group, slot)


def case_registers():
    """2K PP2 with full lists, an echo at the lower band edge (delay above 512) and TxID slots over the
    last entry and over that echo."""
    case = Case("registers")
    generator = random.Random(5)
    fft, pattern = 0, 1
    group1 = [signed(path_at_delay(fft, pattern, delay, gain, phase), slot) for delay, gain, phase, slot in
              [(3, 0.55, 0.1, 2), (-33.4, 0.3, 1.0, 6), (21, 0.35, 2.0, 9), (50, 0.28, 3.0, 12),
               (62, 0.22, 4.0, 15), (79, 0.16, 5.0, 0)]]
    group2 = [signed(path_at_delay(fft, pattern, delay, gain, phase), slot) for delay, gain, phase, slot in
              [(2.5, 0.4, 0.5, 4), (-33.0, 0.25, 1.5, 7), (30, 0.3, 2.5, 10), (55, 0.2, 3.5, 13),
               (70, 0.15, 4.5, 1)]]
    on_air = {1: [2, 6, 9, 12, 15, 0], 2: [4, 7, 10, 13, 1]}
    # Reported delay 21 sits at pass tap -14, so its window wraps past address 1023 and holds no other path
    transmitters = {1: [(-33.4, 6), (21, 9)], 2: [(-33.0, 7)]}
    seed = hash_seed(case.name, 1)
    case.write(model.ADDR_CONTROL, control_value(fft, pattern))
    case.check(model.ADDR_ID)
    case.check(model.ADDR_RUN_COUNT)

    first = trial_run(fft, pattern, group1, group2, seed)
    level_threshold = threshold_for(first, low=model.PEAK_DEPTH + 1, high=4 * model.PEAK_DEPTH)
    case.settings(level_threshold, model.TXID_THRESHOLD_RESET, txid_tables(on_air, generator))
    case.check(model.ADDR_LEVEL_THRESHOLD)
    case.check(model.ADDR_TXID_TABLE[2] + 4 * 15)
    case.frame(fft, pattern, 6, group1, group2, seed=seed)
    for run in case.block.runs:
        check_registers_run(run, transmitters)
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


TXID_GAIN = 0.35
TXID_SNR_DB = 10.0


def case_txid():
    """Two transmitters and an echo without signature per group, and an enabled slot that matches nothing,
    at the specification's signal-to-noise ratio, in 2K PP1 and 8K PP1."""
    case = Case("txid")
    layout = {1: [(-41.2, 5), (12.1, 11), (58.3, None)], 2: [(-22.4, 0), (35.2, 14), (-60.1, None)]}
    idle = {1: 7, 2: 9}
    tables = {}
    for group in (1, 2):
        tables[group] = [0] * 16
        for slot in [slot for _, slot in layout[group] if slot is not None] + [idle[group]]:
            tables[group][slot] = (1 << 31) | SIGNATURE_CHIPS[slot]
    noise_rms = 1000 * TXID_GAIN / 10 ** (TXID_SNR_DB / 20)
    level_threshold = int((16000 * TXID_GAIN * 0.6) ** 2 / 2)
    for fft, pattern in ((0, 0), (2, 0)):
        _, _, stored = model.grid_window(fft, pattern)
        shift = (2 * (stored // 2) - 3) / 8
        paths = {}
        for group in (1, 2):
            paths[group] = []
            for index, (tap, slot) in enumerate(layout[group]):
                path = path_at_delay(fft, pattern, tap + shift, TXID_GAIN, 0.9 * index + group)
                paths[group].append(path if slot is None else signed(path, slot))
        if case.control is not None:
            case.check(model.ADDR_ID)
        case.settings(level_threshold, model.TXID_THRESHOLD_RESET, tables)
        _, dy = model.pattern_spacing(pattern)
        for run in case.frame(fft, pattern, 2 * dy + 2, paths[1], paths[2], noise_rms=noise_rms):
            check_txid_run(run, layout, idle)
        for group in (1, 2):
            for index in range(model.PEAK_DEPTH):
                case.check(model.ADDR_LIST[group] + 8 * index + 4)
    case.finish()
    return case


def check_txid_run(run, layout, idle):
    for group in (1, 2):
        for tap, slot in layout[group]:
            entry = entry_near(run, group, tap + run["offset"])
            assert entry, "txid: no entry at pass tap %g of group %d" % (tap, group)
            expected = (0, 0) if slot is None else (1, slot)
            assert (entry["confirmed"], entry["slot"]) == expected, \
                "txid: entry at pass tap %g of group %d gives %s" % (tap, group, (entry["confirmed"], entry["slot"]))
        assert not any(entry["confirmed"] and entry["slot"] == idle[group] for entry in run["lists"][group]), \
            "txid: slot %d of group %d confirms a tap" % (idle[group], group)


BUILDERS = {
    "workload": case_workload,
    "burst": case_burst,
    "groups": case_groups,
    "frames": case_frames,
    "odd_pilots": case_odd_pilots,
    "registers": case_registers,
    "separation": case_separation,
    "txid": case_txid,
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
