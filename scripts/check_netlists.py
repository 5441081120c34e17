#!/usr/bin/env python3
# Netlists read back by Yosys

import argparse
import json
import os
import re
import subprocess
import sys

SUPPLIES = ("VDD", "VSS")
SCAN_FLOP = re.compile(r"^SDFH")


def fail(text):
    print(f"check_netlists: FAIL {text}")
    sys.exit(1)


def read(path, work):
    out = os.path.join(work, os.path.basename(path) + ".json")
    print(f"check_netlists: reading {path}")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {path}; write_json {out}"],
                            capture_output=True, text=True, timeout=900)
    if result.returncode or not os.path.exists(out):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"Yosys could not read {path}")
    with open(out) as handle:
        design = json.load(handle)
    if "ime" not in design["modules"]:
        fail(f"{path} has no module ime")
    return design["modules"]["ime"]


def bits(module):
    """{port bit name: (direction, net bit)}."""
    found = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        for index, bit in enumerate(port["bits"]):
            found[name if width == 1 else f"{name}[{index}]"] = (port["direction"], bit)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    logic = read(args.netlist, args.work)
    supplied = read(args.supply_netlist, args.work)

    # Ports
    logic_ports = bits(logic)
    supplied_ports = bits(supplied)
    supply_ports = {name: supplied_ports.pop(name, (None, None)) for name in SUPPLIES}
    if {name: entry[0] for name, entry in logic_ports.items()} != {name: entry[0] for name, entry in supplied_ports.items()}:
        fail("the two netlists have different signal ports")
    for name, (direction, _) in supply_ports.items():
        if direction != "inout":
            fail(f"{args.supply_netlist} has no supply port {name}")
    print(f"check_netlists: {len(logic_ports)} signal ports in both, supply ports {' '.join(SUPPLIES)}")

    # Cells
    logic_cells = {name: cell["type"] for name, cell in logic["cells"].items()}
    supplied_cells = {name: cell["type"] for name, cell in supplied["cells"].items()}
    if logic_cells != supplied_cells:
        fail(f"the two netlists hold different cells: {sorted(set(logic_cells.items()) ^ set(supplied_cells.items()))[:5]}")
    unsupplied = []
    for name, cell in supplied["cells"].items():
        for supply in SUPPLIES:
            if cell["connections"].get(supply) != [supply_ports[supply][1]]:
                unsupplied.append(f"{name}.{supply}")
    if unsupplied:
        fail(f"{len(unsupplied)} supply pins are not on their supply port, first {unsupplied[:5]}")
    print(f"check_netlists: {len(supplied_cells)} cells, each on VDD and VSS")

    # Scan
    scan_flops = sum(1 for kind in logic_cells.values() if SCAN_FLOP.match(kind))
    used = {bit for cell in logic["cells"].values() for net in cell["connections"].values() for bit in net}
    scan_ports = [name for name in logic_ports if name.startswith(("scan_in[", "scan_out["))]
    loose = [name for name in scan_ports if logic_ports[name][1] not in used]
    if not scan_flops or len(scan_ports) != 16 or loose:
        fail(f"scan is incomplete: {scan_flops} scan flops, {len(scan_ports)} scan ports, unconnected {loose}")
    print(f"check_netlists: {scan_flops} scan flops, 8 scan inputs and outputs connected")
    print("check_netlists: PASS")


if __name__ == "__main__":
    main()
