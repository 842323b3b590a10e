"""Prints the TxID reach tables of the specification (TxID check, Rates), swept on the reference model."""
import argparse
import inspect
import json
import math
import multiprocessing
import sys
import time
from pathlib import Path as FilePath

sys.path.insert(0, str(FilePath(__file__).resolve().parent.parent / "model"))
import tlde_model as model  # noqa: E402
from channel import SIGNATURE_CHIPS, Path, Signature, frame_pn, transmit_symbol  # noqa: E402

# Lane length J: the mode swept and the modes that share it
MODES = {1024: ((2, 0), "8K PP1"), 568: ((1, 0), "4K PP1, 8K PP2, PP3, PP8"),
         284: ((0, 0), "2K PP1, 4K PP2, PP3, PP8, 8K PP4, PP5"),
         142: ((0, 1), "2K PP2, PP3, PP8, 4K PP4, PP5, 8K PP6, PP7"), 71: ((0, 3), "2K PP4, PP5, 4K PP6, PP7"),
         36: ((0, 5), "2K PP6, PP7")}

ON_AIR = (3, 5, 9, 12)
# Pilot amplitude at the block's input for a gain of 1: the channel model's, unless --amplitude sets another
AMPLITUDE = inspect.signature(transmit_symbol).parameters["amplitude"].default
GAIN = 0.5
PHASES = {1: 0.4, 2: 2.0}
PROCESSES = 4


