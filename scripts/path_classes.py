#!/usr/bin/env python3
# Worst setup paths of a timing report by class

# A class is the start unit and the end unit of a path, with a column's index taken out. A path's
# wire delay is the delay at its input pins; the wires' load shows in the cell delays. The SLVT
# share counts the cells of a class's paths.

import argparse
import collections
import re
import sys

MEMORIES = ("fakeram", "fakeregfile")
LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?(?:([\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def unit(point):
    """Unit of a start or end point: a port, a register or a pin of a cell."""
    name = point.rsplit("/", 1)[0]
    if "/" not in point and "." not in point and "$" not in point:
        return "port " + re.sub(r"\[\d+\]$", "", point)
    parts = name.split(".")
    head = parts[0]
    if head in ("u_sad_array",) and len(parts) > 1 and parts[1].startswith("g_column"):
        return "u_sad_array.column"
    return head if len(parts) > 1 else "top"


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        match = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not (match and group and slack):
            raise ValueError(f"path from {start} can't be read")
        path = {"start": start, "end": match.group(1), "group": group.group(1),
                "slack": float(slack.group(1)), "cells": [], "cell_ps": 0.0, "wire_ps": 0.0, "memory_ps": 0.0}
        arrival = block.split("data arrival time")[0]
        for line in arrival.splitlines():
            fields = LINE.match(line)
            if not fields:
                continue
            delay, pin, cell = float(fields.group(4)), fields.group(7), fields.group(8)
            if cell in ("in", "out"):
                continue
            pin_name = pin.rsplit("/", 1)[-1]
            if pin_name in ("Y", "QN", "Q", "CON", "SN", "GCLK") or pin_name.startswith("rd_out"):
                path["cells"].append(cell)
                path["cell_ps"] += delay
                if cell.startswith(MEMORIES):
                    path["memory_ps"] += delay
            else:
                path["wire_ps"] += delay
        path["levels"] = max(0, len(path["cells"]) - 1)
        path["class"] = f"{unit(path['start'])} -> {unit(path['end'])}"
        path["from_memory"] = bool(path["cells"]) and path["cells"][0].startswith(MEMORIES)
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description="Sort the worst setup paths of a timing report into classes")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()
    try:
        paths = parse(open(args.report).read())
    except (OSError, ValueError) as error:
        print(f"path-classes: FAIL, {error}")
        return 1
    paths = sorted((p for p in paths if p["group"] == args.clock), key=lambda p: p["slack"])[:args.count]
    if len(paths) < args.count:
        print(f"path-classes: FAIL, {len(paths)} paths of group {args.clock}, {args.count} asked for")
        return 1
    if any(not p["cells"] for p in paths):
        print("path-classes: FAIL, a path without cells")
        return 1
    classes = collections.OrderedDict()
    for path in paths:
        classes.setdefault(path["class"], []).append(path)
    print(f"{args.count} worst setup paths of clock {args.clock}: slack {paths[0]['slack']:.1f} to {paths[-1]['slack']:.1f} ps")
    print(f"{'class':52} {'paths':>5} {'worst':>7} {'levels':>6} {'cell ps':>7} {'wire ps':>7} {'memory ps':>9} {'SLVT %':>6}")
    for name, members in classes.items():
        count = len(members)
        mean = lambda key: sum(p[key] for p in members) / count
        memory = [p["memory_ps"] for p in members if p["from_memory"]]
        memory_text = f"{sum(memory) / len(memory):.1f}" if memory else "-"
        cells = [cell for p in members for cell in p["cells"]]
        slvt = 100.0 * sum(cell.endswith("_ASAP7_75t_SL") for cell in cells) / len(cells)
        print(f"{name:52} {count:5d} {members[0]['slack']:7.1f} {mean('levels'):6.1f} {mean('cell_ps'):7.1f} "
              f"{mean('wire_ps'):7.1f} {memory_text:>9} {slvt:6.1f}")
    print("worst path of each class:")
    for name, members in classes.items():
        path = members[0]
        print(f"  {path['slack']:7.1f}  {path['start']} -> {path['end']}  ({path['levels']} levels: "
              f"{' '.join(c.replace('_ASAP7_75t', '') for c in path['cells'])})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
