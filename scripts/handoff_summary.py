#!/usr/bin/env python3
# ===========================================================================
# handoff_summary.py : verdict of the hand-off views from their read logs
# ===========================================================================

"""Gathers the figures that each read of the hand-off views logged, checks
them against each other and writes readback.txt beside the views.

A read passes only with exit status 0, its own PASS line, no fault or error
line and every figure it owes. The last line is HANDOFF_READBACK PASS or
FAIL."""

import argparse
import collections
import pathlib
import re
import subprocess
import sys

LEVELS = ("tile", "top")
CORNERS = ("ss", "tt", "ff")
TOOLS = {"timing": "sta", "library": "sta", "abstract": "openroad", "gds": "klayout"}

TIMING_FIGURES = ("instances", "nets", "ports", "cells_without_timing", "spef_nets", "unannotated_loaded",
                  "unannotated_open", "partially_annotated", "clocks", "worst_setup_ps", "worst_hold_ps",
                  "timed_checks", "unconstrained_endpoints")
SHIFT_FIGURES = ("clock_gates_held", "timed_checks_scan_en_alone")
LIBRARY_FIGURES = tuple(f"library_{corner}_{name}" for corner in CORNERS
                        for name in ("cell", "pins", "signal_pins", "supply_pins", "arc_sets", "arcs"))
MACRO_FIGURES = ("size", "signal_pins", "pins_by_layer", "pins_by_edge", "supply_pins", "obstruction_layers")
ABSTRACT_FIGURES = (("sram_size",) + tuple(f"{level}_{name}" for level in LEVELS for name in MACRO_FIGURES)
                    + ("top_m7_tracks", "top_m7_free_of_obstruction", "top_m7_free_of_obstruction_and_pins",
                       "top_m7_reserved_open"))
GDS_FIGURES = ("top_cell", "dbu_um", "bbox", "cells", "layers", "layer_list", "instances", "top_shapes",
               "empty_cells")
GDS_TOP_FIGURES = ("tile_placed", "tile_shapes", "tile_children", "tile_bbox", "sram_placed", "sram_shapes",
                   "sram_children")

ERROR_LINE = re.compile(r"^(Error|ERROR)\b|\[ERROR |Segmentation fault|core dumped|Traceback")
WARNING_LINE = re.compile(r"^Warning(?: (\d+))?:|\[WARNING ([A-Z]+-\d+)\]|^Warning\b")
EXIT_LINE = re.compile(r"^exit status (\d+) after (\d+) s$")


class Read:
    def __init__(self, name, log):
        self.name = name
        words = name.split("_")
        self.kind = words[0]
        self.level = words[1] if len(words) > 1 else None
        self.corner = words[2] if len(words) > 2 else None
        self.mode = words[3] if len(words) > 3 else None
        self.tool = TOOLS.get(self.kind, "?")
        self.log = log
        self.figures = {}
        self.faults = []
        self.warnings = collections.Counter()
        self.seconds = None
        self.status = None
        self.verdict_line = None
        self.parse()

    def owed(self):
        if self.kind == "timing":
            return TIMING_FIGURES + (SHIFT_FIGURES if self.mode == "shift" else ())
        if self.kind == "library":
            return LIBRARY_FIGURES
        if self.kind == "abstract":
            return ABSTRACT_FIGURES
        if self.kind == "gds":
            return GDS_FIGURES + (GDS_TOP_FIGURES if self.level == "top" else ())
        return ()

    def parse(self):
        if self.kind not in TOOLS:
            self.faults.append(f"unknown read {self.name}")
            return
        if not self.log.is_file():
            self.faults.append(f"no log {self.log}")
            return
        for line in self.log.read_text(encoding="utf-8", errors="replace").splitlines():
            if line.startswith("figure "):
                parts = line.split(" ", 2)
                self.figures[parts[1]] = parts[2].strip() if len(parts) > 2 else ""
            elif line.startswith("fault "):
                self.faults.append(line[len("fault "):])
            elif line in ("read PASS", "read FAIL"):
                self.verdict_line = line.split()[1]
            elif EXIT_LINE.match(line):
                match = EXIT_LINE.match(line)
                self.status, self.seconds = int(match.group(1)), int(match.group(2))
            elif ERROR_LINE.search(line):
                self.faults.append(f"error line: {line.strip()[:160]}")
            elif WARNING_LINE.search(line):
                match = WARNING_LINE.search(line)
                self.warnings[match.group(1) or match.group(2) or "other"] += 1
        if self.status is None:
            self.faults.append("no exit status: the read did not finish")
        elif self.status != 0:
            self.faults.append(f"{self.tool} ended with exit status {self.status}")
        if self.verdict_line is None:
            self.faults.append(f"{self.tool} gave no verdict line")
        for name in self.owed():
            value = self.figures.get(name)
            if value is None or value in ("", "-"):
                self.faults.append(f"figure {name} is missing or unparsed")

    @property
    def passed(self):
        return not self.faults and self.verdict_line == "PASS"

    def get(self, name, default="-"):
        return self.figures.get(name, default)


