#!/usr/bin/env python3
# Standard-cell power by unit and class

import argparse
import gzip
import json
import math
import re
import sys
import time
from collections import defaultdict

import numpy

MACRO = re.compile(r"^(fakeram|fakeregfile)")
SCAN_PINS = {"SI", "SE"}
SCAN_PORT = re.compile(r"^scan_out")
FLOW_HOLD_CELL = re.compile(r"^hold\d+$")
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PIN_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w",
                     "workload_internal_w", "workload_switching_w", "workload_leakage_w", "workload_total_w"]

# Units by instance name, first match wins
UNITS = [
    (re.compile(r"u_sad_array\.g_column\[(\d+)\]\.u_sad\."), "SAD column {}"),
    (re.compile(r"u_sad_array\.g_column\[(\d+)\]\.u_rate\."), "rate unit {}"),
    (re.compile(r"u_sad_array\."), "SAD array, shared"),
    (re.compile(r"u_window\."), "window"),
    (re.compile(r"u_lists\."), "lists"),
    (re.compile(r"u_motion\."), "motion"),
    (re.compile(r"u_cur_store\."), "current store"),
    (re.compile(r"u_seq\."), "sequencer"),
    (re.compile(r"u_(regs|cfg_sync|ring)\."), "configuration"),
    (re.compile(r"u_(min_tree|decide|result)\."), "decision"),
    (re.compile(r"u_(core_reset|cfg_reset)\."), "resets"),
]
TOP_UNIT = "top level"
FAMILIES = ["SAD columns", "rate units", "SAD array, shared", "window", "lists", "motion", "current store",
            "sequencer", "configuration", "decision", "resets", TOP_UNIT]

# Parts of a SAD column
COLUMN_PARTS = {"reference_q": "operand registers", "current_q": "operand registers",
                "quarter_sum_q": "quarter sums", "sad": "accumulators"}

CLASSES = ["register clock pins", "register data", "clock buffers", "clock gates", "logic", "scan",
           "hold repair, ECO", "hold repair, flow"]


def fail(message):
    print(f"power_breakdown: FAIL, {message}")
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def family(unit):
    if unit.startswith("SAD column "):
        return "SAD columns"
    if unit.startswith("rate unit "):
        return "rate units"
    return unit


def unit_and_group(name):
    """Return the unit of an instance name and the register family below it, indices dropped."""
    for pattern, unit in UNITS:
        match = pattern.match(name)
        if match:
            rest = name[match.end():]
            unit = unit.format(*match.groups()[:1]) if "{}" in unit else unit
            break
    else:
        unit, rest = TOP_UNIT, name
    group = re.sub(r"\$.*$", "", rest)
    group = re.sub(r"\[\d+\]", "", group)
    return unit, group


def part_of(unit, group):
    if unit.startswith("SAD column "):
        return COLUMN_PARTS.get(group, group)
    if unit.startswith("rate unit "):
        return group
    return "all"


# Sign-off power run's settings

def run_setting(script, name, power_dir):
    """Return one list or path setting of a sign-off script, moved to where its folder is now."""
    try:
        with open(script) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {script}: {error}")
    here = re.search(r'^set ::so::here "([^"]*)"', text, re.M)
    line = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
    if not here or not line:
        fail(f"{script} sets no ::so::{name}")
    recorded = here[1].rsplit("/", 1)[0]
    values = re.findall(r'"([^"]*)"', line[1])
    return [value.replace(recorded, power_dir, 1) if value.startswith(recorded + "/") else value for value in values]


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clocks = set()
        self.kind = "logic"


def read_liberty(paths):
    """Return {cell: Cell} with pin directions, clock pins and the kind of each cell."""
    cells = {}
    header = re.compile(r"^\s*(cell|pin|bus|bundle|ff|latch|statetable|memory)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|clock|clock_gating_integrated_cell)\s*:\s*\"?([\w]+)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt")
        except OSError as error:
            fail(f"cannot read the Liberty file {path}: {error}")
        depth = 0
        stack = []
        cell = None
        with handle:
            for line in handle:
                opened = line.count("{")
                closed = line.count("}")
                if opened:
                    match = header.match(line)
                    if match:
                        kind, name = match[1], match[2].strip()
                        if kind == "cell":
                            cell = cells.setdefault(name, Cell(name))
                        elif cell is not None and kind in ("ff", "latch", "statetable") and cell.kind == "logic":
                            cell.kind = "flop" if kind == "ff" else "latch"
                        elif cell is not None and kind == "memory":
                            cell.kind = "memory"
                        stack.append((depth, kind, name))
                    else:
                        stack.append((depth, "other", ""))
                elif cell is not None and ":" in line and stack and stack[-1][1] in ("pin", "bus", "bundle", "cell"):
                    match = attribute.match(line)
                    if match:
                        key, value = match[1], match[2]
                        owner = stack[-1]
                        if key == "clock_gating_integrated_cell":
                            cell.kind = "gate"
                        elif owner[1] in ("pin", "bus", "bundle"):
                            pin = re.sub(r"\[\d+\]$", "", owner[2])
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key == "clock" and value == "true":
                                cell.clocks.add(pin)
                depth += opened - closed
                while stack and stack[-1][0] >= depth:
                    if stack.pop()[1] == "cell":
                        cell = None
    for cell in cells.values():
        if MACRO.match(cell.name):
            cell.kind = "memory"
    return cells


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[.(){},]")
DECLARATION = re.compile(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)


