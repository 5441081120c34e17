#!/usr/bin/env python3
# Clock-gating share of a netlist
import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "endmodule", "assign", "supply0", "supply1"}


def statements(text):
    """Yield the netlist's statements, comments removed."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    buffer = []
    for line in text.splitlines():
        buffer.append(line)
        if line.rstrip().endswith(";") or line.strip() == "endmodule":
            yield " ".join(buffer)
            buffer = []


def clean(name):
    return name.strip()


def parse(path, top):
    """Return the cells of the top module as (cell, instance, {pin: net}) and the assigns."""
    cells = []
    aliases = {}
    inside = False
    with open(path) as handle:
        for statement in statements(handle.read()):
            head = statement.split(None, 2)
            if not head:
                continue
            if head[0] == "module":
                inside = len(head) > 1 and re.match(rf"{re.escape(top)}\b", head[1]) is not None
                continue
            if head[0] == "endmodule":
                inside = False
                continue
            if not inside or head[0] in KEYWORDS - {"assign"}:
                continue
            if head[0] == "assign":
                match = ASSIGN.match(statement)
                if match:
                    aliases[clean(match[1])] = clean(match[2])
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"gating_share: cannot read the statement: {statement[:120]}")
            pins = {pin: clean(net) for pin, net in PIN.findall(match[3])}
            cells.append((match[1], match[2], pins))
    return cells, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ime")
    parser.add_argument("--min", type=float, default=92.0, help="least share of gated flops, percent")
    arguments = parser.parse_args()

    print(f"gating_share: reading {arguments.netlist}")
    cells, aliases = parse(arguments.netlist, arguments.top)
    if not cells:
        raise SystemExit("gating_share: no cells found in the top module")

    # Map each net to the cell output that drives it
    driver = {}
    for cell, instance, pins in cells:
        for pin, net in pins.items():
            if GATE.match(cell) and pin == "GCLK":
                driver[net] = ("gate", None)
            elif PASS_THROUGH.match(cell) and pin == "Y":
                driver[net] = ("pass", pins.get("A"))

    def gated(net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            net = aliases.get(net, net)
            kind, source = driver.get(net, (None, None))
            if kind == "gate":
                return True
            if kind != "pass":
                return False
            net = source
        return False

    # Count flops by their clock source
    flops = [(cell, instance, pins) for cell, instance, pins in cells if FLOP.match(cell)]
    if not flops:
        raise SystemExit("gating_share: no flip-flops found")
    free = [instance for cell, instance, pins in flops if not gated(pins.get("CLK"))]
    share = 100.0 * (len(flops) - len(free)) / len(flops)
    print(f"gating_share: {len(flops)} flops, {len(flops) - len(free)} behind clock gates, {len(free)} free-running")
    print(f"FIGURE gated_flops_pct {share:.2f}")
    if share < arguments.min:
        print(f"gating_share: FAIL, {share:.2f}% is below {arguments.min}%")
        for name in free[:20]:
            print(f"  free-running: {name}")
        sys.exit(1)
    print(f"gating_share: PASS, {share:.2f}% is at least {arguments.min}%")


if __name__ == "__main__":
    main()