def size_of(text):
    match = re.fullmatch(r"([\d.]+) x ([\d.]+)", text or "")
    return (float(match.group(1)), float(match.group(2))) if match else None


def cross_checks(reads):
    """Figures that two reads must agree on, each as (views, text, ok)."""
    checks = []
    abstract = reads.get("abstract")
    for level in LEVELS:
        design = f"cdeq_{level}"
        gds = reads.get(f"gds_{level}")
        library = reads.get(f"library_{level}")
        timing = next((read for name, read in reads.items() if name.startswith(f"timing_{level}_")), None)
        if gds and abstract:
            size = size_of(abstract.get(f"{level}_size"))
            box = [float(value) for value in gds.get("bbox", "").split()] if gds.get("bbox") != "-" else []
            ok = size is not None and len(box) == 4 and abs(box[0]) < 1e-3 and abs(box[1]) < 1e-3 \
                and abs(box[2] - size[0]) < 1e-3 and abs(box[3] - size[1]) < 1e-3
            checks.append(([f"{design}.gds", f"{design}.lef"],
                           f"{design} GDS box {gds.get('bbox')} against LEF size {abstract.get(f'{level}_size')}", ok))
        if library and abstract:
            ok = library.get("library_ss_signal_pins") == abstract.get(f"{level}_signal_pins")
            checks.append(([f"{design}_{corner}.lib" for corner in CORNERS] + [f"{design}.lef"],
                           f"{design} signal pins: Liberty {library.get('library_ss_signal_pins')}, "
                           f"LEF {abstract.get(f'{level}_signal_pins')}", ok))
        if library and timing:
            ok = library.get("library_ss_signal_pins") == timing.get("ports")
            checks.append(([f"{design}_{corner}.lib" for corner in CORNERS] + [f"{design}.v"],
                           f"{design} ports: netlist {timing.get('ports')}, "
                           f"Liberty {library.get('library_ss_signal_pins')}", ok))
    top_gds, tile_gds = reads.get("gds_top"), reads.get("gds_tile")
    if top_gds and tile_gds:
        pairs = (("tile_shapes", "top_shapes"), ("tile_children", "instances"), ("tile_bbox", "bbox"))
        ok = all(top_gds.get(left) == tile_gds.get(right) and top_gds.get(left) != "-" for left, right in pairs)
        checks.append((["cdeq_top.gds", "cdeq_tile.gds"],
                       f"cdeq_tile cell in the top GDS: {top_gds.get('tile_shapes')} shapes, "
                       f"{top_gds.get('tile_children')} instances; tile GDS: {tile_gds.get('top_shapes')} shapes, "
                       f"{tile_gds.get('instances')} instances", ok))
    return checks


def view_rows(reads, folder):
    """(view, tool, covering reads, figures) for every hand-off view."""
    rows = []
    abstract = reads.get("abstract")
    for level in LEVELS:
        design = f"cdeq_{level}"
        timing = {(read.corner, read.mode): read for read in reads.values()
                  if read.kind == "timing" and read.level == level}

        gds = reads.get(f"gds_{level}")
        text = ""
        if gds:
            text = f"top cell {gds.get('top_cell')}, box {gds.get('bbox')} um, {gds.get('cells')} cells, " \
                   f"{gds.get('layers')} layers, empty cells {gds.get('empty_cells')}"
            if level == "top":
                text += f"; cdeq_tile {gds.get('tile_placed')} placed, {gds.get('tile_shapes')} shapes, " \
                        f"fakeregfile_128x64 {gds.get('sram_placed')} placed, {gds.get('sram_shapes')} shapes"
        rows.append((f"{design}.gds", "klayout", [gds] if gds else [], text))

        text = ""
        if abstract:
            prefix = level
            text = f"{abstract.get(prefix + '_size')} um, {abstract.get(prefix + '_signal_pins')} signal pins " \
                   f"({abstract.get(prefix + '_pins_by_layer')}; {abstract.get(prefix + '_pins_by_edge')}), " \
                   f"supply {abstract.get(prefix + '_supply_pins')}"
            if level == "top":
                text += f"; M7 tracks {abstract.get('top_m7_tracks')}, free of obstruction " \
                        f"{abstract.get('top_m7_free_of_obstruction')}, reserved open " \
                        f"{abstract.get('top_m7_reserved_open')}"
        rows.append((f"{design}.lef", "openroad", [abstract] if abstract else [], text))

        netlist_reads = list(timing.values())
        text = ""
        if netlist_reads:
            first = netlist_reads[0]
            text = f"{first.get('instances')} instances ({first.get('cells_without_timing')} tap and fill " \
                   f"without timing), {first.get('nets')} nets, {first.get('ports')} ports"
        rows.append((f"{design}.v", "sta", netlist_reads, text))

        for corner in CORNERS:
            covering = [read for (at, mode), read in timing.items() if at == corner]
            text = ""
            if covering:
                read = covering[0]
                text = f"{read.get('spef_nets')} nets, unannotated drivers {read.get('unannotated_loaded')} " \
                       f"with loads and {read.get('unannotated_open')} open, " \
                       f"{read.get('partially_annotated')} partly annotated"
            rows.append((f"{design}_{corner}.spef", "sta", covering, text))

        covering = [timing[(corner, "func")] for corner in CORNERS if (corner, "func") in timing]
        text = "; ".join(f"{read.corner.upper()} setup {read.get('worst_setup_ps')} ps, hold "
                         f"{read.get('worst_hold_ps')} ps, {read.get('timed_checks')} checks, unconstrained "
                         f"{read.get('unconstrained_endpoints')}" for read in covering)
        rows.append((f"{design}.func.sdc", "sta", covering, text))

        covering = [read for (corner, mode), read in timing.items() if mode == "shift"]
        text = "; ".join(f"{read.corner.upper()} setup {read.get('worst_setup_ps')} ps, hold "
                         f"{read.get('worst_hold_ps')} ps, {read.get('timed_checks')} checks, unconstrained "
                         f"{read.get('unconstrained_endpoints')}, SE of {read.get('clock_gates_held')} clock gates "
                         f"held at 0 ({read.get('timed_checks_scan_en_alone')} checks with scan_en alone)"
                         for read in covering)
        rows.append((f"{design}.shift.sdc", "sta", covering, text))

        library = reads.get(f"library_{level}")
        for corner in CORNERS:
            covering = [library] if library else []
            if level == "tile":
                covering += [read for read in reads.values()
                             if read.kind == "timing" and read.level == "top" and read.corner == corner]
            text = ""
            if library:
                text = f"cell {library.get(f'library_{corner}_cell')}, {library.get(f'library_{corner}_pins')} " \
                       f"pins ({library.get(f'library_{corner}_supply_pins')} supply), " \
                       f"{library.get(f'library_{corner}_arcs')} arcs in " \
                       f"{library.get(f'library_{corner}_arc_sets')} sets"
            rows.append((f"{design}_{corner}.lib", "sta", covering, text))
    return [(view, tool, covering, text, (folder / view).is_file()) for view, tool, covering, text in rows]


