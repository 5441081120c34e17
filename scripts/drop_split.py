#!/usr/bin/env python3
# Split of the worst static drop

import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict

# Sheet resistance of M7 in ohm per square, as the IR check sets it, and the strap width
M7_OHMS = 0.401
M7_WIDTH = 0.544


def fail(message):
    sys.exit(f"drop_split: FAIL, {message}")


def read_voltages(path):
    """Return [(instance, x, y, volts)] of every instance terminal of the map."""
    terminals = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: not a voltage map")
        for row in rows:
            try:
                terminals.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                fail(f"{path}: line not understood: {row}")
    if not terminals:
        fail(f"{path}: no terminals")
    return terminals


def read_m7_segments(path):
    """Return {x: [(y_low, y_high, amperes)]} of the vertical M7 segments of the current map."""
    straps = defaultdict(list)
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[6] != "Current":
            fail(f"{path}: not a current map")
        for row in rows:
            if len(row) != 7:
                fail(f"{path}: line not understood: {row}")
            if row[0] != "M7" or row[3] != "M7":
                continue
            x_low, y_low, x_high, y_high, amperes = (float(value) for value in (row[1], row[2], row[4], row[5], row[6]))
            if x_low == x_high:
                straps[round(x_low, 4)].append((min(y_low, y_high), max(y_low, y_high), amperes))
    if not straps:
        fail(f"{path}: no M7 strap segments")
    return straps


def m7_drops(segments, feeds):
    """Return {y: volts} of one strap's nodes, integrated away from each feed and taken at the lower drop."""
    ordered = sorted(segments)
    nodes = sorted({y for segment in ordered for y in segment[:2]})
    index = {y: position for position, y in enumerate(nodes)}
    step = {}
    for y_low, y_high, amperes in ordered:
        step[(index[y_low], index[y_low] + 1)] = amperes * M7_OHMS * (y_high - y_low) / M7_WIDTH
    drops = {}
    for feed in feeds:
        start = min(nodes, key=lambda y: abs(y - feed))
        if abs(start - feed) > 0.3:
            continue
        for direction in (1, -1):
            position = index[start]
            drop = 0.0
            drops[start] = 0.0
            while 0 <= position + direction < len(nodes):
                pair = tuple(sorted((position, position + direction)))
                if pair not in step:
                    break
                drop += step[pair]
                position += direction
                y = nodes[position]
                drops[y] = min(drops.get(y, drop), drop)
    return drops


def read_feeds(path, net):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)
    points = sources.get("power", {}).get("sources", {}).get(net)
    if not points:
        fail(f"{path}: no feed points of {net}")
    feeds = defaultdict(list)
    for layer, x, y in points:
        feeds[round(x, 4)].append(y)
    return feeds


def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match[1]
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if match and master:
                sizes[master] = (float(match[1]), float(match[2]))
    boxes = {}
    for line in open(def_path):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match and match[2] in sizes:
            width, height = sizes[match[2]]
            if match[5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match[3]) / 1000, int(match[4]) / 1000
            boxes[match[1].replace("\\", "")] = (x, y, x + width, y + height)
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of the IR check: NET.voltage.csv, NET.current.csv")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the macros")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--nets", default="VDD,VSS")
    arguments = parser.parse_args()

    macros = read_macros(arguments.def_path, arguments.lef)
    if not macros:
        fail(f"{arguments.def_path}: no macro of the given LEF")
    print("net  point                            total mV  M7 mV  rest mV  rest is")
    for net in arguments.nets.split(","):
        terminals = read_voltages(f"{arguments.ir}/{net}.voltage.csv")
        straps = read_m7_segments(f"{arguments.ir}/{net}.current.csv")
        feeds = read_feeds(arguments.sources, net)
        profiles = {x: m7_drops(segments, feeds.get(x, [])) for x, segments in straps.items()}

        def drop_of(volts):
            return arguments.volts - volts if net != "VSS" else volts

        worst_macro = max((t for t in terminals if t[0] in macros), key=lambda t: drop_of(t[3]), default=None)
        worst_cell = max((t for t in terminals if t[0] not in macros), key=lambda t: drop_of(t[3]))
        if worst_macro is None:
            fail(f"{net}: the map has no macro terminal")
        for terminal, kind in ((worst_macro, "the macro's own connection"), (worst_cell, "the cells' mesh")):
            name, x, y, volts = terminal
            if name in macros:
                x_low, y_low, x_high, y_high = macros[name]
            else:
                x_low, y_low, x_high, y_high = x - 5.4, y - 0.8, x + 5.4, y + 0.8
            m7 = [drop for strap, profile in profiles.items() if x_low <= strap <= x_high
                  for node, drop in profile.items() if y_low <= node <= y_high]
            if not m7:
                fail(f"{net}: no M7 node over {name}")
            total = drop_of(volts) * 1000
            share = max(m7) * 1000
            print(f"{net:4} {name[:32]:32} {total:8.2f} {share:6.2f} {total - share:8.2f}  {kind}")


if __name__ == "__main__":
    main()
