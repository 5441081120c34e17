#!/usr/bin/env python3
# Timing views read back by the timer

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TIMING_SCRIPT = os.path.join(HERE, "view_timing.tcl")

# The standalone constraints must time the netlist as the flow's do. The flow's file counts the
# port budgets from the register nearest the mean arrival at each corner, the standalone file from
# one register without a clock gate for both corners. No slack may move by more than the two
# registers' clock arrivals differ, and those may differ by a hundredth of the core period.
SDC_TOLERANCE_PS = 0.01

# The handed-off netlist, parasitics and constraints must give sign-off's worst slack.
SIGNOFF_TOLERANCE_PS = 0.5

# A model may be slower than the netlist, never faster. It is slower where one check arc stands
# for many registers with their own clock arrivals. More than one setup uncertainty of that
# would cost the chip real margin.
OPTIMISM_PS = 1.0
PESSIMISM_PS = 28.0

# Commands that a standalone constraints file may hold
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_load", "set_driving_cell", "set_input_transition",
    "set_timing_derate", "set_clock_groups", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_clock_latency", "set_units",
}

QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "list", "all_inputs",
           "all_outputs", "all_clocks", "all_registers"}


def fail(text):
    print(f"check_views: FAIL {text}")
    sys.exit(1)


def statements(path):
    """The file's commands, continuation lines joined, comments left out."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [" ".join(line.split()) for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def run_timing(label, work, libs, netlist, top, sdc, spef=None, threads=1, clear_arcs=False, through=None, edges=None):
    out = os.path.join(work, f"{label}.tsv")
    log = os.path.join(work, f"{label}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, VIEW_LIBS=" ".join(libs), VIEW_NETLIST=netlist, VIEW_TOP=top, VIEW_SDC=sdc,
                       VIEW_OUT=out)
    if spef:
        environment["VIEW_SPEF"] = spef
    if clear_arcs:
        environment["VIEW_CLEAR_ARCS"] = "1"
    if through:
        environment["VIEW_THROUGH"] = through
    if edges:
        environment["VIEW_EDGES"] = " ".join(edges)
    print(f"check_views: timing {label}")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", TIMING_SCRIPT],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail(f"the timer ran past 30 minutes on {label}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode or not os.path.exists(out) or "view_timing: wrote" not in text:
        print(text[-2000:])
        fail(f"the timer did not finish {label} (log {log})")
    figures = {"port": {}, "edges": {}, "reference": {}, "unannotated": {}, "through": {}}
    with open(out) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "port":
                figures["port"][fields[1]] = (fields[2], number(fields[3]), number(fields[4]))
            elif kind == "edges" and len(fields) == 4:
                figures["edges"][fields[1]] = {"rise": number(fields[2]), "fall": number(fields[3])}
            elif kind == "reference":
                figures["reference"].setdefault(fields[1], {})[fields[2]] = (number(fields[3]), number(fields[4]))
            elif kind == "unannotated":
                figures["unannotated"][fields[1]] = int(fields[2])
            elif kind in ("worst", "tns", "ends", "annotation"):
                figures[(kind, fields[1])] = number(fields[2])
            elif kind == "through" and len(fields) == 5:
                figures["through"][(fields[1], fields[2], fields[3])] = number(fields[4])
            else:
                fail(f"unread line in {out}: {line.strip()}")
    return figures


def number(text):
    return float("inf") if text == "INF" else float(text)


def shown(value):
    return "none" if value is None else f"{value:.3f}"


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def differ(a, b):
    if a == b:
        return 0.0
    if float("inf") in (a, b):
        return float("inf")
    return b - a


# Standalone constraints
def check_sdc(args):
    print(f"check_views: {args.view_sdc} stands alone")
    for line in statements(args.view_sdc):
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            fail(f"{args.view_sdc} runs {command}, which no constraints file needs")
        bare = re.sub(r"\{[^}]*\}", "{}", line)
        called = set(re.findall(r"\[\s*(\S+)", bare))
        if "$" in bare or called - QUERIES:
            fail(f"{args.view_sdc} computes a value: {line[:120]}")
        if re.search(r"(^|\s)/\w", bare):
            fail(f"{args.view_sdc} names a file: {line[:120]}")

    flow = run_timing(f"sdc_{args.mode}_{args.corner}_flow", args.work, args.libs, args.netlist, "ime", args.flow_sdc,
                      args.spef, threads=args.threads)
    view = run_timing(f"sdc_{args.mode}_{args.corner}_view", args.work, args.libs, args.netlist, "ime", args.view_sdc,
                      args.spef, threads=args.threads)

    # Shift of each clock's reference register
    if set(flow["reference"]) != set(view["reference"]):
        fail("the two files give budgets to different clocks")
    shift = {}
    for clock, registers in sorted(flow["reference"].items()):
        if len(registers) != 1:
            fail(f"the flow's file counts the budgets of {clock} from {len(registers)} registers")
        (name, (late, early)), = registers.items()
        moves = []
        for view_name, (view_late, view_early) in sorted(view["reference"][clock].items()):
            moves += [view_late - late, view_early - early]
            print(f"check_views: {clock} counts from {name} in the flow's file, from {view_name} standalone, "
                  f"{view_late - late:+.3f} ps late, {view_early - early:+.3f} ps early")
        shift[clock] = (max(moves, key=abs), 0.0)
        if abs(shift[clock][0]) > args.core_period_ps / 100:
            fail(f"a standalone reference of {clock} is more than {args.core_period_ps / 100:.2f} ps from the flow's")
    bound = max(abs(value) for pair in shift.values() for value in pair)

    faults = 0
    for key in sorted(k for k in flow if isinstance(k, tuple)):
        a, b = flow[key], view.get(key, float("nan"))
        label = " ".join(key)
        print(f"check_views: {label:26} flow {shown(a):>10}  standalone {shown(b):>10}")
        limit = bound + SDC_TOLERANCE_PS if key[0] in ("worst", "tns") else 0
        if (a is None) != (b is None) or (a is not None and not abs(differ(a, b)) <= limit):
            print(f"check_views: FAIL {label} differs")
            faults += 1

    # Every port's slack, within its clock's reference move
    clocks = {}
    for line in statements(args.view_sdc):
        match = re.match(r"set_(?:input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\].*\[get_ports \{([^}]+)\}\]$", line)
        if match:
            clocks[match.group(2)] = match.group(1)
    if set(flow["port"]) != set(view["port"]):
        fail("the two runs time different ports")
    worst = 0.0
    for name, (direction, setup, hold) in sorted(flow["port"].items()):
        _, view_setup, view_hold = view["port"][name]
        moved = max(abs(value) for value in shift[clocks[name]]) if name in clocks else bound
        for side, a, b in (("setup", setup, view_setup), ("hold", hold, view_hold)):
            gap = differ(a, b)
            worst = max(worst, abs(gap))
            if not abs(gap) <= moved + SDC_TOLERANCE_PS:
                print(f"check_views: FAIL port {name} {side}: flow {a}, standalone {b}")
                faults += 1
    print(f"check_views: {len(flow['port'])} ports, largest slack difference {worst:.3f} ps, "
          f"the references {bound:.3f} ps apart")
    if faults:
        fail(f"{faults} figures of mode {args.mode} at {args.corner} differ")
    print(f"check_views: PASS, {args.view_sdc} times the netlist as {args.flow_sdc} does at {args.corner}")
    if args.signoff_figures:
        check_signoff_slack(args, view)


# Worst slack on the handed-off views against sign-off's
def check_signoff_slack(args, view):
    rows = []
    with open(args.signoff_figures) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"unread line in {args.signoff_figures}: {line.strip()}")
            product, mode, corner, check, slack = fields
            if (product, mode, corner) == (args.product, args.mode, args.corner):
                rows.append((check, float(slack)))
    if not rows:
        fail(f"{args.signoff_figures} holds no sign-off slack of {args.product} in mode {args.mode} at {args.corner}")
    for check, signed in rows:
        found = view[("worst", "max" if check == "setup" else "min")]
        gap = found - signed
        print(f"check_views: worst {check} slack on the handed-off views {found:.3f} ps, sign-off {signed:.3f} ps, "
              f"{gap:+.3f} ps")
        if not abs(gap) <= SIGNOFF_TOLERANCE_PS:
            fail(f"worst {check} slack of mode {args.mode} at {args.corner} on the handed-off views differs from "
                 f"sign-off's by {gap:+.3f} ps, more than {SIGNOFF_TOLERANCE_PS} ps")
    print(f"check_views: PASS, the handed-off views give sign-off's worst slack of mode {args.mode} at {args.corner}")


# Timing model against the netlist
def model_constraints(netlist_sdc, references, path):
    """The netlist's constraints with each reference register's clock arrival as a number."""
    lines = []
    for line in statements(netlist_sdc):
        command = line.split()[0]
        if command == "current_design":
            continue
        if command == "set_timing_derate" and "get_lib_cells" in line:
            continue
        match = re.match(r"set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^}]*)\}\] (.*)", line)
        if match:
            kind, value, options, pin, ports = match.groups()
            if pin not in references:
                fail(f"no clock arrival for the reference register {pin}")
            late, early = references[pin]
            sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
            for side in sides:
                arrival = late if side == "max" else early
                delay = float(value) + arrival if kind == "input" else float(value) - arrival
                extra = "" if f"-{side}" in options.split() else f"-{side} "
                lines.append(f"set_{kind}_delay {delay:.6f} {options}{extra}{ports}")
            continue
        if "get_cells" in line or "get_pins" in line:
            continue
        lines.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def wrapper(netlist, path):
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+ime\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module ime in {netlist}")
    ports = [port.strip() for port in module.group(1).split(",")]
    declarations = re.findall(r"^\s*((?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\w+\s*;)", module.group(2), re.M)
    with open(path, "w") as handle:
        handle.write(f"module ime_model ({', '.join(ports)});\n")
        for declaration in declarations:
            handle.write(f"  {declaration}\n")
        handle.write(f"  ime u_model ({', '.join(f'.{port}({port})' for port in ports)});\n")
        handle.write("endmodule\n")


def without_driving_cells(view_sdc, path):
    with open(path, "w") as handle:
        handle.write("\n".join(line for line in statements(view_sdc) if not line.startswith("set_driving_cell")) + "\n")


def port_hold_cut(line):
    """Ports whose hold the line cuts as a whole, none if it cuts something else."""
    if not line.startswith("set_false_path -hold") or "-from" not in line or "-to" in line or "-through" in line:
        return set()
    return set(re.findall(r"get_ports \{([^}]*)\}", line))


def check_liberty(args):
    label = f"liberty_{args.mode}_{args.corner}"
    lines = [line for line in statements(args.view_sdc) if not line.startswith("set_driving_cell")]
    bounded = {port for line in lines if line.startswith("set_max_delay") and "-from" in line
               for port in re.findall(r"get_ports \{([^}]*)\}", line.split("-to")[0])}

    # Drop the hold cut from the ports, as the model session does
    # The models hold the earliest arrival of the reset ports' asserting edge and the removal of their
    # release.
    restored = set().union(*(port_hold_cut(line) for line in lines))
    lines = [line for line in lines if not port_hold_cut(line)]

    # Leave the setup side of the bounded ports to the arcs below
    # A bound with -ignore_clock_latency leaves the reference register's arrival out of the netlist's
    # output budget, and the model holds it as a number, so an output that such a port reaches would
    # read that arrival apart.
    lines += [f"set_false_path -setup -from [get_ports {{{port}}}]" for port in sorted(bounded)]
    common_sdc = os.path.join(args.work, f"{label}_common.sdc")
    with open(common_sdc, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Time the netlist with the model session's own settings
    netlist_sdc = os.path.join(args.work, f"{label}_netlist.sdc")
    settings = statements(args.model_settings) if args.model_settings else []
    with open(netlist_sdc, "w") as handle:
        handle.write("\n".join(lines + settings) + "\n")

    block = run_timing(f"{label}_netlist", args.work, args.libs, args.netlist, "ime", netlist_sdc, args.spef,
                       threads=args.threads, clear_arcs=args.clear_arcs, through="inputs", edges=sorted(restored))
    model_sdc = os.path.join(args.work, f"{label}_model.sdc")
    model_constraints(common_sdc, {name: arrivals for registers in block["reference"].values()
                                   for name, arrivals in registers.items()}, model_sdc)
    model_netlist = os.path.join(args.work, f"{label}_wrapper.v")
    wrapper(args.netlist, model_netlist)
    model = run_timing(f"{label}_model", args.work, [args.model], model_netlist, "ime_model", model_sdc,
                       through="inputs", edges=sorted(restored))

    if set(block["port"]) != set(model["port"]):
        fail(f"the model's ports differ: {sorted(set(block['port']) ^ set(model['port']))[:8]}")
    faults = 0
    groups = {}
    for name, (direction, setup, hold) in sorted(block["port"].items()):
        _, model_setup, model_hold = model["port"][name]
        for side, a, b in (("setup", setup, model_setup), ("hold", hold, model_hold)):
            if side == "setup" and name in bounded:
                continue
            gap = differ(a, b)
            entry = groups.setdefault((group(name), side), [float("inf"), float("inf"), 0.0, 0.0])
            entry[0] = min(entry[0], a)
            entry[1] = min(entry[1], b)
            if abs(gap) != float("inf"):
                entry[2] = max(entry[2], gap)
                entry[3] = min(entry[3], gap)
            if gap == float("inf") or gap == float("-inf"):
                print(f"check_views: FAIL port {name} {side}: netlist {a}, model {b}; one of them has no path")
                faults += 1
            elif gap > OPTIMISM_PS or -gap > PESSIMISM_PS:
                print(f"check_views: FAIL port {name} {side}: netlist {a:.3f} ps, model {b:.3f} ps")
                faults += 1

    print(f"check_views: {'port':16} {'check':6} {'netlist':>10} {'model':>10} {'faster':>8} {'slower':>8}")
    for (name, side), (a, b, fast, slow) in sorted(groups.items()):
        if a == float("inf") and b == float("inf"):
            continue
        print(f"check_views: {name:16} {side:6} {a:10.3f} {b:10.3f} {fast:8.3f} {max(0.0, -slow):8.3f}")
    print(f"check_views: setup not compared, bounded by set_max_delay from the port: "
          f"{' '.join(sorted(bounded)) or 'none'}")

    # Hold of the restored ports, each edge
    # The falling edge is the assertion through the clear into the synchronously reset registers, the
    # rising edge the removal at the synchronizers. The worst of the two would hide the other.
    for name in sorted(restored):
        for edge in ("rise", "fall"):
            a = block["edges"].get(name, {}).get(edge)
            b = model["edges"].get(name, {}).get(edge)
            if a is None or b is None:
                fail(f"no {edge} hold slack of {name} in the timer's report")
            gap = differ(a, b)
            print(f"check_views: hold {name} {edge}: netlist {a:.3f} ps, model {b:.3f} ps, model {gap:+.3f} ps")
            if abs(gap) == float("inf"):
                print(f"check_views: FAIL port {name} hold {edge}: one of them has no path")
                faults += 1
            elif gap > OPTIMISM_PS or -gap > PESSIMISM_PS:
                print(f"check_views: FAIL port {name} hold {edge}: the model's check is out of its bounds")
                faults += 1

    # Delays from input to output, each output from its worst input
    # A late delay shorter than the netlist's, or an early one longer, is the model's optimism.
    arcs = sorted(set(block["through"]) | set(model["through"]))
    for start, end, side in arcs:
        a = block["through"].get((start, end, side))
        b = model["through"].get((start, end, side))
        if a is None or b is None:
            print(f"check_views: FAIL arc {start} to {end} {side}: netlist {shown(a)}, model {shown(b)}; "
                  f"only one of them has it")
            faults += 1
            continue
        faster = a - b if side == "max" else b - a
        print(f"check_views: arc {start} to {end} {side}: netlist {a:.3f} ps, model {b:.3f} ps, "
              f"model {faster:+.3f} ps faster")
        if faster > OPTIMISM_PS or -faster > PESSIMISM_PS:
            print(f"check_views: FAIL arc {start} to {end} {side}: the model's delay is out of its bounds")
            faults += 1
    if not arcs:
        print("check_views: no input reaches an output without a register in either")
    if faults:
        fail(f"{faults} port figures of {args.model} differ from the netlist")
    print(f"check_views: PASS, {args.model} holds the block's port timing in mode {args.mode} at {args.corner}")


# Reset ports to the outputs on the netlist
def check_resets(args):
    if not args.ports or not args.out:
        fail("the reset check needs --ports and --out")
    label = f"resets_{args.mode}_{args.corner}"
    netlist_sdc = os.path.join(args.work, f"{label}.sdc")
    without_driving_cells(args.view_sdc, netlist_sdc)
    figures = run_timing(label, args.work, args.libs, args.netlist, "ime", netlist_sdc, args.spef,
                         threads=args.threads, clear_arcs=True, through=" ".join(args.ports))
    arcs = {}
    for (start, end, side), delay in figures["through"].items():
        if start not in args.ports:
            fail(f"the timer reports a path from {start}, which is no reset port")
        arcs.setdefault((start, end), {})[side] = delay
    rows = []
    for port in args.ports:
        reached = sorted(end for start, end in arcs if start == port)
        if not reached:
            print(f"check_views: {port} reaches no output in mode {args.mode} at {args.corner}")
        for end in reached:
            delays = arcs[(port, end)]
            if set(delays) != {"max", "min"} or not all(abs(value) < float("inf") for value in delays.values()):
                fail(f"no late and early delay from {port} to {end} in mode {args.mode} at {args.corner}: {delays}")
            print(f"check_views: {port} to {end}, late {delays['max']:.1f} ps, early {delays['min']:.1f} ps")
            rows.append(f"{args.mode}\t{args.corner}\t{port}\t{end}\t{delays['max']:.1f}\t{delays['min']:.1f}")
    if not rows:
        fail(f"no reset port reaches an output in mode {args.mode} at {args.corner}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"check_views: PASS, wrote {len(rows)} reset arcs to {args.out}")


# Parasitics
def check_spef(args):
    empty = os.path.join(args.work, "no_constraints.sdc")
    with open(empty, "w") as handle:
        handle.write("# none\n")
    figures = run_timing(f"spef_{args.corner}", args.work, args.libs, args.netlist, "ime", empty, args.spef,
                         threads=args.threads)
    if ("annotation", "unannotated") not in figures or ("annotation", "partially unannotated") not in figures:
        fail("the timer's annotation report was not found")
    loaded = {name: loads for name, loads in figures["unannotated"].items() if loads > 0}
    dangling = len(figures["unannotated"]) - len(loaded)
    if len(figures["unannotated"]) != figures[("annotation", "unannotated")]:
        fail("the list of unannotated drivers does not match its count")
    print(f"check_views: {dangling} drivers without a load and without a wire have no parasitics")
    partial = figures[("annotation", "partially unannotated")]
    for name in sorted(loaded)[:20]:
        print(f"check_views: FAIL {name} drives {loaded[name]} loads without parasitics")
    if loaded or partial:
        fail(f"{len(loaded)} loaded nets unannotated, {partial:.0f} partly annotated in {args.spef}")
    print(f"check_views: PASS, {args.spef} annotates every net with a load")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["sdc", "liberty", "spef", "resets"])
    parser.add_argument("--corner", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--flow-sdc")
    parser.add_argument("--core-period-ps", type=float, default=941.0)
    parser.add_argument("--view-sdc")
    parser.add_argument("--model")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--signoff-figures", help="worst slacks of the release run, to compare with")
    parser.add_argument("--product", help="the product's name in the sign-off figures")
    parser.add_argument("--clear-arcs", action="store_true", help="time through asynchronous set and clear")
    parser.add_argument("--model-settings", help="settings of the model session, added to the netlist's constraints")
    parser.add_argument("--ports", nargs="+", help="reset ports to time to the outputs")
    parser.add_argument("--out", help="table of the reset ports' delays")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    {"sdc": check_sdc, "liberty": check_liberty, "spef": check_spef, "resets": check_resets}[args.check](args)


if __name__ == "__main__":
    main()