def git_commits():
    def ask(*arguments):
        try:
            return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()
        except (OSError, subprocess.CalledProcessError):
            return "unknown"
    return ask("rev-parse", "--short", "HEAD"), ask("log", "-1", "--format=%h", "--", "flow", "rtl", "constraints")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--reads", required=True, help="names of the reads, separated by spaces")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.dir)
    names = arguments.reads.split()
    reads = {name: Read(name, folder / "readback" / f"{name}.log") for name in names}
    checks = cross_checks(reads)
    rows = view_rows(reads, folder)

    faults = []
    for read in reads.values():
        faults += [f"{read.name}: {text}" for text in read.faults]
        if not read.faults and read.verdict_line != "PASS":
            faults.append(f"{read.name}: the read gave FAIL")
    faults += [f"check: {text}" for views, text, ok in checks if not ok]

    lines = []
    head, flow = git_commits()
    lines.append(f"hand-off read-back of {folder}")
    lines.append(f"work tree at commit {head}, flow, rtl and constraints last changed in {flow}")
    lines.append(f"reads in this run: {len(reads)}")
    lines.append("")

    lines.append("views")
    width = max(len(view) for view, *_ in rows)
    lines.append(f"  {'view':<{width}}  {'tool':<8}  {'verdict':<7}  figures")
    read_views = 0
    for view, tool, covering, text, present in rows:
        if not present:
            verdict = "FAIL"
            text = "missing"
            faults.append(f"{view}: missing")
        elif not covering:
            verdict = "-"
            text = "not read in this run"
        else:
            read_views += 1
            bad_check = any(view in views and not ok for views, _, ok in checks)
            verdict = "PASS" if all(read.passed for read in covering) and not bad_check else "FAIL"
        lines.append(f"  {view:<{width}}  {tool:<8}  {verdict:<7}  {text}")
    lines.append("")

    lines.append("cross-checks")
    for views, text, ok in checks:
        lines.append(f"  {'PASS' if ok else 'FAIL':<7}  {text}")
    if not checks:
        lines.append("  none in this run")
    lines.append("")

    lines.append("reads")
    lines.append(f"  {'read':<24}  {'tool':<8}  {'seconds':>7}  {'verdict':<7}  warnings by message")
    for read in reads.values():
        warnings = ", ".join(f"{key} x{count}" for key, count in sorted(read.warnings.items())) or "none"
        seconds = "-" if read.seconds is None else str(read.seconds)
        verdict = "PASS" if read.passed else "FAIL"
        lines.append(f"  {read.name:<24}  {read.tool:<8}  {seconds:>7}  {verdict:<7}  {warnings}")
    lines.append("")

    if not reads:
        faults.append("no read was run")
    if faults:
        lines.append("faults")
        lines += [f"  {text}" for text in faults]
        lines.append("")
    lines.append(f"{read_views} views read, {len(faults)} faults")
    lines.append(f"HANDOFF_READBACK {'FAIL' if faults else 'PASS'}")

    text = "\n".join(lines) + "\n"
    (folder / "readback.txt").write_text(text, encoding="utf-8")
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
