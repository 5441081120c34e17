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
LABEL = re.compile(r"^(\w+):(\w+)=(.+)$")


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


def largest(arcs, bus, clock, kind):
    return max(arcs.get((bus, clock, kind), [(None, "")]))


def report(path, arcs):
    holds = [key for key in arcs if key[2] == "hold_rising"]
    if not holds:
        sys.exit(f"liberty_arcs: FAIL, {path} has no hold arcs")
    print(f"liberty_arcs: {path}: largest check of each bus at ideal edges, ps")
    print(f"  {'bus':<16} {'clock':<8} {'setup':>8} {'hold':>8}  worst hold pin")
    for bus, clock in sorted({(key[0], key[1]) for key in arcs}):
        setup = largest(arcs, bus, clock, "setup_rising")
        hold = largest(arcs, bus, clock, "hold_rising")
        cells = [f"{check[0]:>8.1f}" if check[0] is not None else f"{'-':>8}" for check in (setup, hold)]
        print(f"  {bus:<16} {clock:<8} {cells[0]} {cells[1]}  {hold[1]}")
    worst = max(max(arcs[key]) for key in holds)
    print(f"liberty_arcs: {path}: {len(holds)} buses with hold arcs, largest hold {worst[0]:.1f} ps at {worst[1]}")


# Simple table of reStructuredText, one column for each model and check
def table(models):
    header = ["bus", "clock"] + [f"{check} {mode} {corner}" for mode, corner, _ in models for check in ("setup", "hold")]
    rows = []
    for bus, clock in sorted({(key[0], key[1]) for _, _, arcs in models for key in arcs}):
        row = [f"``{bus}``", f"``{clock}``"]
        for _, _, arcs in models:
            for kind in ("setup_rising", "hold_rising"):
                value = largest(arcs, bus, clock, kind)[0]
                row.append("" if value is None else f"{value:.1f}")
        rows.append(row)
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", help="a model's file, or MODE:CORNER=FILE for the table")
    args = parser.parse_args()

    # Print the largest check of each bus at ideal edges
    labelled = []
    for entry in args.models:
        match = LABEL.match(entry)
        path = match.group(3) if match else entry
        print(f"liberty_arcs: reading {path}")
        arcs = read_arcs(path)
        report(path, arcs)
        if match:
            labelled.append((match.group(1), match.group(2), arcs))

    # Print the table of every labelled model
    if labelled:
        print(f"liberty_arcs: largest checks of {len(labelled)} models at ideal edges, ps")
        table(labelled)


if __name__ == "__main__":
    main()
