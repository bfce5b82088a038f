#!/usr/bin/env python3
# ===========================================================================
# generate.py : top netlist whose out_valid register never resets
# ===========================================================================

"""Writes a copy of the top's synthesized netlist in which the register
behind out_valid reads its own output instead of its next state. It then
never leaves the unknown start value, so out_valid stays unknown after
reset and the four-state reset check must fail."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import netlist_edit  # noqa: E402

REGISTER = "u_reorder.out_valid_q$_DFF_P_"


def main():
    if len(sys.argv) != 3:
        print("usage: generate.py SYNTH.v OUT.v")
        return 2
    netlist, out = sys.argv[1:]
    text = pathlib.Path(netlist).read_text(encoding="ascii")
    output = netlist_edit.net_of(text, REGISTER, "QN")
    text = netlist_edit.connect(text, REGISTER, "D", output)
    pathlib.Path(out).write_text(text, encoding="ascii")
    print(f"{REGISTER} now holds its own output {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
