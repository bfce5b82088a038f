#!/usr/bin/env python3
# ===========================================================================
# generate.py : gap-free output with one bit flipped
# ===========================================================================

"""Writes a copy of an output dump, such as the workload case's out.hex,
with one bit of one beat inverted. Given to the gap run as the gap-free
output, it must make every gap run of that design differ on that beat."""

import sys

BEAT = 1000
BIT = 77


def main():
    if len(sys.argv) != 3:
        print("usage: generate.py DUMP.hex OUT.hex")
        return 2
    dump, out = sys.argv[1:]
    with open(dump, encoding="ascii") as source:
        beats = [text.strip() for text in source if text.strip() and not text.startswith("//")]
    if len(beats) <= BEAT:
        print(f"ERROR: {dump} holds {len(beats)} beats, none numbered {BEAT}")
        return 1

    # The width of the beat is kept, leading zeros included.
    width = len(beats[BEAT])
    beats[BEAT] = f"{int(beats[BEAT], 16) ^ (1 << BIT):0{width}x}"
    with open(out, "w", encoding="ascii") as target:
        target.write("\n".join(beats) + "\n")
    print(f"beat {BEAT} of {dump} has bit {BIT} inverted in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
