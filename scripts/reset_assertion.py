#!/usr/bin/env python3
# Reset assertion window from the timer's report

import argparse
import fnmatch
import os
import re
import sys
import tomllib

# The timer's required time at a ready output must follow from the budget, the reference register's
# late clock arrival and the setup uncertainty to within this.
BUDGET_TOLERANCE_PS = 0.05

# Data input of a synchronizer's first stage, named as synthesis names the project's synchronizers
SYNCHRONIZER_INPUT = re.compile(r"\.first_stage(\[\d+\])?\$[^/]*/D$")


def fail(text):
    print(f"reset_assertion: FAIL {text}")
    sys.exit(1)


def number(text, line):
    try:
        value = float(text)
    except ValueError:
        fail(f"no number in {line.strip()!r}")
    if value != value or abs(value) == float("inf"):
        fail(f"no finite figure in {line.strip()!r}")
    return value


def unit(pin):
    cell = pin.rsplit("/", 1)[0]
    return cell.split(".", 1)[0] if "." in cell else "ime"


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    report = {"clock": {}, "release": [], "late": [], "early": [], "registered": [], "reference": {}, "done": False}
    widths = {"clock": 4, "release": 5, "late": 7, "early": 7, "registered": 4, "reference": 5, "done": 1}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in widths or len(fields) != widths[kind] or report["done"]:
                fail(f"unread line in {path}: {line.strip()!r}")
            if kind == "clock":
                report["clock"][fields[1]] = (fields[2], number(fields[3], line))
            elif kind == "release":
                report["release"].append((fields[1], fields[2], fields[3], number(fields[4], line)))
            elif kind in ("late", "early"):
                report[kind].append((fields[1], fields[2], fields[3], fields[4], number(fields[5], line),
                                     number(fields[6], line)))
            elif kind == "registered":
                report["registered"].append((fields[1], fields[2], fields[3]))
            elif kind == "reference":
                report["reference"][fields[1]] = (fields[2], number(fields[3], line), number(fields[4], line))
            else:
                report["done"] = True
    if not report["done"]:
        fail(f"{path} ends before its last section")
    return report


# Budgets as the specification's limits give them and as the constraints apply them
def port_budget(limits, port):
    for entry in limits.get("timing", {}).get("port", []):
        if "func" in entry.get("modes", []) and fnmatch.fnmatchcase(port, entry["name"]) and "output_ns" in entry:
            return [value * 1000 for value in entry["output_ns"]]
    fail(f"the limits give {port} no output budget in func")


def limits_of(config):
    with open(config, "rb") as handle:
        product = tomllib.load(handle)
    files = [name for name in product.get("include", []) if name.endswith(".limits.toml")]
    if len(files) != 1:
        fail(f"{config} includes {len(files)} limits files")
    with open(files[0], "rb") as handle:
        return files[0], tomllib.load(handle)


def constraints_of(path):
    if not os.path.isfile(path):
        fail(f"no constraints {path}")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    outputs = {}
    uncertainty = {}
    for line in text.splitlines():
        match = re.match(r"set_output_delay (\S+) -clock \[get_clocks \{([^}]+)\}\] (.*)\[get_ports \{([^}]+)\}\]$", line)
        if match:
            value, clock, options, port = match.groups()
            for side in ("min", "max"):
                if f"-{side}" in options.split():
                    outputs[(port, side)] = (clock, float(value))
        match = re.match(r"set_clock_uncertainty -setup (\S+) (\S+)$", line)
        if match:
            uncertainty[match.group(2)] = float(match.group(1))
    return outputs, uncertainty


