#!/usr/bin/env python3
# Probed top around a final netlist
import argparse
import re
import sys

COLUMNS = 16
OPERAND_BITS = 128
OPERANDS = ("reference", "current")
READ_FLOP = "u_seq.valid_pipe[0]"
FLOP = re.compile(r"^(DFF|SDF)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*$")
OPERAND_FLOP = re.compile(r"^\\u_sad_array\.g_column\[(\d+)\]\.u_sad\.(reference|current)_q\[(\d+)\]\$_\w+$")
OPERAND_GATE = re.compile(
    r"^\\u_sad_array\.g_column\[(\d+)\]\.u_sad\.u_(reference|current)_isolation\.g_bit\[(\d+)\]\.u_cell$")


def fail(message):
    print(f"netlist_probes: FAIL, {message}")
    sys.exit(1)


def statements(text):
    for statement in text.split(";"):
        yield statement.strip()


def output_pin(cell, pins, instance):
    """Give the reference that reads the stored value of a flop or the output of a gate."""
    if FLOP.match(cell):
        if "Q" in pins:
            return f"u_netlist.{instance} .Q"
        if "QN" in pins:
            return f"~u_netlist.{instance} .QN"
        fail(f"flop {instance} ({cell}) has neither Q nor QN")
    if "Y" in pins:
        return f"u_netlist.{instance} .Y"
    fail(f"cell {instance} ({cell}) has no output Y")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^module\s+ime\s*\(", text, re.M)
    if not header:
        fail(f"{path} holds no module ime")
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        fail(f"{path} holds more than one module")
    return text, header


def main():
    parser = argparse.ArgumentParser(description="Write a top ime around a final netlist with the probed bench's signals")
    parser.add_argument("netlist")
    parser.add_argument("--netlist-out", required=True, help="copy of the netlist with its module renamed")
    parser.add_argument("--top-out", required=True, help="module ime with the probes")
    parser.add_argument("--module", default="ime_netlist")
    parser.add_argument("--wrong-column", type=int, help="negative case: this column's probes read column 0's cells")
    args = parser.parse_args()

    text, header = read_netlist(args.netlist)
    print(f"netlist_probes: reading {args.netlist}")

    # Find the ports, the read request flop and the operand cells
    ports = []
    read_valid = None
    operands = {}
    for statement in statements(text[header.end():]):
        port = PORT.match(statement)
        if port:
            ports.append((port[1], (port[2] or "").strip(), port[3]))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            continue
        cell, name, body = instance.groups()
        pins = set(PIN.findall(body))
        if re.match(rf"^\\{re.escape(READ_FLOP)}\$_\w+$", name):
            if read_valid:
                fail(f"two flops named {READ_FLOP}")
            read_valid = (name, cell, output_pin(cell, pins, name))
            continue
        operand = OPERAND_FLOP.match(name) or OPERAND_GATE.match(name)
        if operand:
            key = (int(operand[1]), operand[2], int(operand[3]))
            if key in operands:
                fail(f"two cells for column {key[0]} {key[1]} bit {key[2]}")
            operands[key] = (name, cell, output_pin(cell, pins, name))

    if not ports:
        fail("no port was found")
    if not read_valid:
        fail(f"no flop {READ_FLOP} was found")
    missing = [(c, o, b) for c in range(COLUMNS) for o in OPERANDS for b in range(OPERAND_BITS) if (c, o, b) not in operands]
    if missing:
        fail(f"{len(missing)} operand bits have no cell, the first column {missing[0][0]} {missing[0][1]} bit {missing[0][2]}")
    if len(operands) != COLUMNS * len(OPERANDS) * OPERAND_BITS:
        fail(f"{len(operands)} operand cells, expected {COLUMNS * len(OPERANDS) * OPERAND_BITS}")
    kinds = sorted({"flop" if FLOP.match(cell) else "gate" for _, cell, _ in operands.values()})
    print(f"netlist_probes: {len(ports)} ports; read request from {read_valid[0][1:]} ({read_valid[1]}), "
          f"read as {read_valid[2]}")
    print(f"netlist_probes: {len(operands)} operand bits from {' and '.join(kinds)} outputs, "
          f"column 0 reference bit 0 from {operands[(0, 'reference', 0)][0][1:]}")

    # Point one column's probes at column 0 for the negative case
    if args.wrong_column is not None:
        if not 0 < args.wrong_column < COLUMNS:
            fail(f"no column {args.wrong_column} to take column 0's cells")
        for operand in OPERANDS:
            for bit in range(OPERAND_BITS):
                operands[(args.wrong_column, operand, bit)] = operands[(0, operand, bit)]
        print(f"netlist_probes: column {args.wrong_column}'s probes read column 0's cells")

    # Rename the netlist's module
    with open(args.netlist_out, "w") as handle:
        handle.write(text[:header.start()])
        handle.write(f"module {args.module} (")
        handle.write(text[header.end():])

    # Write the top
    lines = ["// Final netlist with the probed bench's signals", "module ime ("]
    for index, (direction, width, name) in enumerate(ports):
        separator = "," if index + 1 < len(ports) else ""
        lines.append(f"  {direction} wire {width + ' ' if width else ''}{name}{separator}")
    lines.append(");")
    lines.append("")
    lines.append(f"  {args.module} u_netlist (")
    for index, (_, _, name) in enumerate(ports):
        separator = "," if index + 1 < len(ports) else ""
        lines.append(f"    .{name} ({name}){separator}")
    lines.append("  );")
    lines.append("")
    lines.append("  // Read request of the window store")
    lines.append("  if (1) begin : u_window")
    lines.append("    logic read_valid;")
    lines.append("")
    lines.append(f"    assign read_valid = {read_valid[2]};")
    lines.append("  end")
    lines.append("")
    lines.append("  // Operands of each column")
    for operand in OPERANDS:
        lines.append(f"  logic [{OPERAND_BITS - 1}:0] column_{operand} [{COLUMNS}];")
    lines.append("")
    for column in range(COLUMNS):
        for operand in OPERANDS:
            for bit in range(OPERAND_BITS):
                lines.append(f"  assign column_{operand}[{column}][{bit}] = {operands[(column, operand, bit)][2]};")
    lines.append("")
    lines.append("  if (1) begin : u_sad_array")
    lines.append(f"    for (genvar c = 0; c < {COLUMNS}; c++) begin : g_column")
    lines.append("      if (1) begin : u_sad")
    for operand in OPERANDS:
        lines.append(f"        logic [{OPERAND_BITS - 1}:0] {operand}_q;")
    lines.append("")
    for operand in OPERANDS:
        lines.append(f"        assign {operand}_q = column_{operand}[c];")
    lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(args.top_out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"netlist_probes: wrote {args.netlist_out} and {args.top_out}")


if __name__ == "__main__":
    main()
