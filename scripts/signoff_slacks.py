#!/usr/bin/env python3
# Worst slacks of a sign-off run

import argparse
import json
import os
import sys

# The views are read back against sign-off's worst setup slack at SS and worst hold slack at FF.
FIGURES = (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run, for the file's title")
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+", help="sign-off report.json of each product")
    args = parser.parse_args()

    lines = [f"# Worst slacks of the products in run {args.run}, written by scripts/signoff_slacks.py",
             "# from the sign-off reports; product, mode, corner, check, slack in ps"]
    for path in args.reports:
        with open(path) as handle:
            report = json.load(handle)
        if report.get("verdict") != "PASS":
            print(f"signoff_slacks: FAIL, {path} has the verdict {report.get('verdict')}")
            sys.exit(1)
        figures = report.get("figures", {})
        for mode, corner, check in FIGURES:
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                print(f"signoff_slacks: FAIL, {path} has no figure {key}")
                sys.exit(1)
            lines.append(f"{report['name']}\t{mode}\t{corner}\t{check}\t{figures[key] * 1000:.3f}")
        print(f"signoff_slacks: {report['name']} from {path}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"signoff_slacks: wrote {args.out}")


if __name__ == "__main__":
    main()
