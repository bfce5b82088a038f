#!/usr/bin/env python3
# ===========================================================================
# scan_flush.py : scan flush of a level's final netlist
# ===========================================================================

"""Shifts a pattern through every scan chain of a level and checks that it
leaves each chain after the chain's length, with the chain's polarity.

The simulation command is given whole (the make include holds it), and the
pattern and cycle count are appended to it as plusargs.
"""

import argparse
import pathlib
import re
import subprocess
import sys

# 0011 repeated, then a marker that the repeat cannot imitate
PATTERN = "0011" * 8 + "0100111"
MARGIN = 16
TIMEOUT_S = 3600
TILE_CHAINS = 4
TILES = 8

CHAIN_LINE = re.compile(r"^chain (\d+) ([01x]+)$")
TILE_ENTRY = re.compile(r"^u_tile_\d+(/|$)")


class FlushError(Exception):
    pass


def read_chains(path):
    """{chain: [instance, ...]} in shift order from a scan_chains.txt."""
    chains = {}
    try:
        lines = pathlib.Path(path).read_text(encoding="ascii").splitlines()
    except OSError as error:
        raise FlushError(f"cannot read {path}: {error.strerror}") from error
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise FlushError(f"{path}:{number}: expected 'chain position instance', found '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            raise FlushError(f"{path}:{number}: position {position} of chain {chain} out of order")
        entries.append(fields[2])
    if not chains:
        raise FlushError(f"{path} lists no chain")
    return chains


def tile_lengths(path):
    chains = read_chains(path)
    if sorted(chains) != list(range(TILE_CHAINS)):
        raise FlushError(f"{path} lists chains {sorted(chains)}, not 0 to {TILE_CHAINS - 1}")
    return [len(chains[chain]) for chain in range(TILE_CHAINS)]


def top_lengths(tile_path, top_path):
    """Chains 0 to 7 run through the four chains of one tile each, and any
    top flip-flop that the top's list gives them adds to that. Entries that
    name a tile or lie inside one are counted with the tile's chains."""
    tile_total = sum(tile_lengths(tile_path))
    chains = read_chains(top_path)
    own = [chain for chain in chains if chain >= TILES]
    if sorted(own) != [8, 9, 10, 11]:
        raise FlushError(f"{top_path} lists own chains {sorted(own)}, not 8 to 11")
    lengths = []
    for chain in range(12):
        flops = [name for name in chains.get(chain, []) if not TILE_ENTRY.match(name)]
        lengths.append(len(flops) + (tile_total if chain < TILES else 0))
    return lengths


def simulate(command, work, cycles):
    log = work / "flush.log"
    line = f"{command} +pattern={PATTERN} +cycles={cycles}"
    (work / "flush.cmd").write_text(line + "\n", encoding="ascii")
    try:
        with open(log, "w", encoding="ascii") as output:
            status = subprocess.run(line, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S, check=False).returncode
    except subprocess.TimeoutExpired as error:
        raise FlushError(f"the simulation ran over {TIMEOUT_S} s, see {log}") from error
    text = log.read_text(encoding="ascii", errors="replace")
    if status != 0:
        tail = "\n".join(text.splitlines()[-10:])
        raise FlushError(f"the simulation ended with exit {status}, see {log}:\n{tail}")
    received = {}
    for text_line in text.splitlines():
        match = CHAIN_LINE.match(text_line.strip())
        if match:
            received[int(match.group(1))] = match.group(2)
    return received


def matches(samples):
    """(offset, inverted) of every place where the whole pattern shows."""
    inverse = PATTERN.translate(str.maketrans("01", "10"))
    found = []
    for offset in range(len(samples) - len(PATTERN) + 1):
        window = samples[offset:offset + len(PATTERN)]
        if window == PATTERN:
            found.append((offset, False))
        elif window == inverse:
            found.append((offset, True))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--tile-chains", required=True, help="the tile's scan_chains.txt")
    parser.add_argument("--top-chains", help="the top's scan_chains.txt")
    parser.add_argument("--simulate", required=True, help="simulation command without plusargs")
    parser.add_argument("--work", required=True, help="folder for the log")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        if arguments.level == "tile":
            lengths = tile_lengths(arguments.tile_chains)
        else:
            if not arguments.top_chains:
                raise FlushError("the top needs --top-chains")
            lengths = top_lengths(arguments.tile_chains, arguments.top_chains)
        cycles = max(lengths) + len(PATTERN) + MARGIN
        received = simulate(arguments.simulate, work, cycles)
    except FlushError as error:
        print(f"ERROR: {error}")
        print("SCAN_FLUSH FAIL")
        return 2

    print(f"level {arguments.level}, pattern {PATTERN} ({len(PATTERN)} bits), {cycles} shift cycles")
    print(f"{'chain':<6} {'flops':>6} {'seen after':>11} {'polarity':>9} {'expected':>9}  verdict")
    failures = 0
    for chain, length in enumerate(lengths):
        expected = "inverted" if length % 2 else "true"
        samples = received.get(chain)
        if samples is None or len(samples) != cycles:
            seen, polarity, verdict = "-", "-", "FAIL (no samples)"
        else:
            found = matches(samples)
            if not found:
                known = len(samples) - samples.count("x")
                seen, polarity = "-", "-"
                verdict = f"FAIL (pattern not seen, {known} known samples)"
            elif len(found) > 1:
                seen, polarity = ",".join(str(offset) for offset, _ in found), "-"
                verdict = "FAIL (pattern seen more than once)"
            else:
                offset, inverted = found[0]
                seen, polarity = str(offset), "inverted" if inverted else "true"
                verdict = "PASS" if offset == length and polarity == expected else "FAIL"
        if verdict != "PASS":
            failures += 1
        print(f"{chain:<6} {length:>6} {seen:>11} {polarity:>9} {expected:>9}  {verdict}")

    print(f"{len(lengths) - failures} of {len(lengths)} chains flushed")
    if failures:
        print("SCAN_FLUSH FAIL")
        return 1
    print("SCAN_FLUSH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
