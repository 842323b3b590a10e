#!/usr/bin/env python3
"""Writes the kit update's copies of the extraction rules and technology LEF, and its list of banned cells."""

import argparse
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

RULES = "$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
TECH_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
BANNED = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_mux4_1"]
FACTOR = Decimal("1.10")
TOP_METAL = 5


def scaled(token, factor):
    """The figure times factor, written exactly and in the same notation."""
    mantissa, marker, exponent = re.split(r"([eE])", token, maxsplit=1) if re.search("[eE]", token) else (token, "", "")
    if Decimal(mantissa) == 0:
        return token
    value = format((Decimal(mantissa) * factor).normalize(), "f")
    return value + marker + exponent


def update_rules(text, factor, top_metal):
    # Every pattern table but RESOVER holds distance, coupling, fringe and resistance. RESOVER tables hold only
    # distances and resistance, so they are copied as they are.
    lines = text.split("\n")
    metal = None
    resistance_only = False
    for index, line in enumerate(lines):
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            metal = int(header[1])
            resistance_only = header[2] == "RESOVER"
            continue
        fields = line.split()
        if metal is None or resistance_only or metal > top_metal or len(fields) != 4:
            continue
        if not all(re.fullmatch(r"[-+\d.eE]+", field) for field in fields):
            continue
        fields[1] = scaled(fields[1], factor)
        fields[2] = scaled(fields[2], factor)
        lines[index] = " ".join(fields)
    return "\n".join(lines)


def update_lef(text, factor, top_metal):
    layers = {f"Metal{number}" for number in range(1, min(top_metal, 5) + 1)}
    layers |= {f"TopMetal{number}" for number in range(1, top_metal - 4)}
    lines = text.split("\n")
    layer = None
    for index, line in enumerate(lines):
        opened = re.match(r"LAYER (\S+)\s*$", line)
        if opened:
            layer = opened[1]
        elif re.match(rf"END {re.escape(layer or '')}\s*$", line):
            layer = None
        elif layer in layers:
            figure = re.match(r"(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", line)
            if figure:
                lines[index] = figure[1] + scaled(figure[2], factor) + figure[3]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.environ.get("KIT_DIR", "build/kit"))
    parser.add_argument("--factor", default=str(FACTOR), help="wire capacitance factor")
    parser.add_argument("--top-metal", type=int, default=TOP_METAL,
                        help="highest scaled metal by number, Metal5 is 5 and TopMetal1 is 6")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    factor = Decimal(arguments.factor)
    rules = Path(os.path.expandvars(RULES))
    tech_lef = Path(os.path.expandvars(TECH_LEF))
    for source in (rules, tech_lef):
        if not source.is_file():
            sys.exit(f"kit_update: no file {source}")

    # The copy keeps the rule file's name, because sign-off applies its slow and fast capacitance spread only to
    # the file of that name.
    (out / rules.name).write_text(update_rules(rules.read_text(), factor, arguments.top_metal))
    (out / tech_lef.name).write_text(update_lef(tech_lef.read_text(), factor, arguments.top_metal))
    (out / "banned_cells.txt").write_text("\n".join(BANNED) + "\n")
    print(f"kit_update: {rules.name}, {tech_lef.name} and banned_cells.txt in {out}, wire capacitance times {factor}")


if __name__ == "__main__":
    main()
