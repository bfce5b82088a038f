#!/usr/bin/env python3
# ===========================================================================
# slvt_share.py : share of SLVT cells in a netlist or DEF
# ===========================================================================

"""Counts the kit's standard cells by threshold voltage in a netlist or DEF.

Tap, fill and decap cells have no function and are left out of the count,
and macros and hardened blocks are not standard cells.
"""

import argparse
import re
import sys

# At most 28% of the cells at each level are SLVT.
LIMIT = 28.0

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def masters(path):
    with open(path, encoding="ascii", errors="replace") as text:
        if path.endswith(".def"):
            inside = False
            for line in text:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return
                elif inside:
                    match = DEF_COMPONENT.match(line)
                    if match:
                        yield match.group(1)
            if not inside:
                raise ValueError(f"{path} has no COMPONENTS section")
        else:
            for line in text:
                match = VERILOG_INSTANCE.match(line)
                if match and match.group(1) != "module":
                    yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    arguments = parser.parse_args()

    counts = {"R": 0, "L": 0, "SL": 0}
    try:
        for master in masters(arguments.design):
            match = CELL.search(master)
            if match and not PHYSICAL.match(master):
                counts[match.group(1)] += 1
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        print("SLVT FAIL")
        return 2

    total = sum(counts.values())
    if total == 0:
        print(f"ERROR: {arguments.design} holds no standard cells")
        print("SLVT FAIL")
        return 2

    share = 100.0 * counts["SL"] / total
    print(f"{'cells':<8} {total:>8}")
    for vt, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{label:<8} {counts[vt]:>8} {100.0 * counts[vt] / total:>7.1f}%")
    print(f"SLVT share {share:.1f}% against at most {LIMIT:.0f}%")
    if share > LIMIT:
        print("SLVT FAIL")
        return 1
    print("SLVT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
