#!/usr/bin/env python3
# Outline and pins of two block abstracts

import argparse
import re
import sys


def read_lef(path):
    macro = {"size": None, "origin": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (words[1], words[3])
            elif words[0] == "ORIGIN":
                macro["origin"] = (words[1], words[2])
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 6:
                    raise ValueError(f"{path}:{number}: a shape without a layer, or unreadable")
                shape = (layer, *words[1:5])
                if pin is not None:
                    pin["shapes"].append(shape)
                elif in_obstructions:
                    macro["obstructions"].append(shape)
                else:
                    raise ValueError(f"{path}:{number}: a shape outside a pin and the obstructions")
            elif words[0] == "POLYGON":
                raise ValueError(f"{path}:{number}: polygons are not compared")
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no macro size or no pins")
    return macro


def edge_order(macro):
    """Signal pins of each edge in order: west and east from the south, the others from the west."""
    width, height = (float(value) for value in macro["size"])
    edges = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise ValueError(f"pin {name} has no shape")
        _, x_low, y_low, x_high, y_high = pin["shapes"][0]
        x = (float(x_low) + float(x_high)) / 2
        y = (float(y_low) + float(y_high)) / 2
        distances = {"west": x, "south": y, "east": width - x, "north": height - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0:
            edge = "inner"
        edges.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def compare_order(reference, candidate):
    """Faults where a pin is on another edge or in another place in its edge's order."""
    faults = []
    ours, theirs = edge_order(candidate), edge_order(reference)
    for edge in sorted(set(ours) | set(theirs)):
        mine, expected = ours.get(edge, []), theirs.get(edge, [])
        if sorted(mine) != sorted(expected):
            moved = sorted(set(mine) ^ set(expected))
            faults.append(f"{edge} edge: {len(moved)} pins on another edge, such as {', '.join(moved[:3])}")
            continue
        for index, (name, wanted) in enumerate(zip(mine, expected)):
            if name != wanted:
                faults.append(f"{edge} edge: pin {name} stands at place {index} of the order, where {wanted} stands")
                break
        print(f"lef-compare: {edge} edge, {len(expected)} pins")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pin shapes of two block abstracts")
    parser.add_argument("reference", help="abstract of the block in place")
    parser.add_argument("candidate", help="abstract that must drop into its place")
    parser.add_argument("--order-only", action="store_true",
                        help="judge each signal pin's edge and place in the order, not the outline or shapes")
    args = parser.parse_args()
    print(f"lef-compare: {args.candidate} against {args.reference}")
    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.candidate)
    except (OSError, ValueError) as error:
        print(f"lef-compare: FAIL, {error}")
        return 1

    if args.order_only:
        faults = [f"pin {name} is in one abstract only"
                  for name in sorted(set(reference["pins"]) ^ set(candidate["pins"]))]
        for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
            ours, theirs = candidate["pins"][name], reference["pins"][name]
            if (ours["direction"], ours["use"]) != (theirs["direction"], theirs["use"]):
                faults.append(f"pin {name} has direction or use {ours['direction']} {ours['use']}")
        try:
            faults += compare_order(reference, candidate)
        except ValueError as error:
            faults.append(str(error))
        print(f"lef-compare: outline {' x '.join(candidate['size'])} um against {' x '.join(reference['size'])} um (not judged)")
        for fault in faults[:20]:
            print(f"lef-compare: {fault}")
        if faults:
            print(f"lef-compare: FAIL, {len(faults)} differences of edge or order")
            return 1
        print("lef-compare: every signal pin has the edge and the place in the order of the reference")
        return 0

    faults = []
    for key in ("size", "origin"):
        if reference[key] != candidate[key]:
            faults.append(f"{key} {' x '.join(candidate[key] or ('none',))} differs from {' x '.join(reference[key] or ('none',))}")
    for name in sorted(set(reference["pins"]) ^ set(candidate["pins"])):
        faults.append(f"pin {name} is in one abstract only")
    shapes = 0
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        ours, theirs = candidate["pins"][name], reference["pins"][name]
        if (ours["direction"], ours["use"]) != (theirs["direction"], theirs["use"]):
            faults.append(f"pin {name} has direction or use {ours['direction']} {ours['use']}")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            faults.append(f"pin {name} has other shapes")
        shapes += len(theirs["shapes"])

    print(f"lef-compare: outline {' x '.join(reference['size'])} um, {len(reference['pins'])} pins with {shapes} shapes")
    same_obstructions = sorted(reference["obstructions"]) == sorted(candidate["obstructions"])
    print(f"lef-compare: obstructions {'equal' if same_obstructions else 'differ'} (not judged)")
    for fault in faults[:20]:
        print(f"lef-compare: {fault}")
    if faults:
        print(f"lef-compare: FAIL, {len(faults)} differences")
        return 1
    print("lef-compare: outline, origin and every pin's shapes are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