def analyse(corner, report, port, clock, outputs, uncertainty, limits):
    if port not in report["clock"]:
        fail(f"the {corner} report has no section for {port}")
    found_clock, period = report["clock"][port]
    if found_clock != clock:
        fail(f"the {corner} report times {port} on {found_clock}, not {clock}")
    cleared = {pin.rsplit("/", 1)[0] for name, pin, kind, _ in report["release"] if name == port and kind == "clear"}
    if not cleared:
        fail(f"the {corner} report gives {port} no release at a synchronizer's clear")
    result = {"period": period, "cleared": sorted(cleared), "units": {}, "readies": {}, "crossings": set()}

    # Ends of the asserting edge
    for side in ("late", "early"):
        ends = [end for end in report[side] if end[0] == port]
        if not ends:
            fail(f"the {corner} report has no {side} ends of {port}")
        for _, pin, kind, end_clock, slack, arrival in ends:
            if pin.rsplit("/", 1)[0] in cleared:
                continue
            # The first stage of a synchronizer on the other clock takes the port's synchronized
            # value as a crossing, which the constraints bound and no reset window concerns
            if end_clock != clock and kind == "register" and SYNCHRONIZER_INPUT.search(pin):
                result["crossings"].add(pin)
                continue
            if end_clock != clock:
                fail(f"{port} reaches {pin} on clock {end_clock}, not on {clock}")
            if kind == "output":
                result["readies"].setdefault(pin, {})[side] = (slack, arrival)
                continue
            if kind not in ("register", "gate", "memory"):
                fail(f"{port} reaches {pin} of kind {kind}")
            if side == "late":
                result["units"].setdefault(unit(pin), {}).setdefault(kind, set()).add(pin.rsplit("/", 1)[0])
            worst = result.get(side)
            if worst is None or slack < worst[0]:
                result[side] = (slack, pin, arrival)
    if "late" not in result or "early" not in result:
        fail(f"{port} reaches no register in the {corner} report")

    # Ready outputs against their budgets
    late_reference = report["reference"].get(clock)
    for output, sides in sorted(result["readies"].items()):
        if set(sides) != {"late", "early"}:
            fail(f"{output} has no late and early figure from {port} at {corner}")
        if late_reference is None:
            fail(f"the {corner} report names no reference register of {clock}")
        budget_min, budget_max = port_budget(limits, output)
        for side, budget in (("max", budget_max), ("min", budget_min)):
            if (output, side) not in outputs:
                fail(f"the constraints give {output} no {side} output delay")
            applied_clock, applied = outputs[(output, side)]
            if applied_clock != clock or abs(applied - budget) > 1e-6:
                fail(f"the constraints give {output} {applied} ps {side} on {applied_clock}, the limits {budget} ps on {clock}")
        slack, arrival = sides["late"]
        required = period + late_reference[1] - uncertainty.get(clock, 0.0) - budget_max
        if abs(required - (arrival + slack)) > BUDGET_TOLERANCE_PS:
            fail(f"the timer requires {output} at {arrival + slack:.2f} ps, the budget of {budget_max:.0f} ps "
                 f"gives {required:.2f} ps")
        sides["budget"] = budget_max
        sides["reference"] = late_reference[1]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs="+", required=True, help="CORNER=path of the timer's report")
    parser.add_argument("--constraints", required=True, help="the mode's standalone constraints")
    parser.add_argument("--config", required=True, help="the product's sign-off configuration")
    parser.add_argument("--ports", nargs="+", required=True, help="reset port and its clock, as PORT:CLOCK")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limits_file, limits = limits_of(args.config)
    outputs, uncertainty = constraints_of(args.constraints)
    product = os.path.basename(args.config).removesuffix(".toml")
    print(f"reset_assertion: {product}, budgets from {limits_file}, constraints {args.constraints}")
    rows = []
    for entry in args.report:
        corner, _, path = entry.partition("=")
        if not path:
            fail(f"no corner in {entry}")
        report = read_report(path)
        for pair in args.ports:
            port, _, clock = pair.partition(":")
            result = analyse(corner, report, port, clock, outputs, uncertainty, limits)
            print(f"reset_assertion: {port} at {corner}, {clock} at {result['period']:.0f} ps, "
                  f"held by the clear: {' '.join(result['cleared'])}")

            # Registers that take the edge through the synchronous reset
            print(f"reset_assertion:   {'unit':16} {'registers':>9} {'gates':>6} {'memories':>8}")
            total = 0
            for name, kinds in sorted(result["units"].items()):
                counts = [len(kinds.get(kind, ())) for kind in ("register", "gate", "memory")]
                total += counts[0]
                print(f"reset_assertion:   {name:16} {counts[0]:9d} {counts[1]:6d} {counts[2]:8d}")
                rows.append((product, corner, port, "registers", name, str(counts[0])))
            print(f"reset_assertion:   {'all':16} {total:9d}")

            # Outputs that the edge reaches
            direct = sorted(result["readies"])
            registered = sorted({output for name, output, _ in report["registered"] if name == port})
            print(f"reset_assertion:   synchronizer inputs on another clock: "
                  f"{' '.join(sorted(result['crossings'])) or 'none'}")
            print(f"reset_assertion:   outputs forced at once: {' '.join(direct) or 'none'}")
            print(f"reset_assertion:   outputs behind the registers: {' '.join(registered) or 'none'}")
            for output in registered:
                rows.append((product, corner, port, "registered output", output, ""))

            # Latest and earliest arrival after the clock edge at the block's clock pin
            slack, pin, arrival = result["late"]
            print(f"reset_assertion:   falling-edge setup: worst {pin}, {arrival:.1f} ps from the port, "
                  f"latest arrival {slack:.1f} ps after the clock edge")
            rows.append((product, corner, port, "latest", "registers", f"{slack:.1f}"))
            slack, pin, arrival = result["early"]
            print(f"reset_assertion:   falling-edge hold: worst {pin}, {arrival:.1f} ps from the port, "
                  f"earliest arrival {-slack:.1f} ps after the clock edge")
            rows.append((product, corner, port, "earliest", "registers", f"{-slack:.1f}"))
            for output in direct:
                sides = result["readies"][output]
                late_slack, late_arc = sides["late"]
                early_slack, early_arc = sides["early"]
                print(f"reset_assertion:   {output}: arc {late_arc:.1f} / {early_arc:.1f} ps, budget "
                      f"{sides['budget']:.0f} ps from {sides['reference']:.1f} ps, latest arrival {late_slack:.1f} ps, "
                      f"earliest {-early_slack:.1f} ps")
                rows.append((product, corner, port, "arc", output, f"{late_arc:.1f}"))
                rows.append((product, corner, port, "latest", output, f"{late_slack:.1f}"))
                rows.append((product, corner, port, "earliest", output, f"{-early_slack:.1f}"))
            latest = min([result["late"][0]] + [result["readies"][output]["late"][0] for output in direct])
            earliest = max([-result["early"][0]] + [-result["readies"][output]["early"][0] for output in direct])
            print(f"reset_assertion:   {port} must fall between {earliest:.1f} and {latest:.1f} ps after the "
                  f"edge of {clock} at the block's clock pin at {corner}")
            rows.append((product, corner, port, "window", "earliest", f"{earliest:.1f}"))
            rows.append((product, corner, port, "window", "latest", f"{latest:.1f}"))

    with open(args.out, "w") as handle:
        handle.write("product\tcorner\tport\tfigure\titem\tvalue\n")
        handle.write("".join("\t".join(row) + "\n" for row in rows))
    print(f"reset_assertion: wrote {args.out}")


if __name__ == "__main__":
    main()
