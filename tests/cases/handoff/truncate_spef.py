#!/usr/bin/env python3
# ===========================================================================
# truncate_spef.py : parasitics cut off after half of their nets
# ===========================================================================

"""Writes a copy of a SPEF file that ends after the first half of its
nets. The cut falls at a net's start, so the copy still parses, and the
nets after it are left without parasitics."""

import sys


def main():
    if len(sys.argv) != 3:
        print("usage: truncate_spef.py IN.spef OUT.spef")
        return 2
    source, out = sys.argv[1:]
    with open(source, encoding="ascii") as text:
        lines = text.readlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("*D_NET ")]
    if len(starts) < 2:
        print(f"{source} holds {len(starts)} nets, too few to cut")
        return 1
    keep = len(starts) // 2
    with open(out, "w", encoding="ascii") as text:
        text.writelines(lines[:starts[keep]])
    print(f"kept {keep} of {len(starts)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