def span_of(fft, pattern):
    _, _, stored = model.grid_window(fft, pattern)
    return 2 * (stored // 2) - 3


def signed_path(fft, pattern, tap, phase, sequence):
    """Path of GAIN at pass tap position tap, as signed_path of the model tests."""
    dx, _ = model.pattern_spacing(pattern)
    span = span_of(fft, pattern)
    delay = 0.125 / dx + tap / (span * dx)
    return Path(delay, GAIN * complex(math.cos(phase), math.sin(phase)),
                signature=Signature(SIGNATURE_CHIPS[sequence]))


def run_channel(fft, pattern, group1, group2, slots, amplitude, seed=11):
    block = model.Tlde()
    block.write(model.ADDR_CONTROL, 1 | (fft << 1) | (pattern << 4))
    block.write(model.ADDR_LEVEL_THRESHOLD, 0)
    block.write(model.ADDR_TXID_THRESHOLD, model.TXID_THRESHOLD_RESET)
    for group in (1, 2):
        for slot in slots:
            block.write(model.ADDR_TXID_TABLE[group] + 4 * slot, (1 << 31) | SIGNATURE_CHIPS[slot])
    _, dy = model.pattern_spacing(pattern)
    pn = frame_pn(seed, model.N_P2[fft] + 2 * dy)
    for d in range(2 * dy):
        l = model.N_P2[fft] + d
        block.symbol(d == 0, pn[l], transmit_symbol(fft, pattern, d, pn[l], group1, group2, amplitude))
    return block.runs[-1]


def outcome(run, group, position, own):
    """(confirmed with own slot, confirmed with another slot, ratio) over the listed taps within one tap of
    round(position), the ratio 16 * S / amp of the own slot at the first local peak, else the strongest tap."""
    profile = run["profiles"][group]
    near = [entry for entry in run["lists"][group] if entry["valid"]
            and min((entry["delay"] - run["offset"] - round(position)) % 1024,
                    (round(position) - entry["delay"] + run["offset"]) % 1024) <= 1]
    addresses = [(entry["delay"] - run["offset"]) & 1023 for entry in near]
    peaks = [address for address in addresses if model.local_peak(profile, address)]
    address = (peaks + addresses)[0]
    score = model.txid_scores(profile, address, [SIGNATURE_CHIPS[own]])[0]
    ratio = 16 * score / model.txid_amplitude(profile[address])
    confirmed = any(entry["confirmed"] and entry["slot"] == own for entry in near)
    wrong = any(entry["confirmed"] and entry["slot"] != own for entry in near)
    return confirmed, wrong, ratio


def sweep_run(task):
    """Group 1 path at quarter q / 4 and group 2 path half a tap later, both carrying sequence."""
    lane_length, sequence, quarter, amplitude = task
    fft, pattern = MODES[lane_length][0]
    positions = {1: quarter, 2: quarter + 2}
    paths = {group: [signed_path(fft, pattern, positions[group] / 4, PHASES[group], sequence)] for group in (1, 2)}
    run = run_channel(fft, pattern, paths[1], paths[2], sorted(set(ON_AIR) | {sequence}), amplitude)
    return [(lane_length, sequence, group, positions[group], outcome(run, group, positions[group] / 4, sequence))
            for group in (1, 2)]


def sweep_tasks(lane_length, amplitude):
    bound = (2 * lane_length - 3) >> 2
    return [(lane_length, sequence, quarter, amplitude) for sequence in range(16)
            for quarter in range(-4 * bound - 2, 4 * (bound - 1) + 1)]


def sweep(lane_length, amplitude, pool):
    """Per sequence: positions (in quarter taps) missed and confirmed with another slot, by group, and the ratio
    range, over every quarter tap from -B to B - 1."""
    bound = (2 * lane_length - 3) >> 2
    results = [{"missed": {"1": [], "2": []}, "wrong": {"1": [], "2": []}, "ratio": [math.inf, 0]}
               for _ in range(16)]
    for pair in pool.imap_unordered(sweep_run, sweep_tasks(lane_length, amplitude), chunksize=8):
        for _, sequence, group, quarter, (confirmed, wrong, ratio) in pair:
            if not -4 * bound <= quarter <= 4 * (bound - 1):
                continue
            result = results[sequence]
            if not confirmed:
                result["missed"][str(group)].append(quarter)
            if wrong:
                result["wrong"][str(group)].append(quarter)
            result["ratio"] = [min(result["ratio"][0], ratio), max(result["ratio"][1], ratio)]
    for result in results:
        for lists in (result["missed"], result["wrong"]):
            for group in lists:
                lists[group].sort()
    return results


KINDS = (("on tap", {0}), ("halfway", {2}), ("quarter tap", {1, 3}), ("every position", {0, 1, 2, 3}))


def position_text(quarter):
    return ("%.2f" % (quarter / 4)).rstrip("0").rstrip(".")


def stretch(lane_length, missed, offsets):
    """((first, last), misses, positions): the longest stretch of the kind's positions without a miss (the lowest
    of equal ones, None without any), and the kind's misses and positions from -B to B - 1."""
    bound = (2 * lane_length - 3) >> 2
    quarters = [q for q in range(-4 * bound, 4 * (bound - 1) + 1) if q % 4 in offsets]
    best = []
    current = []
    for quarter in quarters:
        current = [] if quarter in missed else current + [quarter]
        if len(current) > len(best):
            best = current
    misses = sum(quarter in missed for quarter in quarters)
    return (best[0], best[-1]) if best else (None, None), misses, len(quarters)


def missed_in_both(result):
    return set(result["missed"]["1"]) | set(result["missed"]["2"])


def stretch_cell(lane_length, missed, offsets):
    (first, last), misses, _ = stretch(lane_length, missed, offsets)
    if first is None:
        return "none"
    if not misses:
        return "all"
    if first == last:
        return position_text(first)
    return "%s to %s" % (position_text(first), position_text(last))


def print_sequences(lane_length, results):
    bound = (2 * lane_length - 3) >> 2
    print("J = %d (%s), band %d to %d, longest stretch confirmed and misses by kind of position"
          % (lane_length, MODES[lane_length][1], -bound, bound - 1))
    for sequence, result in enumerate(results):
        cells = []
        for name, offsets in KINDS:
            _, misses, total = stretch(lane_length, missed_in_both(result), offsets)
            cells.append("%s %s, %d of %d missed" % (name, stretch_cell(lane_length, missed_in_both(result), offsets),
                                                      misses, total))
        wrong = len(result["wrong"]["1"]) + len(result["wrong"]["2"])
        print("  %2d 0x%04X  %s  wrong slot %d  ratio %.1f to %.1f"
              % (sequence, SIGNATURE_CHIPS[sequence], "  ".join(cells), wrong, *result["ratio"]))
    print()


def print_list_table(widths, rows):
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: %s" % " ".join(str(width) for width in widths))
    print()
    for cells in rows:
        print("\n".join(("   * - " if index == 0 else "     - ") + text for index, text in enumerate(cells)))
    print()


def print_report(amplitude, lanes):
    print("TxID reach by example sequence, printed by scripts/txid_reach.py: pilots at amplitude %g for a gain of 1, "
          "gain %g, group 1 at %.1f rad, group 2 half a tap later at %.1f rad, slots %s and the own slot enabled, "
          "TXID_THRESHOLD %d\n" % (amplitude, GAIN, PHASES[1], PHASES[2], ", ".join(str(slot) for slot in ON_AIR),
                                  model.TXID_THRESHOLD_RESET))
    order = sorted(lanes, reverse=True)
    for lane_length in order:
        print_sequences(lane_length, lanes[lane_length])

    rows = [["J", "modes", "band", "on tap", "halfway", "quarter tap", "ratio"]]
    for lane_length in order:
        bound = (2 * lane_length - 3) >> 2
        results = lanes[lane_length]
        missed = set().union(*(missed_in_both(result) for result in results))
        rows.append(["{:,}".format(lane_length), MODES[lane_length][1], "%d to %d" % (-bound, bound - 1)]
                    + [stretch_cell(lane_length, missed, offsets) for _, offsets in KINDS[:3]]
                    + ["%.1f to %.1f" % (min(result["ratio"][0] for result in results),
                                         max(result["ratio"][1] for result in results))])
    print_list_table((8, 30, 12, 14, 14, 14, 12), rows)

    rows = [["sequence", "chips"] + ["J = {:,}".format(lane_length) for lane_length in order]]
    for sequence in range(16):
        rows.append([str(sequence), "0x%04X" % SIGNATURE_CHIPS[sequence]]
                    + [stretch_cell(lane_length, missed_in_both(lanes[lane_length][sequence]), KINDS[3][1])
                       for lane_length in order])
    print_list_table([9, 9] + [14] * len(order), rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", help="JSON file of the sweep's outcome, written by the sweep")
    parser.add_argument("lanes", nargs="*", type=int, help="lane lengths J to sweep, all by default")
    parser.add_argument("--print-only", action="store_true", help="print from RESULTS without sweeping")
    parser.add_argument("--amplitude", type=float, default=AMPLITUDE,
                        help="pilot amplitude at the input for a gain of 1 (default %(default)g, the channel model's)")
    parser.add_argument("--processes", type=int, default=PROCESSES, help="sweep processes (default %(default)d)")
    arguments = parser.parse_args()

    if arguments.print_only:
        with open(arguments.results) as handle:
            results = json.load(handle)
        amplitude = results["amplitude"]
        lanes = {int(key): value for key, value in results["lanes"].items()}
    else:
        amplitude = arguments.amplitude
        lanes = {}
        started = time.time()
        with multiprocessing.Pool(arguments.processes) as pool:
            for lane_length in arguments.lanes or sorted(MODES, reverse=True):
                lanes[lane_length] = sweep(lane_length, amplitude, pool)
                with open(arguments.results, "w") as handle:
                    json.dump({"generator": "scripts/txid_reach.py", "amplitude": amplitude, "lanes": lanes}, handle)
                print("J = %d swept at %.0f s" % (lane_length, time.time() - started), file=sys.stderr)
    print_report(amplitude, lanes)


if __name__ == "__main__":
    main()
