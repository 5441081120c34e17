#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import math
import os
import re
import sys

WEST_PREFIXES = ("cur_", "col_", "ring_", "scan_", "test_mode", "clk", "cfg_clk", "rst_n", "cfg_rst_n")
SOUTH_PREFIXES = ("fin_", "res_")
NOTCH_PREFIXES = ("ref_",)
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
TOP_LAYER_LIMIT = 7
TECH_LEF = "asap7_tech_1x_201209.lef"


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    return re.findall(r'"[^"]*"|\(|\)|;|[^\s();]+', text)


def read_def(path):
    """Reads the die, components, pins, special net shapes and net connections of a DEF."""
    words = tokens_of(path)
    design = {"units": 1000, "die": [], "components": {}, "pins": {}, "special": [], "nets": {}, "wires": []}
    index = 0
    count = len(words)

    def statement(start):
        end = start
        while end < count and words[end] != ";":
            end += 1
        return words[start:end], end + 1

    while index < count:
        word = words[index]
        if word == "UNITS":
            part, index = statement(index)
            design["units"] = int(part[-1])
        elif word == "DIEAREA":
            part, index = statement(index)
            numbers = [int(value) for value in part if re.fullmatch(r"-?\d+", value)]
            design["die"] = list(zip(numbers[0::2], numbers[1::2]))
        elif word == "COMPONENTS":
            part, index = statement(index)
            while words[index] != "END":
                part, index = statement(index)
                name, master = part[1], part[2]
                location = None
                for position, value in enumerate(part):
                    if value in ("PLACED", "FIXED", "COVER"):
                        location = (int(part[position + 2]), int(part[position + 3]), part[position + 5])
                design["components"][name] = (master, location)
            index += 2
        elif word == "PINS":
            part, index = statement(index)
            while words[index] != "END":
                part, index = statement(index)
                name = part[1]
                shapes = []
                layer = None
                location = None
                use = "SIGNAL"
                for position, value in enumerate(part):
                    if value == "USE":
                        use = part[position + 1]
                    elif value == "LAYER":
                        layer = part[position + 1]
                        numbers = [int(item) for item in part[position + 2:position + 12] if re.fullmatch(r"-?\d+", item)][:4]
                        shapes.append((layer, numbers))
                    elif value in ("PLACED", "FIXED", "COVER"):
                        location = (int(part[position + 2]), int(part[position + 3]), part[position + 5])
                design["pins"].setdefault(name, []).append((use, shapes, location))
            index += 2
        elif word == "SPECIALNETS":
            part, index = statement(index)
            while words[index] != "END":
                part, index = statement(index)
                layer = None
                width = 0
                position = 0
                while position < len(part):
                    value = part[position]
                    if value in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 2 < len(part):
                        layer = part[position + 1]
                        width = int(part[position + 2]) if re.fullmatch(r"\d+", part[position + 2]) else 0
                        points = []
                        cursor = position + 3
                        while cursor < len(part) and part[cursor] not in ("NEW", "+"):
                            if part[cursor] == "(":
                                x_value = part[cursor + 1]
                                y_value = part[cursor + 2]
                                last = points[-1] if points else (0, 0)
                                x = last[0] if x_value == "*" else int(x_value)
                                y = last[1] if y_value == "*" else int(y_value)
                                points.append((x, y))
                                cursor += 4
                            else:
                                cursor += 1
                        design["special"].append((layer, width, points))
                        position = cursor
                    else:
                        position += 1
            index += 2
        elif word == "NETS":
            part, index = statement(index)
            while words[index] != "END":
                part, index = statement(index)
                name = part[1]
                connections = []
                position = 2
                while position < len(part):
                    if part[position] == "(":
                        connections.append((part[position + 1], part[position + 2]))
                        position += 4
                    elif part[position] == "+":
                        break
                    else:
                        position += 1
                design["nets"][name] = connections
                design["wires"].extend(routed_pieces(part[position:]))
            index += 2
        else:
            index += 1
    return design


