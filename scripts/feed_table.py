#!/usr/bin/env python3
# Worst IR drop per feed variant

import argparse
import json
import re
import sys

DROP = re.compile(r"^(\d+(?:\.\d+)?) % .*?, (\d+(?:\.\d+)?) mV at (.+)$")


def read_drops(path, nets):
    """Return {net: (millivolts, percent, place)} from the IR check of a sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, [f"{path}: no readable report ({error})"]
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        return None, [f"{path}: the report holds no IR check"]
    texts = {item.get("name"): item.get("text", "") for item in items}
    drops = {}
    faults = []
    for net in nets:
        text = texts.get(f"drop/{net}")
        if text is None:
            faults.append(f"{path}: no drop of {net}")
            continue
        match = DROP.match(text)
        if not match:
            faults.append(f"{path}: drop of {net} not understood: {text}")
            continue
        drops[net] = (float(match[2]), float(match[1]), match[3])
    return drops, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("PRODUCT", "VARIANT", "REPORT"))
    parser.add_argument("--nets", default="VDD,VSS")
    arguments = parser.parse_args()
    nets = arguments.nets.split(",")

    # Read every report before judging any
    rows = []
    faults = []
    for product, variant, path in arguments.run:
        print(f"feed_table: reading {path}", file=sys.stderr)
        drops, found = read_drops(path, nets)
        faults.extend(found)
        if drops:
            rows.extend((product, net, variant) + drops[net] for net in nets if net in drops)
    if faults:
        for fault in faults:
            print(f"feed_table: FAIL, {fault}", file=sys.stderr)
        sys.exit(1)

    # Print one line per product, net and variant
    products = list(dict.fromkeys(run[0] for run in arguments.run))
    variants = list(dict.fromkeys(run[1] for run in arguments.run))
    rows.sort(key=lambda row: (products.index(row[0]), nets.index(row[1]), variants.index(row[2])))
    width = max(len("product"), *(len(row[0]) for row in rows))
    variant_width = max(len("variant"), *(len(row[2]) for row in rows))
    print(f"{'product':<{width}}  net  {'variant':<{variant_width}}  drop mV  drop %  worst place")
    for product, net, variant, millivolts, percent, place in rows:
        print(f"{product:<{width}}  {net:<3}  {variant:<{variant_width}}  {millivolts:7.1f}  {percent:6.3f}  {place}")


if __name__ == "__main__":
    main()
