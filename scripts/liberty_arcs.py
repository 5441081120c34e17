# Setup and hold arcs of a block's timing model

import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r'^\s*pin\("([^"]+)"\)')
TIMING = re.compile(r"^\s*timing\(\)")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
TABLE = re.compile(r"^\s*(rise|fall)_constraint\(")
VALUES = re.compile(r'values\("([^"]+)"')


def read_arcs(path):
    arcs = defaultdict(list)
    pin = related = kind = None
    with open(path) as lib:
        for line in lib:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            if TIMING.match(line):
                related = kind = None
                continue
            match = RELATED.match(line)
            if match:
                related = match.group(1)
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            if TABLE.match(line) and kind in ("setup_rising", "hold_rising"):
                match = VALUES.search(next(lib))
                if not match:
                    sys.exit(f"liberty_arcs: FAIL, no values after {line.strip()} of pin {pin} in {path}")
                first = float(match.group(1).split(",")[0])
                arcs[(re.sub(r"\[\d+\]$", "", pin), related, kind)].append((first, pin))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    # Print the largest check of each bus at ideal edges
    for path in args.models:
        print(f"liberty_arcs: reading {path}")
        arcs = read_arcs(path)
        holds = [key for key in arcs if key[2] == "hold_rising"]
        if not holds:
            sys.exit(f"liberty_arcs: FAIL, {path} has no hold arcs")
        print(f"liberty_arcs: {path}: largest check of each bus at ideal edges, ps")
        print(f"  {'bus':<16} {'clock':<8} {'setup':>8} {'hold':>8}  worst hold pin")
        for bus, clock in sorted({(key[0], key[1]) for key in arcs}):
            setup = max(arcs.get((bus, clock, "setup_rising"), [(None, "")]))
            hold = max(arcs.get((bus, clock, "hold_rising"), [(None, "")]))
            cells = [f"{check[0]:>8.1f}" if check[0] is not None else f"{'-':>8}" for check in (setup, hold)]
            print(f"  {bus:<16} {clock:<8} {cells[0]} {cells[1]}  {hold[1]}")
        worst = max(max(arcs[key]) for key in holds)
        print(f"liberty_arcs: {path}: {len(holds)} buses with hold arcs, largest hold {worst[0]:.1f} ps at {worst[1]}")


if __name__ == "__main__":
    main()
