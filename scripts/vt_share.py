#!/usr/bin/env python3
# Threshold-voltage mix of a layout or netlist

import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(")


def masters_of_def(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    yield match[2]


def masters_of_verilog(path):
    with open(path) as handle:
        for line in handle:
            match = VERILOG_CELL.match(line)
            if match:
                yield match[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a DEF or a Verilog netlist")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    print(f"vt_share: reading {arguments.design}")
    reader = masters_of_def if arguments.design.endswith(".def") else masters_of_verilog
    counts = Counter()
    for master in reader(arguments.design):
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[match[1]] += 1
    total = sum(counts.values())
    if total == 0:
        print("vt_share: FAIL, no standard cells found")
        sys.exit(1)

    # Report the mix of logic cells
    for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print(f"vt_share: {name} {counts[flavour]} cells, {100.0 * counts[flavour] / total:.2f}%")
    share = 100.0 * counts["SL"] / total
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > arguments.max_slvt:
        print(f"vt_share: FAIL, SLVT share {share:.2f}% is above {arguments.max_slvt}%")
        sys.exit(1)
    print(f"vt_share: PASS, SLVT share {share:.2f}% is at most {arguments.max_slvt}%")


if __name__ == "__main__":
    main()
