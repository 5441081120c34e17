#!/usr/bin/env python3
# LEF abstract against the GDS and the netlist

import argparse
import re
import sys

import klayout.db as db

BOUNDARY = (235, 0)
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
BLOCK_LAYERS = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
SUPPLY_LAYER = "M7"
SUPPLIES = ("VDD", "VSS")

# Edge of each interface, as the pin plan places them
EDGES = [
    (r"ref_", "notch"),
    (r"(cur|col|ring)_", "west"),
    (r"(clk|cfg_clk|rst_n|cfg_rst_n|scan_en|test_mode|scan_in|scan_out)\b", "west"),
    (r"(fin|res)_", "south"),
]
EDGE_LAYERS = {"west": "M4", "south": "M5", "notch": "M5"}

failures = []


def fail(text):
    failures.append(text)
    print(f"check_lef: FAIL {text}")


def netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+ime\b(.*?);(.*?)\bendmodule", text, re.S)
    if not header:
        raise SystemExit(f"check_lef: FAIL no module ime in {path}")
    ports = set()
    for width, name in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(2), re.M):
        if width:
            high, low = (int(bit) for bit in re.findall(r"\d+", width))
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(name)
    return ports


def read_lef(path):
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.produce_cell_outlines = True
    config.produce_obstructions = True
    config.produce_pins = True
    config.produce_labels = True
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    cell = layout.cell("ime")
    if cell is None:
        raise SystemExit(f"check_lef: FAIL no macro ime in {path}")
    layers = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if cell.shapes(index).size():
            layers[name] = index
    return layout, cell, layers


