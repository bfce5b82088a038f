#!/usr/bin/env python3
# ===========================================================================
# reset_x.py : four-state reset run of the bench on RTL and netlist
# ===========================================================================

"""Runs the bench's reset_x test in a four-state simulation, once for each
given command, and fails where a control output is unknown after reset.

Every register and SRAM word starts unknown. The bench reports any unknown
in_ready, out_valid, cfg_ready or scan_out once reset has acted, and any
unknown out_data while out_valid is high. The simulation commands are given
whole (the make include holds them).
"""

import argparse
import pathlib
import re
import subprocess
import sys

TIMEOUT_S = 1800
PLUSARGS = "+test=reset_x +period_ns=0.888"

UNKNOWN = re.compile(r"\bis unknown\b")
SUMMARY = re.compile(r"^test reset_x: (\d+) output beats compared, (\d+) mismatches, (\d+) cycles")


def run(name, command, work):
    log = work / f"{name}.log"
    line = f"{command} {PLUSARGS}"
    (work / f"{name}.cmd").write_text(line + "\n", encoding="ascii")
    try:
        with open(log, "w", encoding="ascii") as output:
            status = subprocess.run(line, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S, check=False).returncode
    except subprocess.TimeoutExpired:
        return {"name": name, "status": "timeout", "faults": [f"ran over {TIMEOUT_S} s"], "log": log}
    lines = log.read_text(encoding="ascii", errors="replace").splitlines()
    result = {"name": name, "status": status, "faults": [], "log": log,
              "beats": "-", "mismatches": "-", "cycles": "-"}
    for text in lines:
        match = SUMMARY.match(text)
        if match:
            result["beats"], result["mismatches"], result["cycles"] = match.groups()
        if UNKNOWN.search(text):
            result["faults"].append(text.strip())
    if status != 0:
        result["faults"].append(f"the simulation ended with exit {status}")
    meaningful = [text.strip() for text in lines if text.strip()]
    if not meaningful or meaningful[-1] != "BENCH PASS":
        last = meaningful[-1] if meaningful else "nothing"
        result["faults"].append(f"the bench did not end with BENCH PASS (last line: {last})")
    if result["cycles"] == "-":
        result["faults"].append("the bench printed no summary of test reset_x")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, metavar="NAME=COMMAND",
                        help="a simulation command without plusargs, by name")
    parser.add_argument("--work", required=True, help="folder for the logs")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    runs = []
    for entry in arguments.run:
        name, separator, command = entry.partition("=")
        if not separator or not name or not command.strip():
            print(f"ERROR: --run wants NAME=COMMAND, not '{entry}'")
            print("RESET_X FAIL")
            return 2
        runs.append((name, command))

    results = [run(name, command, work) for name, command in runs]

    print(f"{'run':<10} {'exit':>5} {'cycles':>7} {'beats':>6} {'mismatches':>11}  verdict")
    failures = 0
    for result in results:
        verdict = "FAIL" if result["faults"] else "PASS"
        if result["faults"]:
            failures += 1
        print(f"{result['name']:<10} {str(result['status']):>5} {result.get('cycles', '-'):>7} "
              f"{result.get('beats', '-'):>6} {result.get('mismatches', '-'):>11}  {verdict}")
        for fault in result["faults"][:5]:
            print(f"    {fault}")
        if result["faults"]:
            print(f"    see {result['log']}")

    if failures:
        print("RESET_X FAIL")
        return 1
    print("RESET_X PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
