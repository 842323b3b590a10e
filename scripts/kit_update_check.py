#!/usr/bin/env python3
"""Holds the kit update's copies to the installed files: only Metal1 to Metal5 capacitance, times exactly 1.10."""

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

FACTOR = Decimal("1.10")
RULES = "$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
FLOW_RULES = "$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules"
TECH_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
CELL_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
BANNED = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_mux4_1"}


def number(token):
    try:
        return Decimal(token)
    except InvalidOperation:
        return None


def rule_figures(lines):
    """(line, column) of each capacitance figure of a Metal1 to Metal5 wire: coupling and fringe of every pattern table
    except RESOVER, whose columns are distances and resistance."""
    figures = set()
    metal, pattern = None, None
    for index, line in enumerate(lines):
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            metal, pattern = int(header[1]), header[2]
            continue
        fields = line.split()
        if metal is not None and metal <= 5 and pattern != "RESOVER" and len(fields) == 4 \
                and all(number(field) is not None for field in fields):
            figures |= {(index, 1), (index, 2)}
    return figures


def lef_figures(lines):
    figures = set()
    layer = None
    for index, line in enumerate(lines):
        opened = re.match(r"LAYER (\S+)\s*$", line)
        if opened:
            layer = opened[1]
        elif layer and re.match(rf"END {re.escape(layer)}\s*$", line):
            layer = None
        elif layer in {f"Metal{count}" for count in range(1, 6)}:
            fields = line.split()
            if fields[:2] == ["CAPACITANCE", "CPERSQDIST"]:
                figures.add((index, 2))
            elif fields[:1] == ["EDGECAPACITANCE"]:
                figures.add((index, 1))
    return figures


def compare(name, installed, copy, find_figures):
    """Faults of the copy: each differing token must be a listed figure times exactly FACTOR, and each nonzero listed
    figure must differ."""
    old_lines, new_lines = installed.read_text().split("\n"), copy.read_text().split("\n")
    if len(old_lines) != len(new_lines):
        return [f"{name}: {len(new_lines)} lines, installed {len(old_lines)}"], 0
    figures = find_figures(old_lines)
    faults = []
    scaled = 0
    for index, (old, new) in enumerate(zip(old_lines, new_lines)):
        old_fields, new_fields = old.split(), new.split()
        if len(old_fields) != len(new_fields):
            faults.append(f"{name}:{index + 1}: '{new.strip()}', installed '{old.strip()}'")
            continue
        for column, (was, now) in enumerate(zip(old_fields, new_fields)):
            listed = (index, column) in figures
            if was == now:
                if listed and number(was) != 0:
                    faults.append(f"{name}:{index + 1}: capacitance {was} left unscaled")
                continue
            if not listed:
                faults.append(f"{name}:{index + 1}: '{now}' changed from '{was}', which is no Metal1 to Metal5 capacitance")
            elif number(now) != number(was) * FACTOR:
                faults.append(f"{name}:{index + 1}: {now} is not {was} times {FACTOR}")
            else:
                scaled += 1
    return faults, scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit"), help="folder of the copies")
    kit = Path(parser.parse_args().kit)

    rules = Path(os.path.expandvars(RULES))
    tech_lef = Path(os.path.expandvars(TECH_LEF))
    faults = []
    shown = []
    for installed, find_figures in ((rules, rule_figures), (tech_lef, lef_figures)):
        copy = kit / installed.name
        if not installed.is_file() or not copy.is_file():
            shown.append(f"missing {installed if not installed.is_file() else copy}")
            faults.append(shown[-1])
            continue
        found, scaled = compare(installed.name, installed, copy, find_figures)
        print(f"kit_update_check: {installed.name}: {scaled} figures scaled, {len(found)} faults")
        faults += found
        shown += found[:8] + ([f"{installed.name}: and {len(found) - 8} more"] if len(found) > 8 else [])

    # Our flow reads the platform's rules, sign-off the PDK's. The copy stands for both only while they agree.
    others = []
    flow_rules = Path(os.path.expandvars(FLOW_RULES))
    if not flow_rules.is_file() or flow_rules.read_bytes() != rules.read_bytes():
        others.append(f"{flow_rules} is not the same as {rules}")

    banned_file = kit / "banned_cells.txt"
    banned = set(banned_file.read_text().split()) if banned_file.is_file() else set()
    if banned != BANNED:
        others.append(f"{banned_file} lists {sorted(banned)}, expected {sorted(BANNED)}")
    cells = set(re.findall(r"^MACRO (\S+)", Path(os.path.expandvars(CELL_LEF)).read_text(), re.M))
    others += [f"banned cell {cell} is not in the kit" for cell in sorted(banned - cells)]

    faults += others
    for fault in shown + others:
        print(f"FAIL  {fault}")
    if faults:
        print(f"kit_update_check: FAIL, {len(faults)} faults in {kit}")
        sys.exit(1)
    print(f"kit_update_check: PASS, {kit} differs from the kit only in Metal1 to Metal5 capacitance, times {FACTOR}")


if __name__ == "__main__":
    main()