def net_key(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    """Return the instances {name: (master, {pin: [nets]})}, the port directions of each port bit and the aliases."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the netlist {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    ports = {}
    aliases = []
    inside = False
    found = False
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            inside = False
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            inside = re.match(rf"module\s+{re.escape(top)}\b", statement) is not None
            found = found or inside
            continue
        if not inside or head in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if head in ("input", "output", "inout"):
            match = DECLARATION.match(statement)
            if not match:
                fail(f"cannot read the declaration: {statement[:120]}")
            names = [name.strip() for name in match[5].split(",")]
            for name in names:
                if match[2]:
                    high, low = int(match[3]), int(match[4])
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match[1]
                else:
                    ports[name] = match[1]
            continue
        if head == "assign":
            parts = statement[len("assign"):].split("=")
            if len(parts) != 2:
                fail(f"cannot read the assignment: {statement[:120]}")
            aliases.append((net_key(parts[0].strip()), net_key(parts[1].strip())))
            continue
        tokens = TOKEN.findall(statement)
        if "".join(tokens) != re.sub(r"\s+", "", statement):
            fail(f"cannot read every part of the statement: {statement[:120]}")
        if len(tokens) < 3 or tokens[2] != "(" or tokens[-1] != ")":
            fail(f"cannot read the statement: {statement[:120]}")
        master, name = tokens[0], net_key(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if position + 2 >= len(tokens) or tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"cannot read the connections of {name}: {statement[:120]}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            while position < len(tokens) - 1 and tokens[position] != ")":
                token = tokens[position]
                if token not in ("{", "}", ",") and "'" not in token:
                    nets.append(net_key(token))
                position += 1
            position += 1
            pins[pin] = nets
        if name in instances:
            fail(f"the netlist holds {name} twice")
        instances[name] = (master, pins)
    if not found:
        fail(f"the netlist {path} has no module {top}")
    return instances, ports, aliases


# Power tables

def read_table(path, columns, what):
    """Return {instance: row} of a tab-separated power table, refusing any line that does not parse."""
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}:1: the {what} header is {header}, not {columns}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(columns)}: {line.strip()[:120]}")
            values = {}
            for column, field in zip(columns[2:], fields[2:]):
                try:
                    value = float(field)
                except ValueError:
                    fail(f"{path}:{number}: {column} is not a number: {field!r}")
                if not math.isfinite(value):
                    fail(f"{path}:{number}: {column} is {field}")
                values[column] = value
            if "total_w" in values:
                parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
                if abs(parts - values["total_w"]) > 1e-6 * abs(values["total_w"]) + 1e-18:
                    fail(f"{path}:{number}: the total is not the sum of its parts: {line.strip()[:120]}")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values)
    return rows


def read_hold_lists(paths):
    """Return the names of the hold cells that each list gives, one cell a line (round, name, master)."""
    names = set()
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read the hold cell list {path}: {error}")
        with handle:
            for number, line in enumerate(handle, start=1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) == 3 and fields[0].isdigit():
                    names.add(fields[1])
                elif len(fields) == 1:
                    names.add(fields[0])
                else:
                    fail(f"{path}:{number}: cannot read the hold cell line: {line.strip()}")
    return names


# Tables

def mw(value):
    return f"{value * 1e3:9.3f}"


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = "  ".join(str(header[column]).ljust(widths[column]) if column == 0 else str(header[column]).rjust(widths[column])
                     for column in range(len(header)))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(str(row[column]).ljust(widths[column]) if column == 0 else str(row[column]).rjust(widths[column])
                        for column in range(len(header))))


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
COLUMN_UNIT = re.compile(r"^(SAD column|rate unit) (\d+)$")


def read_activity(path):
    """Return the transitions per ns of every pin that a sign-off power run annotated."""
    density = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith("set "):
                    continue
                match = ACTIVITY_LINE.match(line.rstrip("\n"))
                if not match:
                    fail(f"{path}:{number}: cannot read the activity line")
                density[match.group(1).replace("\\", "")] = float(match.group(2)) * 1e-9
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return density


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_dir", help="folder of a sign-off power run")
    parser.add_argument("--clock-pins", required=True, help="clock-pin power of every flop, from the second timer run")
    parser.add_argument("--instances", help="instance power table; default POWER_DIR/power/instances.tsv")
    parser.add_argument("--netlist", help="netlist; default POWER_DIR/layout/final.v")
    parser.add_argument("--hold-cells", action="append", default=[], help="list of an ECO's hold cells; may be repeated")
    parser.add_argument("--top", default="ime")
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest gap to the report's cell power, percent")
    parser.add_argument("--timer-tolerance", type=float, default=0.1,
                        help="largest gap of a flop's power between the two timer runs, percent")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--compare", help="figures of an earlier run, printed beside these")
    arguments = parser.parse_args()
    started = time.time()
    power_dir = arguments.power_dir.rstrip("/")
    instances_path = arguments.instances or f"{power_dir}/power/instances.tsv"
    netlist_path = arguments.netlist or f"{power_dir}/layout/final.v"

    # Read the report's totals
    try:
        with open(f"{power_dir}/report.json") as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {power_dir}/report.json: {error}")
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{power_dir}/report.json gives no {key}")
    reference_mw = figures["power_mw"] - figures["macro_power_mw"]
    progress(f"report: {figures['power_mw']:.3f} mW in all, {figures['macro_power_mw']:.3f} mW in macros, "
             f"{reference_mw:.3f} mW in standard cells")

    # Read the instance power and the clock-pin power
    progress(f"reading {instances_path}")
    power = read_table(instances_path, INSTANCE_COLUMNS, "instance power table")
    progress(f"{len(power)} instances")
    progress(f"reading {arguments.clock_pins}")
    clock_pins = read_table(arguments.clock_pins, CLOCK_PIN_COLUMNS, "clock-pin table")
    progress(f"{len(clock_pins)} flops in the clock-pin table")

    # Read the libraries and the netlist
    libraries = run_setting(f"{power_dir}/power/power.tcl", "libs", power_dir)
    progress(f"reading {len(libraries)} Liberty files")
    cells = read_liberty(libraries)
    progress(f"{len(cells)} library cells")
    progress(f"reading {netlist_path}")
    netlist, ports, aliases = read_netlist(netlist_path, arguments.top)
    progress(f"{len(netlist)} instances and {len(ports)} port bits in the netlist")

    # Join the assigned nets
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)

    # Check each instance against the power table
    for name, (master, pins) in netlist.items():
        if master not in cells:
            fail(f"no Liberty cell {master} for {name}")
        if name not in power:
            fail(f"{name} of the netlist is not in {instances_path}, so its power is unknown")
        if power[name][0] != master:
            fail(f"{name} is a {master} in the netlist and a {power[name][0]} in {instances_path}")
    physical = [name for name in power if name not in netlist]
    physical_w = sum(power[name][1]["total_w"] for name in physical)
    if physical_w > 0:
        powered = [name for name in physical if power[name][1]["total_w"] > 0]
        fail(f"{len(powered)} instances with power are not in the netlist and cannot be attributed, "
             f"such as {powered[0]}")
    progress(f"{len(physical)} physical cells without signal pins, 0 mW")

    # Connect the pins
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in netlist.items():
        cell = cells[master]
        for pin, nets in pins.items():
            direction = cell.pins.get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin} ({name})")
            for net in nets:
                net = find(net)
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[find(port)] = ("", port)

    kind = {name: cells[master].kind for name, (master, pins) in netlist.items()}
    flops = sorted(name for name in netlist if kind[name] == "flop")
    macros = sorted(name for name in netlist if kind[name] == "memory")
    gates = sorted(name for name in netlist if kind[name] == "gate")
    latches = [name for name in netlist if kind[name] == "latch"]
    if latches:
        fail(f"{len(latches)} latches, such as {latches[0]}, which no class covers")
    progress(f"{len(flops)} flops, {len(gates)} clock gates, {len(macros)} memories")

    # Check the clock-pin table against the flops
    missing = [name for name in flops if name not in clock_pins]
    if missing:
        fail(f"{len(missing)} of {len(flops)} flops are missing from {arguments.clock_pins}, such as {missing[0]}")
    extra = [name for name in clock_pins if kind.get(name) != "flop"]
    if extra:
        fail(f"{len(extra)} entries of {arguments.clock_pins} are not flops of the netlist, such as {extra[0]}")
    worst_gap = 0.0
    for name in flops:
        workload = clock_pins[name][1]["workload_total_w"]
        signed = power[name][1]["total_w"]
        gap = abs(workload - signed)
        if gap > max(abs(signed) * arguments.timer_tolerance / 100, 1e-12):
            fail(f"{name}: the second timer run gives {workload:.6g} W with the workload's activity, "
                 f"and sign-off {signed:.6g} W")
        worst_gap = max(worst_gap, gap / signed if signed else 0.0)
        if clock_pins[name][1]["switching_w"] > 0:
            fail(f"{name}: its output still switches in the clock-pin run")
    timer_gap_mw = sum(clock_pins[name][1]["workload_total_w"] - power[name][1]["total_w"] for name in flops) * 1e3
    progress(f"second timer run against sign-off, workload activity: flops {timer_gap_mw:+.5f} mW in all, "
             f"at most {worst_gap * 100:.4f}% on one flop")

    # Name the groups of the registers and memories
    groups = []
    group_index = {}

    def group_of(unit, group):
        key = (unit, group)
        if key not in group_index:
            group_index[key] = len(groups)
            groups.append(key)
        return group_index[key]

    home = {}
    for name in flops:
        home[name] = group_of(*unit_and_group(name))
    for name in macros:
        home[name] = group_of(unit_and_group(name)[0], "memories")

    # Find the clock network
    # Walk back from every clock pin through buffers, inverters and clock gates. Each cell on the
    # way carries the clock.
    def single_stage(name):
        master = netlist[name][0]
        cell = cells[master]
        if cell.kind != "logic":
            return False
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input" and pin in netlist[name][1]]
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output" and pin in netlist[name][1]]
        return len(inputs) == 1 and len(outputs) == 1

    clock_cells = set()
    pending = []
    for name in flops + macros + gates:
        master, pins = netlist[name]
        for pin in cells[master].clocks:
            pending.extend(find(net) for net in pins.get(pin, []))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver, pin = drivers[net]
        if not driver:
            continue
        if kind[driver] == "gate" or single_stage(driver):
            clock_cells.add(driver)
            master, pins = netlist[driver]
            for input_pin in cells[master].clocks if kind[driver] == "gate" else pins:
                if cells[master].pins.get(input_pin) == "input":
                    pending.extend(find(net) for net in pins.get(input_pin, []))
    clock_cells |= set(gates)
    progress(f"{len(clock_cells)} cells on the clock network")

    # Count the clock sinks below each clock cell, by group
    # A clock cell's power is shared out in proportion to the register and memory clock pins that
    # it drives, directly or through the cells below it.
    sinks = {}

    def clock_sinks(name):
        order = [name]
        visited = {name}
        stack = [name]
        while stack:
            current = stack.pop()
            for pin, nets in netlist[current][1].items():
                if cells[netlist[current][0]].pins.get(pin) != "output":
                    continue
                for net in nets:
                    for load, load_pin in loads[find(net)]:
                        if load in clock_cells and load not in sinks and load not in visited:
                            visited.add(load)
                            order.append(load)
                            stack.append(load)
        for current in reversed(order):
            if current in sinks:
                continue
            counts = defaultdict(float)
            for pin, nets in netlist[current][1].items():
                if cells[netlist[current][0]].pins.get(pin) != "output":
                    continue
                for net in nets:
                    for load, load_pin in loads[find(net)]:
                        if load in clock_cells:
                            for group, count in sinks.get(load, {}).items():
                                counts[group] += count
                        elif load in home and load_pin in cells[netlist[load][0]].clocks:
                            counts[home[load]] += 1
            sinks[current] = dict(counts)

    for name in sorted(clock_cells):
        clock_sinks(name)

    # Number the ends of the logic cones
    # Flops come first, one end each. A clock gate, clock cell or memory input is one end too,
    # shared out over that cell's groups.
    end_index = {name: index for index, name in enumerate(flops)}
    ends = list(flops)
    for name in macros + sorted(clock_cells):
        end_index[name] = len(ends)
        ends.append(name)
    flop_count = len(flops)
    flop_group = numpy.array([home[name] for name in flops], dtype=numpy.int64)

    def normalized(counts):
        total = sum(counts.values())
        return {group: count / total for group, count in counts.items()} if total else {}

    end_share = {}
    for name in ends[flop_count:]:
        end_share[name] = {home[name]: 1.0} if name in home else normalized(sinks.get(name, {}))
        if not end_share[name]:
            end_share[name] = {group_of(unit_and_group(name)[0], "clock tree without sinks"): 1.0}

    # Walk each logic cell forward to the registers, memories and clock gates it feeds
    logic_cells = [name for name in netlist if kind[name] == "logic" and name not in clock_cells]
    progress(f"tracing {len(logic_cells)} logic cells forward to their ends")
    output_ports = {find(port): port for port, direction in ports.items() if direction == "output"}
    successors = {}
    direct = {}
    for name in logic_cells:
        master, pins = netlist[name]
        following = set()
        reached = 0
        data = False
        anything = False
        for pin, nets in pins.items():
            if cells[master].pins.get(pin) != "output":
                continue
            for net in nets:
                net = find(net)
                for load, load_pin in loads[net]:
                    anything = True
                    if load in end_index:
                        reached |= 1 << end_index[load]
                        data = data or load_pin not in SCAN_PINS
                    else:
                        following.add(load)
                port = output_ports.get(net)
                if port is not None:
                    anything = True
                    data = data or not SCAN_PORT.match(port)
        successors[name] = following
        direct[name] = (reached, data, anything)

    reach = {}
    data_reach = {}
    any_reach = {}
    state = {}
    for start in logic_cells:
        if start in state:
            continue
        stack = [(start, iter(sorted(successors[start])))]
        state[start] = "open"
        while stack:
            name, remaining = stack[-1]
            advanced = False
            for following in remaining:
                status = state.get(following)
                if status == "open":
                    fail(f"combinational loop through {following}")
                if status is None:
                    state[following] = "open"
                    stack.append((following, iter(sorted(successors[following]))))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            bits, data, anything = direct[name]
            for following in successors[name]:
                bits |= reach[following]
                data = data or data_reach[following]
                anything = anything or any_reach[following]
            reach[name] = bits
            data_reach[name] = data
            any_reach[name] = anything
            state[name] = "done"

    # Walk the cells that reach no end back to their sources
    # These drive output ports alone. Their sources are the registers and memories behind them.
    unreached = [name for name in logic_cells if not reach[name]]
    progress(f"{len(unreached)} logic cells reach no register, memory or clock gate; tracing them back")
    sources = {}

    def source_bits(start):
        order = []
        stack = [start]
        visiting = set()
        while stack:
            name = stack.pop()
            if name in sources or name in visiting:
                continue
            visiting.add(name)
            order.append(name)
            master, pins = netlist[name]
            for pin, nets in pins.items():
                if cells[master].pins.get(pin) == "output":
                    continue
                for net in nets:
                    driver = drivers.get(find(net), ("", ""))[0]
                    if driver and driver not in end_index and kind[driver] == "logic":
                        stack.append(driver)
        for name in reversed(order):
            bits = 0
            master, pins = netlist[name]
            for pin, nets in pins.items():
                if cells[master].pins.get(pin) == "output":
                    continue
                for net in nets:
                    driver = drivers.get(find(net), ("", ""))[0]
                    if not driver:
                        continue
                    if driver in end_index:
                        bits |= 1 << end_index[driver]
                    elif kind[driver] == "logic":
                        bits |= sources.get(driver, 0)
            sources[name] = bits

    for name in unreached:
        source_bits(name)

    # Share out each cell over groups
    def share_of_bits(bits):
        width = (bits.bit_length() + 7) // 8
        indices = numpy.flatnonzero(numpy.unpackbits(
            numpy.frombuffer(bits.to_bytes(width, "little"), dtype=numpy.uint8), bitorder="little"))
        share = defaultdict(float)
        flop_indices = indices[indices < flop_count]
        if len(flop_indices):
            counts = numpy.bincount(flop_group[flop_indices])
            for group in numpy.flatnonzero(counts):
                share[int(group)] += float(counts[group])
        for index in indices[indices >= flop_count]:
            for group, weight in end_share[ends[index]].items():
                share[group] += weight
        total = len(indices)
        return {group: weight / total for group, weight in share.items()}

    isolated_group = group_of(TOP_UNIT, "no source or end")
    hold_eco = read_hold_lists(arguments.hold_cells)
    unknown = sorted(hold_eco - set(netlist))
    if unknown:
        fail(f"{len(unknown)} cells of the hold cell lists are not in the netlist, such as {unknown[0]}")
    progress(f"{len(hold_eco)} hold cells from the ECO lists, "
             f"{sum(1 for name in netlist if FLOW_HOLD_CELL.match(name) and name not in hold_eco)} of the flow's own")

    # Collect the power by group and class
    # Each entry holds internal, switching and leakage power in W, the cell count and the flop count.
    totals = defaultdict(lambda: numpy.zeros(5))
    attributed = {}
    hold_feeds = defaultdict(lambda: numpy.zeros(5))

    def add(group, class_name, internal, switching, leakage, cells_share, flops_share):
        totals[(group, class_name)] += numpy.array([internal, switching, leakage, cells_share, flops_share])

    progress("sharing out the power")
    for name in flops:
        values = power[name][1]
        clock_internal = clock_pins[name][1]["internal_w"]
        data_internal = values["internal_w"] - clock_internal
        # Idle flops draw a few pW of negative internal power, so the bound has an absolute floor
        if data_internal < -abs(values["internal_w"]) * arguments.timer_tolerance / 100 - 1e-12:
            fail(f"{name}: its clock pin alone draws more internal power than the whole flop")
        add(home[name], "register clock pins", clock_internal, 0.0, 0.0, 0.0, 0.0)
        add(home[name], "register data", data_internal, values["switching_w"], values["leakage_w"], 1.0, 1.0)
        attributed[name] = 1.0
    for name in macros:
        attributed[name] = 1.0
    for name in sorted(clock_cells):
        share = normalized(sinks.get(name, {}))
        if not share:
            share = {group_of(unit_and_group(name)[0], "clock tree without sinks"): 1.0}
        class_name = "clock gates" if kind[name] == "gate" else "clock buffers"
        values = power[name][1]
        for group, weight in share.items():
            add(group, class_name, values["internal_w"] * weight, values["switching_w"] * weight,
                values["leakage_w"] * weight, weight, 0.0)
        attributed[name] = sum(share.values())
    for name in logic_cells:
        if reach[name]:
            share = share_of_bits(reach[name])
        elif sources.get(name):
            share = share_of_bits(sources[name])
        else:
            unit, group = unit_and_group(name)
            share = {group_of(unit, "no source or end") if unit != TOP_UNIT else isolated_group: 1.0}
        if name in hold_eco:
            class_name = "hold repair, ECO"
        elif FLOW_HOLD_CELL.match(name):
            class_name = "hold repair, flow"
        elif any_reach[name] and not data_reach[name]:
            class_name = "scan"
        else:
            class_name = "logic"
        values = power[name][1]
        for group, weight in share.items():
            add(group, class_name, values["internal_w"] * weight, values["switching_w"] * weight,
                values["leakage_w"] * weight, weight, 0.0)
        if class_name.startswith("hold"):
            feeds = "data" if data_reach[name] else "scan inputs only"
            hold_feeds[(class_name, feeds)] += numpy.array(
                [values["internal_w"], values["switching_w"], values["leakage_w"], 1.0, 0.0])
        attributed[name] = sum(share.values())

    # Check that every instance was attributed once
    for name in netlist:
        if abs(attributed.get(name, 0.0) - 1.0) > 1e-9:
            fail(f"{name} is attributed {attributed.get(name, 0.0):.6f} times")
    cell_w = sum(power[name][1]["total_w"] for name in netlist if kind[name] != "memory")
    attributed_w = sum(entry[:3].sum() for entry in totals.values())
    if abs(attributed_w - cell_w) > 1e-6 * max(cell_w, 1e-12) + 1e-12:
        fail(f"the groups hold {attributed_w * 1e3:.6f} mW, and the cells {cell_w * 1e3:.6f} mW")
    gap = 100 * (attributed_w * 1e3 - reference_mw) / reference_mw
    progress(f"attributed {attributed_w * 1e3:.4f} mW against the report's {reference_mw:.4f} mW ({gap:+.4f}%)")
    if abs(gap) > arguments.tolerance:
        fail(f"the units add up to {attributed_w * 1e3:.4f} mW, {gap:+.3f}% off the report's cell power "
             f"of {reference_mw:.4f} mW, beyond {arguments.tolerance}%")

    # Sum up by unit, family, class and part
    def empty():
        return numpy.zeros(5)

    by_unit = defaultdict(empty)
    by_family = defaultdict(empty)
    by_class = defaultdict(empty)
    matrix = defaultdict(empty)
    unit_classes = defaultdict(empty)
    parts = defaultdict(empty)
    registers = defaultdict(empty)
    for (group, class_name), entry in totals.items():
        unit, register_group = groups[group]
        by_unit[unit] += entry
        by_family[family(unit)] += entry
        by_class[class_name] += entry
        matrix[(family(unit), class_name)] += entry
        unit_classes[(unit, class_name)] += entry
        parts[(family(unit), part_of(unit, register_group), class_name)] += entry
        registers[(family(unit), register_group, class_name)] += entry
    total_w = attributed_w

    def row(label, entry, flops_share=None):
        power_w = entry[:3].sum()
        flops_share = entry[4] if flops_share is None else flops_share
        return [label, f"{entry[3]:.0f}", f"{flops_share:.0f}", mw(entry[0]), mw(entry[1]), mw(entry[2]), mw(power_w),
                f"{100 * power_w / total_w:.2f}%"]

    header = ["", "cells", "flops", "internal", "switching", "leakage", "total mW", "share"]
    all_entry = sum(by_family.values(), empty())
    print_table("Standard-cell power by unit (mW)", ["unit"] + header[1:],
                [row(name, by_family[name]) for name in FAMILIES if name in by_family] + [row("all", all_entry)])
    print_table("SAD columns and rate units one by one (mW)",
                ["column", "SAD flops", "SAD mW", "rate flops", "rate mW", "both mW"],
                [[str(column), f"{by_unit[f'SAD column {column}'][4]:.0f}", mw(by_unit[f"SAD column {column}"][:3].sum()),
                  f"{by_unit[f'rate unit {column}'][4]:.0f}", mw(by_unit[f"rate unit {column}"][:3].sum()),
                  mw(by_unit[f"SAD column {column}"][:3].sum() + by_unit[f"rate unit {column}"][:3].sum())]
                 for column in range(16)])
    # Show each column's own activity apart from its share of the clock tree and its leakage
    def activity(unit, class_name):
        return mw(unit_classes[(unit, class_name)][:2].sum())

    print_table("SAD columns and rate units one by one, internal and switching power without the clock tree (mW)",
                ["column", "SAD clock pins", "SAD data", "SAD logic", "rate clock pins", "rate data", "rate logic"],
                [[str(column)] + [activity(f"{kind} {column}", class_name) for kind in ("SAD column", "rate unit")
                                  for class_name in ("register clock pins", "register data", "logic")]
                 for column in range(16)])
    # Count the switching cells inside each column and rate unit
    # A column's cells are the logic cone behind its registers' data pins, traced back through
    # logic to registers, memories and ports. The trees of buffers and inverters that carry
    # registers from outside the column to it are left out: they switch for the columns that
    # work, and the column's own gates or registers meet them.
    progress(f"reading {power_dir}/activity/activity.tcl")
    density = read_activity(f"{power_dir}/activity/activity.tcl")
    single_input = {master for master, cell in cells.items()
                    if cell.kind == "logic" and sum(1 for d in cell.pins.values() if d == "input") == 1}
    column_of = {}
    for name in flops:
        match = COLUMN_UNIT.match(unit_and_group(name)[0])
        if match:
            column_of[name] = (match.group(1), int(match.group(2)))
    switching = defaultdict(lambda: [0, 0, 0.0])
    for (part, column) in sorted(set(column_of.values())):
        ends = [name for name, place in column_of.items() if place == (part, column)]
        cone = set()
        stack = [find(net) for name in ends for pin, nets in netlist[name][1].items()
                 if pin not in cells[netlist[name][0]].clocks and cells[netlist[name][0]].pins[pin] == "input"
                 for net in nets]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            driver = drivers[net][0]
            if not driver or kind[driver] != "logic" or driver in clock_cells:
                continue
            cone.add(driver)
            for pin, nets in netlist[driver][1].items():
                if cells[netlist[driver][0]].pins[pin] == "input":
                    stack.extend(find(other) for other in nets)
        # Leave out the carrying trees: single-input cells whose input comes from outside the column
        inside = set(ends) | cone
        carried = set()
        changed = True
        while changed:
            changed = False
            for name in cone - carried:
                master = netlist[name][0]
                if master not in single_input:
                    continue
                inputs = [find(net) for pin, nets in netlist[name][1].items()
                          if cells[master].pins[pin] == "input" for net in nets]
                source = drivers.get(inputs[0], ("", ""))[0] if inputs else ""
                if source not in inside or source in carried:
                    carried.add(name)
                    changed = True
        entry = switching[(part, column)]
        for name in cone - carried:
            master = netlist[name][0]
            outputs = [f"{name}.{pin}" for pin, direction in cells[master].pins.items() if direction == "output"]
            toggles = sum(density.get(output, 0.0) for output in outputs)
            entry[0] += 1
            if toggles > 0:
                entry[1] += 1
                entry[2] += toggles
    if not switching:
        fail("no register of a SAD column or rate unit was found")
    print_table("Logic cells inside each column and rate unit, and those that switch (transitions a ns)",
                ["column", "SAD cells", "switching", "transitions", "rate cells", "switching", "transitions"],
                [[str(column)] + [value for part in ("SAD column", "rate unit")
                                  for value in (str(switching[(part, column)][0]), str(switching[(part, column)][1]),
                                                f"{switching[(part, column)][2]:.4f}")]
                 for column in range(16)])
    print_table("Standard-cell power by class (mW)", ["class"] + header[1:],
                [row(name, by_class[name], by_class["register data"][4] if name == "register clock pins" else None)
                 for name in CLASSES if name in by_class] + [row("all", all_entry)])
    present = [name for name in CLASSES if name in by_class]
    print_table("Unit by class (mW)", ["unit"] + present + ["total"],
                [[name] + [mw(matrix[(name, class_name)][:3].sum()) for class_name in present]
                 + [mw(by_family[name][:3].sum())] for name in FAMILIES if name in by_family]
                + [["all"] + [mw(by_class[class_name][:3].sum()) for class_name in present] + [mw(total_w)]])

    # Detail the SAD columns and rate units by register, with the logic and clock cells that serve each
    for unit_family in ("SAD columns", "rate units"):
        names = sorted({group for (name, group, class_name) in registers if name == unit_family},
                       key=lambda group: -sum(registers[(unit_family, group, class_name)][:3].sum() for class_name in present))
        print_table(f"{unit_family}, all 16, by register and class (mW)", ["register", "flops"] + present + ["total"],
                    [[group, f"{sum(registers[(unit_family, group, class_name)][4] for class_name in present):.0f}"]
                     + [mw(registers[(unit_family, group, class_name)][:3].sum()) for class_name in present]
                     + [mw(sum(registers[(unit_family, group, class_name)][:3].sum() for class_name in present))]
                     for group in names])

    # Sum the clock cells that serve one column, or one part of the SAD columns, alone
    alone = defaultdict(lambda: numpy.zeros(2))
    for name in clock_cells:
        units = {groups[group][0] for group in sinks.get(name, {})}
        columns = {re.sub(r"^(SAD column|rate unit) ", "", unit) for unit in units if family(unit) in ("SAD columns", "rate units")}
        if len(columns) == 1 and all(family(unit) in ("SAD columns", "rate units") for unit in units):
            alone["one column's SAD column and rate unit"] += numpy.array([power[name][1]["total_w"], 1.0])
        served = {(family(groups[group][0]), part_of(*groups[group])) for group in sinks.get(name, {})}
        if len(served) == 1:
            served_family, served_part = served.pop()
            if served_family == "SAD columns":
                alone[f"SAD column {served_part} alone"] += numpy.array([power[name][1]["total_w"], 1.0])
    print_table("Clock cells whose sinks all lie in one column, or in one part of the SAD columns (mW)",
                ["sinks", "cells", "total mW"],
                [[label, f"{entry[1]:.0f}", mw(entry[0])] for label, entry in sorted(alone.items())])

    # List the largest contributors
    contributors = []
    for (name, part, class_name), entry in parts.items():
        label = f"{name}, {class_name}" if part == "all" else f"{name}, {part}, {class_name}"
        flops_share = parts[(name, part, "register data")][4] if class_name == "register clock pins" else entry[4]
        contributors.append((entry[:3].sum(), label, flops_share))
    contributors.sort(key=lambda item: (-item[0], item[1]))
    print_table("Ten largest contributors (mW)", ["contributor", "flops", "total mW", "share"],
                [[label, f"{flops_share:.0f}", mw(value), f"{100 * value / total_w:.2f}%"]
                 for value, label, flops_share in contributors[:10]])

    # Show what the hold cells feed
    print_table("Hold repair cells by what they feed (mW)", ["source and ends", "cells", "total mW"],
                [[f"{source}, {feeds}", f"{entry[3]:.0f}", mw(entry[:3].sum())]
                 for (source, feeds), entry in sorted(hold_feeds.items())])

    # Compare the clock network with sign-off's grouping
    network_w = sum(power[name][1]["total_w"] for name in clock_cells)
    flop_w = sum(power[name][1]["total_w"] for name in flops)
    logic_w = sum(power[name][1]["total_w"] for name in logic_cells)
    print()
    print("Cell groups against the report (mW)")
    for label, mine, key in (("clock network", network_w, "clock_power_mw"), ("registers", flop_w, "sequential_power_mw"),
                             ("other cells", logic_w, "combinational_power_mw")):
        theirs = figures.get(key)
        theirs_text = f"{theirs:9.3f}" if isinstance(theirs, (int, float)) else "  missing"
        print(f"  {label:14s} {mine * 1e3:9.3f}  report {theirs_text}")
    print(f"  standard cells {total_w * 1e3:9.3f}  report {reference_mw:9.3f}")

    # Write the figures
    def figures_of(entry):
        return {"internal_mw": entry[0] * 1e3, "switching_mw": entry[1] * 1e3, "leakage_mw": entry[2] * 1e3,
                "total_mw": entry[:3].sum() * 1e3, "cells": entry[3], "flops": entry[4]}

    result = {
        "power_dir": power_dir,
        "standard_cell_mw": total_w * 1e3,
        "report_standard_cell_mw": reference_mw,
        "flops": len(flops),
        "clock_pins_method": "second timer run, every flop pin but the clock at zero transition density, duty kept",
        "units": {name: figures_of(entry) for name, entry in sorted(by_unit.items())},
        "families": {name: figures_of(entry) for name, entry in by_family.items()},
        "classes": {name: figures_of(entry) for name, entry in by_class.items()},
        "matrix": {f"{name} | {class_name}": figures_of(entry) for (name, class_name), entry in matrix.items()},
        "parts": {f"{name} | {part} | {class_name}": figures_of(entry) for (name, part, class_name), entry in parts.items()},
        "registers": {f"{name} | {group} | {class_name}": figures_of(entry)
                      for (name, group, class_name), entry in registers.items()},
        "clock_cells_alone": {label: {"total_mw": entry[0] * 1e3, "cells": entry[1]} for label, entry in alone.items()},
        "contributors": [{"name": label, "total_mw": value * 1e3, "flops": flops_share}
                         for value, label, flops_share in contributors[:10]],
    }
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1, sort_keys=True)
        progress(f"wrote {arguments.json}")

    # Print the comparison
    if arguments.compare:
        try:
            with open(arguments.compare) as handle:
                before = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"cannot read {arguments.compare}: {error}")
        for title, key, order in (("unit", "families", FAMILIES), ("class", "classes", CLASSES)):
            names = [name for name in order if name in result[key] or name in before.get(key, {})]
            rows = []
            for name in names + ["all"]:
                if name == "all":
                    old, new = before.get("standard_cell_mw", 0.0), result["standard_cell_mw"]
                else:
                    old = before.get(key, {}).get(name, {}).get("total_mw", 0.0)
                    new = result[key].get(name, {}).get("total_mw", 0.0)
                change = f"{100 * (new - old) / old:+.1f}%" if old else "new"
                rows.append([name, f"{old:9.3f}", f"{new:9.3f}", f"{new - old:+9.3f}", change])
            print_table(f"By {title}, {arguments.compare} against this run (mW)",
                        [title, "before", "after", "change", "relative"], rows)

    progress(f"PASS, {len(netlist)} instances attributed, {total_w * 1e3:.4f} mW, "
             f"in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
