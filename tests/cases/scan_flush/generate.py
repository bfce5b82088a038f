#!/usr/bin/env python3
# ===========================================================================
# generate.py : tile netlist with one scan flip-flop bypassed
# ===========================================================================

"""Writes a copy of the tile's final netlist in which one flip-flop of
chain 1 is left out of the chain: the next flip-flop's SI takes the net of
the bypassed one's SI. The flush must then see the pattern one shift early
and inverted."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import netlist_edit  # noqa: E402

CHAIN = 1
POSITION = 100


def main():
    if len(sys.argv) != 4:
        print("usage: generate.py FINAL.v SCAN_CHAINS.txt OUT.v")
        return 2
    netlist, chains, out = sys.argv[1:]
    order = {}
    for line in pathlib.Path(chains).read_text(encoding="ascii").splitlines():
        fields = line.split()
        if len(fields) == 3 and not line.startswith("#") and int(fields[0]) == CHAIN:
            order[int(fields[1])] = fields[2]
    bypassed, follower = order[POSITION], order[POSITION + 1]

    text = pathlib.Path(netlist).read_text(encoding="ascii")
    net = netlist_edit.net_of(text, bypassed, "SI")
    text = netlist_edit.connect(text, follower, "SI", net)
    pathlib.Path(out).write_text(text, encoding="ascii")
    print(f"chain {CHAIN}: {follower} now shifts from {net}, bypassing {bypassed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
