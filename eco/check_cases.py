#!/usr/bin/env python3
"""Compares regenerated cases with the committed ones: only ID check records may differ."""

import argparse
import os
import sys

CHECK_RECORD = 4
ADDR_ID = 0x0000


def read_records(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip()]


def is_id_check(record, value):
    word = int(record, 16)
    kind = word >> 60
    address = (word >> 32) & 0xFFFF
    return kind == CHECK_RECORD and address & 0xFFFC == ADDR_ID and word & 0xFFFFFFFF == value


def compare_case(name, committed, regenerated, old_id, new_id):
    errors = []
    expected = [os.path.join(folder, name, "expected.mem") for folder in (committed, regenerated)]
    if read_records(expected[0]) != read_records(expected[1]):
        errors.append(f"{name}: expected.mem differs")

    old = read_records(os.path.join(committed, name, "stimulus.mem"))
    new = read_records(os.path.join(regenerated, name, "stimulus.mem"))
    if len(old) != len(new):
        errors.append(f"{name}: stimulus.mem has {len(new)} records, committed {len(old)}")
        return errors, 0

    changed = 0
    for line, (before, after) in enumerate(zip(old, new), 1):
        if before == after:
            continue
        if is_id_check(before, old_id) and is_id_check(after, new_id):
            changed += 1
        else:
            errors.append(f"{name}: stimulus.mem record {line} is {after}, committed {before}")
    return errors, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("committed")
    parser.add_argument("regenerated")
    parser.add_argument("--old", required=True, help="ID in the committed cases, hexadecimal")
    parser.add_argument("--new", required=True, help="ID in the regenerated cases, hexadecimal")
    arguments = parser.parse_args()
    old_id = int(arguments.old, 16)
    new_id = int(arguments.new, 16)

    cases = sorted(entry for entry in os.listdir(arguments.committed)
                   if os.path.isdir(os.path.join(arguments.committed, entry)))
    regenerated = sorted(entry for entry in os.listdir(arguments.regenerated)
                         if os.path.isdir(os.path.join(arguments.regenerated, entry)))
    errors = []
    if cases != regenerated:
        errors.append(f"case folders differ: committed {cases}, regenerated {regenerated}")

    total = 0
    for name in cases:
        if name not in regenerated:
            continue
        case_errors, changed = compare_case(name, arguments.committed, arguments.regenerated, old_id, new_id)
        errors.extend(case_errors)
        total += changed
        print(f"{name:12s} ID records changed {changed:3d}  expected.mem "
              f"{'differs' if any('expected.mem' in error for error in case_errors) else 'identical'}")

    # A regeneration that left every ID as it was has not taken the patched model
    if total == 0:
        errors.append(f"no ID record changed from {arguments.old} to {arguments.new}")

    for error in errors[:20]:
        print("FAIL " + error)
    print(f"{'FAIL' if errors else 'PASS'}: {total} ID records changed, {len(errors)} other differences")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
