#!/usr/bin/env python3
# ===========================================================================
# generate.py : tile netlist with one flip-flop clocked ahead of its tree
# ===========================================================================

"""Writes a copy of the tile's final netlist in which one flip-flop takes
its clock straight from the tile's clk pin, ahead of the tile's clock tree.
In every tile copy it is then clocked about one insertion delay early, and
the skew check must fail."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import netlist_edit  # noqa: E402

REGISTER = "u_butterfly.product_imag_q[8][14]$_DFF_P_"


def main():
    if len(sys.argv) != 3:
        print("usage: generate.py FINAL.v OUT.v")
        return 2
    netlist, out = sys.argv[1:]
    text = pathlib.Path(netlist).read_text(encoding="ascii")
    leaf = netlist_edit.net_of(text, REGISTER, "CLK")
    text = netlist_edit.connect(text, REGISTER, "CLK", "clk")
    pathlib.Path(out).write_text(text, encoding="ascii")
    print(f"{REGISTER} now takes clk instead of {leaf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
