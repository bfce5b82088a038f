#!/usr/bin/env python3
# ===========================================================================
# scan_tail.py : final top netlist with a chain ending off reset
# ===========================================================================

"""Writes a copy of the top's final netlist in which the buffer that drives
scan_out[10] reads an output data register, which no reset sets. That scan
output is then unknown after reset and the four-state reset check must
fail."""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import netlist_edit  # noqa: E402

REGISTER = "u_reorder.out_data[13]$_DFF_P_"
PORT = "scan_out[10]"


def main():
    if len(sys.argv) != 3:
        print("usage: scan_tail.py FINAL.v OUT.v")
        return 2
    netlist, out = sys.argv[1:]
    text = pathlib.Path(netlist).read_text(encoding="ascii")
    driver = re.search(r"^\s*\w+\s+(\S+)\s*\(\s*\.A\([^()]*\),\s*\.Y\(" + re.escape(PORT) + r"\)\);",
                       text, re.MULTILINE)
    if not driver:
        print(f"no buffer drives {PORT}")
        return 1
    output = netlist_edit.net_of(text, REGISTER, "QN")
    text = netlist_edit.connect(text, driver.group(1), "A", output)
    pathlib.Path(out).write_text(text, encoding="ascii")
    print(f"{PORT} now reads {REGISTER} through {driver.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