def routed_pieces(part):
    """Routing of a net as (layer, kind, box): wire centre lines, via points and patches."""
    pieces = []
    position = 0
    while position < len(part):
        if part[position] not in ("ROUTED", "NEW", "FIXED", "COVER") or position + 1 >= len(part):
            position += 1
            continue
        layer = part[position + 1]
        last = None
        cursor = position + 2
        while cursor < len(part) and part[cursor] not in ("NEW", "+"):
            word = part[cursor]
            if word == "RECT" and last is not None and part[cursor + 1] == "(":
                dx1, dy1, dx2, dy2 = (int(value) for value in part[cursor + 2:cursor + 6])
                pieces.append((layer, "patch", (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                cursor += 7
                continue
            if word == "(":
                x_value, y_value = part[cursor + 1], part[cursor + 2]
                x = last[0] if x_value == "*" else int(x_value)
                y = last[1] if y_value == "*" else int(y_value)
                if last is not None:
                    pieces.append((layer, "wire", (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))))
                last = (x, y)
                cursor += 3
                while part[cursor] != ")":
                    cursor += 1
            elif last is not None and re.match(r"(?i)^via", word):
                pieces.append((layer, "via", (last[0], last[1], last[0], last[1])))
            cursor += 1
        position = cursor
    return pieces


def read_layer_widths(path):
    widths = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return widths


def polygon_area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2.0


def notch_of(die):
    """The north-east notch of an L die: (x_low, y_low, x_high, y_high) in DEF units."""
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    width, height = xs[-1], ys[-1]
    if (width, height) in die:
        return None
    return (xs[1], ys[1], width, height)


def component_box(master_size, location, units):
    x, y, orientation = location
    width, height = (value * units for value in master_size)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width), y + round(height))


def overlaps(box, notch):
    return box[0] < notch[2] and box[2] > notch[0] and box[1] < notch[3] and box[3] > notch[1]


def cell_area(design, cells, units):
    standard = 0.0
    macros = 0.0
    for master, _ in design["components"].values():
        width, height = cells[master]["size"]
        if master.startswith("fake"):
            macros += width * height
        else:
            standard += width * height
    return standard, macros


