#!/usr/bin/env python3
# ===========================================================================
# gap_run.py : gap runs compared bit for bit with the gap-free run
# ===========================================================================

"""Runs the bench's workload test without gaps and its gaps test on each
seed, for each given design, and fails where a gap run's output differs
in any bit from the gap-free output of the same design."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

TIMEOUT_S    = 1800
PERIOD       = "+period_ns=0.888"
BEATS        = 128
MAX_JOBS     = 4
SHOWN_FAULTS = 5

BEAT    = re.compile(r"^out_beat ([0-9a-fA-FxXzZ]+)$")
SUMMARY = re.compile(r"^test (\w+): (\d+) output beats compared, (\d+) mismatches, (\d+) cycles")
CASE    = re.compile(r"^case workload: (\d+) input beats, (\d+) output beats")
GAPS    = re.compile(r"^in_valid gaps: (\d+) in (\d+) cycles")
SINGLE  = re.compile(r"^in_valid single-cycle gaps: (\d+)")
BY_MODE = re.compile(r"^in_valid gaps by segment mode: (\d+) in CMA, (\d+) in DD")
SEGMENT = re.compile(r"^segment +(\d+) +(CMA|DD) +power")
POWER   = re.compile(r"^power falls from .* in CMA and to .* in DD")


# ---------------------------------------------------------------------------
# Dumps
# ---------------------------------------------------------------------------

def read_dump(path):
    beats = []
    for text in path.read_text(encoding="ascii", errors="replace").splitlines():
        text = text.strip().lower()
        if text and not text.startswith("//"):
            beats.append(text)
    return beats


def differing_bits(expected, got):
    try:
        flipped = int(expected, 16) ^ int(got, 16)
    except ValueError:
        return "unknown bits"
    bits = [str(bit) for bit in range(flipped.bit_length()) if flipped >> bit & 1]
    shown = ", ".join(bits[:8]) + (" and more" if len(bits) > 8 else "")
    return f"bit{'s' if len(bits) > 1 else ''} {shown}"


def compare(reference, beats):
    faults = []
    mismatches = 0
    for index, (expected, got) in enumerate(zip(reference, beats)):
        if expected != got:
            mismatches += 1
            if len(faults) < SHOWN_FAULTS:
                faults.append(f"beat {index} differs from the gap-free run in {differing_bits(expected, got)}: "
                              f"expected {expected}, got {got}")
    if len(beats) != len(reference):
        faults.append(f"{len(beats)} beats against {len(reference)} of the gap-free run")
    if mismatches:
        faults.append(f"{mismatches} of {min(len(beats), len(reference))} beats differ from the gap-free run")
    return mismatches, faults


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def simulate(design, command, test, seed, work):
    stem = f"{design}_{test}" + (f"_seed{seed}" if seed is not None else "")
    log = work / f"{stem}.log"
    dump = work / f"{stem}.hex"
    dump.unlink(missing_ok=True)
    plusargs = f"+test={test} {PERIOD} +dump" + (f" +seed={seed}" if seed is not None else "")
    line = f"{command} {plusargs}"
    (work / f"{stem}.cmd").write_text(line + "\n", encoding="ascii")

    result = {"design": design, "test": test, "seed": seed, "log": log, "dump": dump, "faults": [],
              "beats": None, "mismatches": None, "gaps": None, "gap_cycles": None, "single": None,
              "by_mode": None, "segments": [], "power": False, "expected_beats": None, "dumped": [],
              "seconds": None}
    start = time.monotonic()
    try:
        with open(log, "w", encoding="ascii") as output:
            status = subprocess.run(line, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S, check=False).returncode
    except subprocess.TimeoutExpired:
        result["faults"].append(f"ran over {TIMEOUT_S} s")
        return result
    result["seconds"] = round(time.monotonic() - start)

    # The bench prints its output beats, and the script keeps them as a dump
    lines = log.read_text(encoding="ascii", errors="replace").splitlines()
    beats = [match.group(1).lower() for text in lines if (match := BEAT.match(text.strip()))]
    if beats:
        dump.write_text("\n".join(beats) + "\n", encoding="ascii")
    for text in lines:
        if match := SUMMARY.match(text):
            if match.group(1) == test:
                result["beats"], result["mismatches"] = int(match.group(2)), int(match.group(3))
        elif match := CASE.match(text):
            result["expected_beats"] = int(match.group(2))
        elif match := GAPS.match(text):
            result["gaps"], result["gap_cycles"] = int(match.group(1)), int(match.group(2))
        elif match := SINGLE.match(text):
            result["single"] = int(match.group(1))
        elif match := BY_MODE.match(text):
            result["by_mode"] = (int(match.group(1)), int(match.group(2)))
        elif match := SEGMENT.match(text):
            result["segments"].append((int(match.group(1)), match.group(2)))
        elif POWER.match(text):
            result["power"] = True

    faults = result["faults"]
    if status != 0:
        faults.append(f"the simulation ended with exit {status}")
    meaningful = [text.strip() for text in lines if text.strip()]
    if not meaningful or meaningful[-1] != "BENCH PASS":
        last = meaningful[-1] if meaningful else "nothing"
        faults.append(f"the bench did not end with BENCH PASS (last line: {last})")
    if result["beats"] is None:
        faults.append(f"the bench printed no summary of test {test}")
    elif result["mismatches"]:
        faults.append(f"{result['mismatches']} beats differ from the expected output")
    if result["gaps"] is None or result["single"] is None:
        faults.append("the bench printed no count of in_valid gaps")

    # dump length
    if not dump.is_file():
        faults.append("no output dump was written")
        return result
    result["dumped"] = read_dump(dump)
    if not result["dumped"]:
        faults.append("the output dump is empty")
    elif result["expected_beats"] is None:
        faults.append("the bench printed no beat count of the case")
    elif len(result["dumped"]) < result["expected_beats"]:
        faults.append(f"the output dump is short: {len(result['dumped'])} of {result['expected_beats']} beats")
    elif result["beats"] is not None and len(result["dumped"]) != result["beats"]:
        faults.append(f"the dump holds {len(result['dumped'])} beats, the bench compared {result['beats']}")
    return result


# ---------------------------------------------------------------------------
# Checks of a gap run
# ---------------------------------------------------------------------------

# The switch lies inside the run when CMA segments come first, DD segments
# follow, every segment's beats left the design, and gaps fell in both.
def check_switch(result):
    faults = []
    modes = dict(result["segments"])
    cma = [segment for segment, mode in modes.items() if mode == "CMA"]
    dd = [segment for segment, mode in modes.items() if mode == "DD"]
    if not cma or not dd:
        faults.append("the log shows no CMA segments followed by DD segments")
        return faults
    if min(dd) <= max(cma):
        faults.append(f"DD segment {min(dd)} comes before CMA segment {max(cma)}")
    if result["beats"] is not None and result["beats"] < (max(dd) + 1) * BEATS:
        faults.append(f"only {result['beats']} beats left the design, short of DD segment {max(dd)}")
    if not result["power"]:
        faults.append("the bench did not confirm the fall of power in CMA and in DD")
    if result["by_mode"] is None:
        faults.append("the bench printed no gaps by segment mode")
    elif min(result["by_mode"]) == 0:
        faults.append(f"gaps fell in {result['by_mode'][0]} CMA and {result['by_mode'][1]} DD segments, not both")
    return faults


def check_gaps(result, reference):
    if not result["gaps"]:
        result["faults"].append("the gaps test left in_valid without a gap")
    if not result["single"]:
        result["faults"].append("the gaps test had no single-cycle gap")
    result["faults"].extend(check_switch(result))
    if reference is None:
        result["faults"].append("no gap-free dump to compare with")
        result["compared"] = None
        return
    result["compared"] = min(len(result["dumped"]), len(reference))
    result["differing"], faults = compare(reference, result["dumped"])
    result["faults"].extend(faults)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def text_of(value):
    return "-" if value is None else str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, metavar="NAME=COMMAND",
                        help="a simulation command without plusargs, by design name")
    parser.add_argument("--seeds", default="1 2", help="seeds of the gaps test, such as '1 2'")
    parser.add_argument("--reference", action="append", default=[], metavar="NAME=DUMP",
                        help="a stored gap-free dump of a design, in place of its gap-free run")
    parser.add_argument("--jobs", type=int, default=1, help="simulations side by side")
    parser.add_argument("--work", required=True, help="folder for logs and dumps")
    arguments = parser.parse_args()

    runs = []
    for entry in arguments.run:
        name, separator, command = entry.partition("=")
        if not separator or not name or not command.strip():
            print(f"ERROR: --run wants NAME=COMMAND, not '{entry}'")
            print("GAP_RUN FAIL")
            return 2
        runs.append((name, command))
    references = {}
    for entry in arguments.reference:
        name, separator, path = entry.partition("=")
        if not separator or not pathlib.Path(path).is_file():
            print(f"ERROR: --reference wants NAME=DUMP of a readable file, not '{entry}'")
            print("GAP_RUN FAIL")
            return 2
        references[name] = read_dump(pathlib.Path(path))
    try:
        seeds = [int(seed) for seed in arguments.seeds.split()]
    except ValueError:
        seeds = []
    if len(seeds) < 2:
        print(f"ERROR: at least two seeds are wanted, not '{arguments.seeds}'")
        print("GAP_RUN FAIL")
        return 2
    jobs = max(1, min(arguments.jobs, MAX_JOBS))

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # simulations
    tasks = []
    for name, command in runs:
        if name not in references:
            tasks.append((name, command, "workload", None))
        tasks.extend((name, command, "gaps", seed) for seed in seeds)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda task: simulate(*task, work), tasks))

    # comparison with the gap-free dump
    for name, _ in runs:
        gap_free = next((result for result in results
                         if result["design"] == name and result["test"] == "workload"), None)
        if name in references:
            reference = references[name]
        elif gap_free is not None and not gap_free["faults"]:
            reference = gap_free["dumped"]
        else:
            reference = None
        for result in results:
            if result["design"] == name and result["test"] == "gaps":
                check_gaps(result, reference)

    # table
    print(f"{'design':<10} {'seed':>5} {'gaps':>5} {'gap cycles':>11} {'single':>7} {'beats':>6} "
          f"{'mismatches':>11} {'time s':>7}  verdict")
    failures = 0
    for result in results:
        verdict = "FAIL" if result["faults"] else "PASS"
        failures += bool(result["faults"])
        if result["test"] == "workload":
            seed, beats, mismatches = "none", result["beats"], result["mismatches"]
        else:
            seed, beats, mismatches = result["seed"], result.get("compared"), result.get("differing")
        print(f"{result['design']:<10} {seed:>5} {text_of(result['gaps']):>5} {text_of(result['gap_cycles']):>11} "
              f"{text_of(result['single']):>7} {text_of(beats):>6} {text_of(mismatches):>11} "
              f"{text_of(result['seconds']):>7}  {verdict}")
        for fault in result["faults"][:SHOWN_FAULTS]:
            print(f"    {fault}")
        if result["faults"]:
            print(f"    see {result['log']}")
    print("Rows of seed none compare with the expected output, the others with the gap-free dump.")
    for name, _ in runs:
        if name in references:
            print(f"The {name} gap runs compare with a stored dump of {len(references[name])} beats.")

    # switch
    for result in results:
        if result["test"] == "gaps" and result["by_mode"] and result["segments"]:
            modes = dict(result["segments"])
            first_dd = min((segment for segment, mode in modes.items() if mode == "DD"), default=None)
            print(f"{result['design']} seed {result['seed']}: CMA to DD at output segment {text_of(first_dd)}, "
                  f"gaps {result['by_mode'][0]} in CMA and {result['by_mode'][1]} in DD")

    if failures or not results:
        print("GAP_RUN FAIL")
        return 1
    print("GAP_RUN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