def labelled_shapes(layout, cell, pin_index, label_index):
    """{name: [boxes]} of pin shapes that hold a label of that name."""
    pins = db.Region(cell.shapes(pin_index))
    found = {}
    for shape in cell.shapes(label_index).each():
        if not shape.is_text():
            continue
        point = shape.text.trans.disp
        probe = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
        hits = [polygon.bbox() for polygon in pins.interacting(probe).each()]
        found.setdefault(shape.text.string, []).extend(hits)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    print(f"check_lef: reading {args.lef}")
    lef, macro, lef_layers = read_lef(args.lef)
    print(f"check_lef: reading {args.gds}")
    gds = db.Layout()
    gds.read(args.gds)
    top = gds.top_cell()
    scale = db.CplxTrans(gds.dbu).inverted() * db.CplxTrans(lef.dbu)

    def in_gds(region):
        return region.transformed(scale)

    # Outline
    outline = db.Region(top.shapes(gds.layer(*BOUNDARY))).merged()
    if outline.is_empty():
        raise SystemExit("check_lef: FAIL the GDS has no outline")
    box = outline.bbox()
    notch = (db.Region(box) - outline).merged()
    size = in_gds(db.Region(macro.shapes(lef_layers["OUTLINE"]))).bbox()
    print(f"check_lef: outline {box.width() * gds.dbu:.3f} x {box.height() * gds.dbu:.3f} um, "
          f"notch {notch.area() * gds.dbu ** 2:.1f} um2, LEF size {size.width() * gds.dbu:.3f} x {size.height() * gds.dbu:.3f} um")
    if size != box:
        fail(f"LEF size {size} is not the bounding box {box} of the GDS outline")
    if notch.is_empty():
        fail("the GDS outline has no notch")

    # Obstructions
    for layer in BLOCK_LAYERS:
        name = f"{layer}.OBS"
        if name not in lef_layers:
            fail(f"no obstruction on {layer}")
            continue
        blocked = in_gds(db.Region(macro.shapes(lef_layers[name]))).merged()
        if not (blocked & notch).is_empty():
            fail(f"the obstruction on {layer} covers {(blocked & notch).area() * gds.dbu ** 2:.3f} um2 of the notch")
        if not (blocked ^ outline).is_empty():
            fail(f"the obstruction on {layer} differs from the L by {(blocked ^ outline).area() * gds.dbu ** 2:.3f} um2")
    extra = sorted(name for name in lef_layers if name.endswith(".OBS") and name[:-4] not in BLOCK_LAYERS)
    if extra:
        fail(f"obstructions on layers the block leaves to the chip: {', '.join(extra)}")
    print(f"check_lef: obstructions on {len(BLOCK_LAYERS)} layers, none in the notch")

    # Signal pins against the GDS and the netlist
    ports = netlist_ports(args.netlist)
    lef_pins = {}
    gds_pins = {}
    for layer, number in GDS_LAYERS.items():
        if f"{layer}.PIN" in lef_layers and f"{layer}.LABEL" in lef_layers:
            for name, boxes in labelled_shapes(lef, macro, lef_layers[f"{layer}.PIN"], lef_layers[f"{layer}.LABEL"]).items():
                lef_pins.setdefault(name, []).extend((layer, in_gds(db.Region(b)).bbox()) for b in boxes)
        pin_index = gds.find_layer(number, PIN_DATATYPE)
        label_index = gds.find_layer(number, LABEL_DATATYPE)
        if pin_index is not None and label_index is not None:
            for name, boxes in labelled_shapes(gds, top, pin_index, label_index).items():
                gds_pins.setdefault(name, []).extend((layer, b) for b in boxes)

    signals = set(lef_pins) - set(SUPPLIES)
    if signals != ports:
        fail(f"LEF pins and netlist ports differ: only in LEF {sorted(signals - ports)[:5]}, "
             f"only in netlist {sorted(ports - signals)[:5]}")
    boundary = outline.edges()
    sides = {}
    for name in sorted(signals):
        shapes = lef_pins[name]
        if sorted(shapes) != sorted(gds_pins.get(name, [])):
            fail(f"pin {name}: LEF {shapes} against GDS {gds_pins.get(name, [])}")
            continue
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes")
            continue
        layer, pin = shapes[0]
        edge = next((side for pattern, side in EDGES if re.match(pattern, name)), None)
        if edge is None:
            fail(f"pin {name} belongs to no interface")
            continue
        touching = [e for e in boundary.interacting(db.Region(pin)).each()]
        if not touching or not (db.Region(pin) - outline).is_empty():
            fail(f"pin {name} at {pin} is not on the outline's edge inside the L")
            continue
        on_edge = touching[0]
        vertical = on_edge.dx() == 0
        if edge == "west":
            right = on_edge.x1 == box.left and vertical
        elif edge == "south":
            right = on_edge.y1 == box.bottom and not vertical
        else:
            right = not vertical and on_edge.y1 != box.bottom and on_edge.y1 != box.top
        if not right:
            fail(f"pin {name} is on the edge {on_edge}, not the {edge} edge")
        if layer != EDGE_LAYERS[edge]:
            fail(f"pin {name} is on {layer}, not {EDGE_LAYERS[edge]}")
        sides[edge] = sides.get(edge, 0) + 1
    print("check_lef: signal pins " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    # Supply pins
    lef_supply = db.Region()
    for name in SUPPLIES:
        shapes = lef_pins.get(name, [])
        if not shapes:
            fail(f"no supply pin {name}")
        for layer, _ in shapes:
            if layer != SUPPLY_LAYER:
                fail(f"supply pin {name} has a shape on {layer}")
    if f"{SUPPLY_LAYER}.PIN" in lef_layers:
        pins = db.Region(macro.shapes(lef_layers[f"{SUPPLY_LAYER}.PIN"]))
        lef_supply = in_gds(pins)
        gds_supply = db.Region(top.shapes(gds.layer(GDS_LAYERS[SUPPLY_LAYER], PIN_DATATYPE)))
        if not (lef_supply.merged() ^ gds_supply.merged()).is_empty():
            fail(f"the {SUPPLY_LAYER} supply pins differ from the GDS by "
                 f"{(lef_supply.merged() ^ gds_supply.merged()).area() * gds.dbu ** 2:.3f} um2")
        print(f"check_lef: {lef_supply.count()} supply straps on {SUPPLY_LAYER}")

    # Metal outside the L
    # The abstract claims the L alone, so no metal of the block may reach past it.
    for layer in BLOCK_LAYERS:
        if layer not in GDS_LAYERS:
            continue
        index = gds.find_layer(GDS_LAYERS[layer], 0)
        if index is None:
            continue
        outside = db.Region(top.begin_shapes_rec(index)) - outline
        if not outside.is_empty():
            reach = max(max(box.bottom - b.bottom, b.top - box.top, box.left - b.left, b.right - box.right)
                        for b in (polygon.bbox() for polygon in outside.each()))
            fail(f"{outside.count()} shapes on {layer} reach past the outline, by up to {reach * gds.dbu:.3f} um")

    if failures:
        print(f"check_lef: FAIL, {len(failures)} faults")
        return 1
    print("check_lef: PASS, the LEF matches the GDS outline, pins and supply straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
