#!/usr/bin/env python3
# Standard-cell power of the idle and merge-only windows against full load

import argparse
import json
import sys


def cell_power(name, path):
    """Return the standard-cell power of one sign-off power report, in mW."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"power_ratio: FAIL, cannot read the {name} report {path}: {error}")

    check = report.get("checks", {}).get("power")
    if check is None:
        raise SystemExit(f"power_ratio: FAIL, the {name} report {path} has no power check")
    if check.get("status") != "pass":
        reasons = [item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"]
        raise SystemExit(f"power_ratio: FAIL, the {name} power check is {check.get('status')}: {reasons[:3]}")

    figures = report.get("figures", {})
    missing = [key for key in ("power_mw", "macro_power_mw") if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise SystemExit(f"power_ratio: FAIL, the {name} report {path} lacks {', '.join(missing)}")

    total = float(figures["power_mw"])
    macros = float(figures["macro_power_mw"])
    cells = total - macros
    print(f"power_ratio: {name}: {total:.4f} mW in all, {macros:.4f} mW in macros, {cells:.4f} mW in cells ({path})")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True, help="report.json of the full-load window")
    parser.add_argument("--idle", required=True, help="report.json of the idle window")
    parser.add_argument("--merge", required=True, help="report.json of the merge-only window")
    parser.add_argument("--idle-max", type=float, default=15.0, help="largest idle share of full load, percent")
    parser.add_argument("--merge-max", type=float, default=35.0, help="largest merge-only share of full load, percent")
    parser.add_argument("--full-max-mw", type=float, help="largest full-load cell power, mW")
    parser.add_argument("--idle-below-mw", type=float, help="idle cell power must stay below this, mW")
    parser.add_argument("--merge-below-mw", type=float, help="merge-only cell power must stay below this, mW")
    arguments = parser.parse_args()

    full = cell_power("full load", arguments.full)
    idle = cell_power("idle", arguments.idle)
    merge = cell_power("merge-only", arguments.merge)
    if full <= 0.0:
        raise SystemExit(f"power_ratio: FAIL, full-load cell power is {full:.4f} mW")

    # Compare each window with full load
    print(f"FIGURE full_cell_power_mw {full:.4f}")
    failed = False
    if arguments.full_max_mw is not None:
        if full > arguments.full_max_mw:
            print(f"power_ratio: FAIL, full-load cell power of {full:.4f} mW is above {arguments.full_max_mw} mW")
            failed = True
        else:
            print(f"power_ratio: PASS, full-load cell power of {full:.4f} mW is at most {arguments.full_max_mw} mW")
    for name, power, limit in (("idle", idle, arguments.idle_max), ("merge", merge, arguments.merge_max)):
        share = 100.0 * power / full
        print(f"FIGURE {name}_power_pct {share:.2f}")
        if share > limit:
            print(f"power_ratio: FAIL, {name} at {share:.2f}% of full load is above {limit}%")
            failed = True
        else:
            print(f"power_ratio: PASS, {name} at {share:.2f}% of full load is at most {limit}%")
    # Compare each window with a bound of its own
    for name, power, bound in (("idle", idle, arguments.idle_below_mw), ("merge", merge, arguments.merge_below_mw)):
        print(f"FIGURE {name}_cell_power_mw {power:.4f}")
        if bound is None:
            continue
        if power >= bound:
            print(f"power_ratio: FAIL, {name} cell power of {power:.4f} mW is not below {bound} mW")
            failed = True
        else:
            print(f"power_ratio: PASS, {name} cell power of {power:.4f} mW is below {bound} mW")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