def trace_clock(design, cells, net, driver_of, depth=0):
    """Follows a clock net back through buffers, inverters and clock gates to its port."""
    if depth > 64:
        return None
    for component, pin in design["nets"].get(net, []):
        if component == "PIN":
            return pin
    driver = driver_of.get(net)
    if driver is None:
        return None
    component, _ = driver
    master = design["components"][component][0]
    inputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "INPUT"]
    follow = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
    if follow is None:
        return None
    net_of_pin = design["pin_nets"].get((component, follow))
    return trace_clock(design, cells, net_of_pin, driver_of, depth + 1) if net_of_pin else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the first floorplan, before scan and placement")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings; a build's own settings file follows and replaces what it sets")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    arguments = parser.parse_args()
    checks = Checks()

    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    lefs = [os.path.join(arguments.lef_dir, name) for name in os.listdir(arguments.lef_dir)
            if name.startswith("asap7sc7p5t_28_") or name.split(".")[0] in settings["macro_masters"].split()]
    cells = read_lef_cells(lefs)
    print(f"reading {arguments.placed}", flush=True)
    design = read_def(arguments.placed)
    units = design["units"]

    # Outline
    notch = notch_of(design["die"])
    checks.report("outline", notch is not None, f"die polygon {design['die']}")
    if notch is None:
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1
    width, height = notch[2], notch[3]
    ratio = width / height
    checks.report("outline ratio", abs(ratio - float(settings["outline_ratio"])) < 0.01, f"W/H {ratio:.3f}")
    frozen = (float(settings["outline_width"]), float(settings["outline_height"]))
    width_um, height_um = width / units, height / units
    checks.report("frozen outline", abs(width_um - frozen[0]) < 0.0005 and abs(height_um - frozen[1]) < 0.0005,
                  f"{width_um:.3f} x {height_um:.3f} um against {frozen[0]:.3f} x {frozen[1]:.3f} um")
    x_share = notch[0] / width
    y_share = notch[1] / height
    if "notch_width" in settings:
        # An outline of its own keeps at least the notch of 1.0, which the reference cache's SRAMs fill
        notch_size = ((notch[2] - notch[0]) / units, (notch[3] - notch[1]) / units)
        least = (float(settings["notch_width"]), float(settings["notch_height"]))
        checks.report("notch size", notch_size[0] >= least[0] - 0.0005 and notch_size[1] >= least[1] - 0.0005,
                      f"{notch_size[0]:.3f} x {notch_size[1]:.3f} um, at least {least[0]:.3f} x {least[1]:.3f} um")
    else:
        checks.report("notch corner",
                      abs(x_share - float(settings["notch_x_fraction"])) < 0.01
                      and abs(y_share - float(settings["notch_y_fraction"])) < 0.01,
                      f"inner corner at {x_share:.3f} W and {y_share:.3f} H")
    l_area = polygon_area(design["die"]) / units / units
    if "l_area_max" in settings:
        most = float(settings["l_area_max"])
        checks.report("L area", l_area <= most, f"{l_area:.1f} um2, at most {most:.1f} um2")

    # Utilization at the first floorplan
    if arguments.floorplan_def:
        print(f"reading {arguments.floorplan_def}", flush=True)
        first = read_def(arguments.floorplan_def)
        standard, macros = cell_area(first, cells, units)
        taps = sum(cells[master]["size"][0] * cells[master]["size"][1]
                   for master, _ in first["components"].values() if master.startswith("TAPCELL"))
        utilization = 100.0 * (standard - taps + macros) / l_area
        target = 100.0 * float(settings["core_utilization"])
        checks.report("utilization", abs(utilization - target) <= 1.0,
                      f"{utilization:.2f}% of the L ({l_area:.1f} um2) at the first floorplan, target {target:.0f}%")
    else:
        checks.report("utilization", False, "no floorplan DEF given (--floorplan-def)")
    standard, macros = cell_area(design, cells, units)
    print(f"note: placed utilization {100.0 * (standard + macros) / l_area:.2f}% with scan flops, taps and buffers",
          flush=True)

    # Keep-out of the notch
    intruders = []
    for name, (master, location) in design["components"].items():
        if location is None:
            intruders.append(f"{name} unplaced")
            continue
        if overlaps(component_box(cells[master]["size"], location, units), notch):
            intruders.append(name)
    checks.report("notch free of instances", not intruders, f"{len(intruders)} inside: {intruders[:5]}")
    shapes = 0
    for layer, wire_width, points in design["special"]:
        half = wire_width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            if overlaps(box, notch):
                shapes += 1
    checks.report("notch free of grid shapes", shapes == 0, f"{shapes} supply shapes reach into the notch")
    inside = []
    for name, entries in design["pins"].items():
        for use, pin_shapes, location in entries:
            if location is None:
                continue
            for _, numbers in pin_shapes:
                if len(numbers) == 4:
                    box = (location[0] + numbers[0], location[1] + numbers[1],
                           location[0] + numbers[2], location[1] + numbers[3])
                    if overlaps(box, notch):
                        inside.append(name)
    checks.report("notch free of pins", not inside, f"{len(inside)} inside: {inside[:5]}")
    if design["wires"]:
        widths = read_layer_widths(os.path.join(arguments.lef_dir, TECH_LEF))
        reaching = []
        for layer, kind, box in design["wires"]:
            if kind == "wire":
                half = round(widths.get(layer, 0.0) * units / 2)
                box = (box[0] - half, box[1] - half, box[2] + half, box[3] + half)
            if overlaps(box, notch):
                reaching.append(f"{layer} {kind} {box}")
        checks.report("notch free of signal wires", not reaching,
                      f"{len(design['wires'])} wires, vias and patches, {len(reaching)} reach into the notch: {reaching[:3]}")

    # Pin sides
    wrong = []
    signal_pins = 0
    for name, entries in design["pins"].items():
        use, pin_shapes, location = entries[0]
        if use in ("POWER", "GROUND"):
            continue
        if location is None:
            wrong.append(f"{name} unplaced")
            continue
        signal_pins += 1
        x, y = location[0], location[1]
        if name.startswith(NOTCH_PREFIXES):
            good = abs(y - notch[1]) <= units and notch[0] <= x <= width
            side = "notch"
        elif name.startswith(SOUTH_PREFIXES):
            good = y <= units
            side = "south"
        elif name.startswith(WEST_PREFIXES):
            good = x <= units
            side = "west"
        else:
            good = False
            side = "none"
        if not good:
            wrong.append(f"{name} ({side}) at {x / units:.2f},{y / units:.2f}")
    checks.report("pin sides", not wrong and signal_pins > 0,
                  f"{signal_pins} signal pins, {len(wrong)} off their edge: {wrong[:5]}")

    # Macro orientations
    macro_masters = settings["macro_masters"].split()
    turned = []
    macros_found = 0
    for name, (master, location) in design["components"].items():
        if master in macro_masters:
            macros_found += 1
            orientation = ORIENTATIONS.get(location[2], location[2]) if location else "unplaced"
            if orientation not in ("R0", "MY"):
                turned.append(f"{name} {orientation}")
    checks.report("macro orientations", macros_found == 8 and not turned,
                  f"{macros_found} macros, {len(turned)} not R0 or MY: {turned}")

    # Routing layers
    def level(layer):
        match = re.fullmatch(r"M(\d+)", layer or "")
        return int(match.group(1)) if match else 0

    low, high = level(settings["min_routing_layer"]), level(settings["max_routing_layer"])
    checks.report("routing layers", 1 <= low and high <= TOP_LAYER_LIMIT,
                  f"signal routing {settings['min_routing_layer']} to {settings['max_routing_layer']}")
    high_shapes = sum(1 for layer, _, _ in design["special"] if level(layer) > TOP_LAYER_LIMIT)
    high_pins = sum(1 for entries in design["pins"].values() for _, pin_shapes, _ in entries
                    for layer, _ in pin_shapes if level(layer) > TOP_LAYER_LIMIT)
    checks.report("nothing above M7", high_shapes == 0 and high_pins == 0,
                  f"{high_shapes} supply shapes and {high_pins} pin shapes above M7")

    # Scan chains
    driver_of = {}
    design["pin_nets"] = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            design["pin_nets"][(component, pin)] = net
            if component != "PIN" and component in design["components"]:
                master = design["components"][component][0]
                if cells.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    driver_of[net] = (component, pin)
    def reached(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in design["nets"].get(current, []):
                if component == "PIN":
                    found.append(("PIN", pin))
                    continue
                master = design["components"][component][0]
                pins = cells[master]["pins"]
                if pins.get(pin) != "INPUT":
                    continue
                if pin == "SI":
                    found.append((component, pin))
                    continue
                inputs = [name for name, direction in pins.items() if direction == "INPUT"]
                outputs = [name for name, direction in pins.items() if direction == "OUTPUT"]
                if len(inputs) == 1 and len(outputs) == 1 and not master.startswith(("SDF", "DFF", "ICG")):
                    following = design["pin_nets"].get((component, outputs[0]))
                    if following:
                        pending.append(following)
        return found

    chains = []
    problems = []
    for chain in range(int(settings["scan_chain_count"])):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = design["pin_nets"].get(("PIN", port_in))
        members = []
        seen = set()
        complete = False
        while net is not None:
            targets = [target for target in reached(net) if target != ("PIN", port_in)]
            if ("PIN", port_out) in targets:
                complete = True
                break
            loads = [component for component, pin in targets if pin == "SI"]
            if len(loads) != 1 or loads[0] in seen:
                problems.append(f"chain {chain} breaks after {len(members)} flops")
                break
            seen.add(loads[0])
            members.append(loads[0])
            net = design["pin_nets"].get((loads[0], "QN"))
        if not complete:
            if not problems or not problems[-1].startswith(f"chain {chain} "):
                problems.append(f"chain {chain} does not reach {port_out}")
            continue
        domains = {trace_clock(design, cells, design["pin_nets"].get((member, "CLK")), driver_of)
                   for member in members}
        if len(domains) != 1:
            problems.append(f"chain {chain} mixes clocks {sorted(str(domain) for domain in domains)}")
        chains.append((chain, len(members), sorted(str(domain) for domain in domains)))
    for chain, length, domains in chains:
        print(f"  chain {chain}: {length} flops on {', '.join(domains)}", flush=True)
    lengths = {}
    for chain, length, domains in chains:
        lengths.setdefault(tuple(domains), []).append(length)
    for domains, values in lengths.items():
        if max(values) - min(values) > 1:
            problems.append(f"chains on {domains} differ in length: {values}")
    scan_flops = sum(1 for master, _ in design["components"].values() if master.startswith("SDFH"))
    stitched = sum(length for _, length, _ in chains)
    if stitched != scan_flops:
        problems.append(f"{scan_flops - stitched} scan flops are on no chain")
    checks.report("scan chains", len(chains) == int(settings["scan_chain_count"]) and not problems,
                  f"{len(chains)} chains, {stitched} of {scan_flops} scan flops; {problems[:4]}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
