#!/usr/bin/env python3
# ===========================================================================
# cell_kinds.py : layout cells by kind and by the stage that added them
# ===========================================================================

"""Counts the cells of a level by kind, stage by stage, from its netlist.

The synthesized netlist gives the cells that synthesis made. Every other
instance of a stage's DEF is assigned a kind by its name, as the flow's own
scripts and the layout tool's repairs name it, and by its master. Each DEF
is one stage, named by its file name, in the order given.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^BUF")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)\.")

# ---------------------------------------------------------------------------
# Kinds
# ---------------------------------------------------------------------------

# (key, label): synthesized kinds first, then in the order the flow adds them
KINDS = [
    ("flops", "Synthesized flip-flops"),
    ("logic", "Synthesized other cells"),
    ("macros", "Tiles and SRAMs"),
    ("scan_ties", "Scan input tie cells"),
    ("tie_copies", "Tie cells split by repair"),
    ("ports", "Port buffers"),
    ("electrical", "Electrical-repair buffers"),
    ("timing", "Timing-repair buffers, inverters"),
    ("remap", "Timing-repair rebuilt logic"),
    ("hold", "Hold buffers"),
    ("clock_tree", "Clock-tree buffers"),
    ("trunk", "Tile clock trunk, padding"),
    ("scan_inputs", "Scan input buffers"),
    ("taps", "Tap and edge cells"),
    ("fill", "Fill cells"),
]
LABELS = dict(KINDS)

# Names the layout gives new instances, each with the masters it may take.
# The builder's clock buffers are clkbuf_*, the repairs count their buffers
# up from load_slew, rebuffer, remap and hold, and the flow's own scripts
# name the tile trunk, its padding and the scan input buffers.
NAMED = [
    (re.compile(r"^FILLER_\d+_\d+$"), re.compile(r"^FILLER"), "fill"),
    (re.compile(r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+$"), re.compile(r"^TAPCELL"), "taps"),
    (re.compile(r"^(input|output)\d+$"), BUFFER, "ports"),
    (re.compile(r"^load_slew\d+$"), re.compile(r"^(BUF|INV)"), "electrical"),
    (re.compile(r"^rebuffer\d+$"), re.compile(r"^(BUF|INV|CKINV)"), "timing"),
    (re.compile(r"^remap\d+$"), re.compile(r"^(?!DFF|SDF|TIE|TAPCELL|FILLER|DECAP|ICG)\w+_ASAP7_75t_"), "remap"),
    (re.compile(r"^hold\d+$"), re.compile(r"^(BUF|INV|HB)"), "hold"),
    (re.compile(r"^clkbuf_\w+$"), re.compile(r"^(BUF|INV)"), "clock_tree"),
    (re.compile(r"^(tile_clock_(entry|centre|west|east|column_\d+|pad_\d+|eco_pad_\d+)"
                r"|clock_root_pad_\d+|clock_eco_pad_\d+)$"), BUFFER, "trunk"),
    (re.compile(r"^scan_in_buffer_\d+$"), BUFFER, "scan_inputs"),
]


class InputError(Exception):
    pass


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else "(top level)"


def scan_twin(master):
    """DFFHQNx1_ASAP7_75t_R and SDFHx1_ASAP7_75t_R are one cell to the count."""
    match = re.match(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_netlist(path):
    cells = {}
    modules = 0
    try:
        with open(path, encoding="ascii", errors="replace") as text:
            for line in text:
                if line.startswith("module "):
                    modules += 1
                    continue
                match = VERILOG_INSTANCE.match(line)
                if not match or match.group(1) in VERILOG_WORDS:
                    continue
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                if name in cells:
                    raise InputError(f"{path}: instance {name} is given twice")
                cells[name] = match.group(1)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from error
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, where a flat netlist has one")
    if not cells:
        raise InputError(f"{path} holds no instances")
    return cells


def read_def(path):
    components = {}
    declared = None
    inside = False
    statement = ""
    try:
        with open(path, encoding="ascii", errors="replace") as text:
            for line in text:
                if not inside:
                    match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                    if match:
                        declared = int(match.group(1))
                        inside = True
                    continue
                if re.match(r"^\s*END\s+COMPONENTS", line):
                    inside = False
                    break
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise InputError(f"{path}: cannot read the component '{' '.join(words[:4])}'")
                name = unescape_def(words[1])
                if name in components:
                    raise InputError(f"{path}: component {name} is given twice")
                components[name] = words[2]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from error
    if declared is None:
        raise InputError(f"{path} has no COMPONENTS section")
    if inside:
        raise InputError(f"{path}: the COMPONENTS section has no end")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} cells, the section holds {len(components)}")
    return components


# ---------------------------------------------------------------------------
# Assignment of a kind
# ---------------------------------------------------------------------------

def kind_of(name, master, synthesized, stage):
    if name in synthesized:
        origin = synthesized[name]
        if not STANDARD.search(origin):
            if master != origin:
                raise InputError(f"{stage}: macro {name} is {master}, synthesized as {origin}")
            return "macros"
        if not STANDARD.search(master):
            raise InputError(f"{stage}: {name} is {master}, synthesized as the cell {origin}")
        if bool(FLOP.match(origin)) != bool(FLOP.match(master)):
            raise InputError(f"{stage}: {name} is {master}, synthesized as {origin}")
        return "flops" if FLOP.match(origin) else "logic"

    # A tie cell that repair adds is named after the load it serves: the
    # scan swap's ties after their flip-flops, the copies after SRAM pins
    # and other loads.
    if TIE.match(master):
        match = re.match(r"^(.+)_\d+$", name)
        if match and match.group(1) in synthesized:
            return "scan_ties" if FLOP.match(synthesized[match.group(1)]) else "tie_copies"
        raise InputError(f"{stage}: tie cell {name} ({master}) is named after no synthesized cell")

    for pattern, masters, kind in NAMED:
        if pattern.match(name):
            if not masters.match(master):
                raise InputError(f"{stage}: {name} is named as {LABELS[kind].lower()} but is {master}")
            return kind
    raise InputError(f"{stage}: {name} ({master}) matches no kind")


# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------

def count(netlist, layouts):
    synthesized = read_netlist(netlist)
    stages = [os.path.splitext(os.path.basename(path))[0] for path in layouts]
    if len(set(stages)) != len(stages):
        raise InputError(f"stages given twice: {' '.join(stages)}")

    added = defaultdict(Counter)
    removed = defaultdict(Counter)
    resized = Counter()
    swapped = Counter()
    kinds = {name: kind_of(name, master, synthesized, "synth") for name, master in synthesized.items()}
    added["synth"] = Counter(kinds.values())
    before = dict(synthesized)
    totals = {"synth": len(synthesized)}

    for stage, path in zip(stages, layouts):
        after = read_def(path)
        kinds_after = {}
        for name, master in after.items():
            kinds_after[name] = kind_of(name, master, synthesized, f"{stage}.def")
            if name not in before:
                added[stage][kinds_after[name]] += 1
            elif master != before[name]:
                if scan_twin(before[name]) == master:
                    swapped[stage] += 1
                else:
                    resized[stage] += 1
        for name in before:
            if name not in after:
                removed[stage][kinds[name]] += 1

        by_kind = Counter(kinds_after.values())
        if sum(by_kind.values()) != len(after):
            raise InputError(f"{path}: the kinds hold {sum(by_kind.values())} cells, the DEF {len(after)}")
        previous = totals[stages[stages.index(stage) - 1]] if stages.index(stage) else totals["synth"]
        change = sum(added[stage].values()) - sum(removed[stage].values())
        if previous + change != len(after):
            raise InputError(f"{path}: {previous} cells before, {change:+d} by kind, {len(after)} in the DEF")
        totals[stage] = len(after)
        before, kinds = after, kinds_after

    final = before
    units = defaultdict(Counter)
    for name, master in synthesized.items():
        if not STANDARD.search(master):
            continue
        unit = unit_of(name)
        units[unit]["synthesized"] += 1
        units[unit]["flops"] += bool(FLOP.match(master))
        if name not in final:
            units[unit]["removed"] += 1
        elif scan_twin(master) != final[name]:
            units[unit]["resized"] += 1

    return {
        "stages": ["synth"] + stages,
        "added": added,
        "removed": removed,
        "resized": resized,
        "swapped": swapped,
        "final": Counter(kinds.values()),
        "total": len(final),
        "units": units,
        "placed": sum(1 for master in final.values() if STANDARD.search(master) and not PHYSICAL.match(master)),
    }


# ---------------------------------------------------------------------------
# Tables in reStructuredText
# ---------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def signed(value):
    return "" if value == 0 else f"{value:+,d}"


def report(result):
    stages = result["stages"]
    rows = []
    for key, label in KINDS:
        changes = [result["added"][stage][key] - result["removed"][stage][key] for stage in stages]
        if not any(changes) and not result["final"][key]:
            continue
        rows.append([label] + [signed(change) for change in changes] + [f"{result['final'][key]:,d}"])
    totals = [sum(result["added"][stage].values()) - sum(result["removed"][stage].values()) for stage in stages]
    rows.append(["Total"] + [signed(change) for change in totals] + [f"{result['total']:,d}"])
    for key, label in (("resized", "Resized, same name"), ("swapped", "Swapped to scan twins")):
        rows.append([label] + [f"{result[key][stage]:,d}" if result[key][stage] else "" for stage in stages] + [""])
    print(table(["Kind"] + stages + ["In DEF"], rows))
    print()

    removed = []
    for key, label in KINDS:
        gone = [result["removed"][stage][key] for stage in stages[1:]]
        if any(gone):
            removed.append([label] + [f"{value:,d}" if value else "" for value in gone] + [f"{sum(gone):,d}"])
    if removed:
        print(table(["Removed"] + stages[1:] + ["All"], removed))
        print()

    units = result["units"]
    rows = []
    for unit in sorted(units, key=lambda name: (name != "(top level)", name)):
        figures = units[unit]
        rows.append([unit] + [f"{figures[key]:,d}" for key in ("synthesized", "flops", "removed", "resized")]
                    + [f"{figures['synthesized'] - figures['removed']:,d}"])
    sums = Counter()
    for figures in units.values():
        sums.update(figures)
    rows.append(["Total"] + [f"{sums[key]:,d}" for key in ("synthesized", "flops", "removed", "resized")]
                + [f"{sums['synthesized'] - sums['removed']:,d}"])
    print(table(["Unit", "Synthesized", "Flip-flops", "Removed", "Resized", "Kept"], rows))
    print()
    print(f"standard cells placed, without fill, tap and edge cells: {result['placed']:,d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized flat netlist (.v)")
    parser.add_argument("layouts", nargs="+", help="DEF of each stage, in the order of the flow")
    arguments = parser.parse_args()

    try:
        result = count(arguments.netlist, arguments.layouts)
    except InputError as error:
        print(f"cell_kinds: {error}", file=sys.stderr)
        return 1
    report(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
