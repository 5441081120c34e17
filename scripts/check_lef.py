#!/usr/bin/env python3
# LEF abstract against the GDS and the netlist

import argparse
import re
import sys

import klayout.db as db

from compare_lef import read_lef as read_lef_text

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


def pin_clearances(path, shapes):
    """{layer: clearance in um} against wide metal of a wire that continues a pin, from {layer: [(width, run)]}."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    clearances = {}
    for name, body in re.findall(r"^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        if name not in shapes or not re.search(r"TYPE\s+ROUTING", body):
            continue
        spacing = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([\s\d.]*?)((?:WIDTH[\s\d.]+)+);", body)
        end_of_line = [(float(space), float(width)) for space, width in
                       re.findall(r"SPACING\s+([\d.]+)\s+ENDOFLINE\s+([\d.]+)", body)]
        if not spacing and not table:
            raise SystemExit(f"check_lef: FAIL no spacing rule for {name} in {path}")
        wide = end = 0.0
        for width, run in shapes[name]:
            if table:
                runs = [float(value) for value in table.group(1).split()]
                widest = [float(value) for value in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2))[-1].split()]
                column = max([0] + [index for index, length in enumerate(runs) if length < run])
                wide = max(wide, widest[1 + column])
            end = max([end] + [space for space, end_width in end_of_line if width < end_width])
        clearances[name] = round(max(spacing + [wide, end]), 3)
        print(f"check_lef: {name} clearance {clearances[name]:.3f} um for {len(shapes[name])} pin shapes: "
              f"minimum spacing {max(spacing, default=0):.3f}, to wide metal {wide:.3f}, end of line {end:.3f} um")
    missing = sorted(set(shapes) - set(clearances))
    if missing:
        raise SystemExit(f"check_lef: FAIL no routing layer {', '.join(missing)} in {path}")
    return clearances


def read_outline_def(path):
    """Die area points and {net: [(layer, x1, y1, x2, y2)]} of an outline DEF, in microns."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and area and pins):
        raise SystemExit(f"check_lef: FAIL {path} lacks units, die area or pins")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    entries = [entry for entry in pins.group(2).split(";") if entry.strip()]
    if len(entries) != int(pins.group(1)):
        fail(f"{path} declares {pins.group(1)} pins and holds {len(entries)}")
    shapes = {}
    pattern = re.compile(r"-\s+\S+\s+\+\s+NET\s+(\S+).*?\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$", re.S)
    for entry in entries:
        match = pattern.search(entry)
        if not match:
            raise SystemExit(f"check_lef: FAIL unreadable pin in {path}: {entry.strip()[:80]}")
        net, layer = match.group(1), match.group(2)
        x1, y1, x2, y2, x, y = (int(value) for value in match.groups()[2:])
        shapes.setdefault(net, []).append((layer, (x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale))
    return points, shapes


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
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--outline-def")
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

    # Obstructions
    # Each layer is blocked over the L, less each pin shape on it grown by the layer's clearance.
    # The pins' shapes come from the LEF's text, since the reader labels one shape of each pin.
    text_pins = {}
    for name, pin in read_lef_text(args.lef)["pins"].items():
        for layer, *corners in pin["shapes"]:
            box = db.DBox(*(float(value) for value in corners))
            text_pins.setdefault(name, []).append((layer, db.Box(*(round(value / gds.dbu) for value in
                                                                    (box.left, box.bottom, box.right, box.top)))))
    pin_runs = {}
    for shapes in text_pins.values():
        for layer, pin_box in shapes:
            pin_runs.setdefault(layer, []).append((min(pin_box.width(), pin_box.height()) * gds.dbu,
                                                   max(pin_box.width(), pin_box.height()) * gds.dbu))
    clearances = pin_clearances(args.tech_lef, pin_runs)
    for layer in BLOCK_LAYERS:
        name = f"{layer}.OBS"
        if name not in lef_layers:
            fail(f"no obstruction on {layer}")
            continue
        blocked = in_gds(db.Region(macro.shapes(lef_layers[name]))).merged()
        if not (blocked & notch).is_empty():
            fail(f"the obstruction on {layer} covers {(blocked & notch).area() * gds.dbu ** 2:.3f} um2 of the notch")
        openings = db.Region()
        if layer in clearances:
            grow = round(clearances[layer] / gds.dbu)
            for pin_name, shapes in sorted(text_pins.items()):
                for pin_layer, pin_box in shapes:
                    if pin_layer != layer:
                        continue
                    opening = db.Region(pin_box.enlarged(grow, grow))
                    openings += opening
                    if not (blocked & opening).is_empty():
                        fail(f"the obstruction on {layer} covers pin {pin_name} or its clearance of {clearances[layer]:.3f} um")
        expected = (outline - openings.merged()).merged()
        if not (blocked ^ expected).is_empty():
            fail(f"the obstruction on {layer} differs from the L less the pins' clearances by "
                 f"{(blocked ^ expected).area() * gds.dbu ** 2:.3f} um2")
        if not openings.is_empty():
            print(f"check_lef: {layer} open around {openings.count()} pin shapes by {clearances[layer]:.3f} um, "
                  f"{blocked.area() * gds.dbu ** 2:.1f} um2 blocked")
    extra = sorted(name for name in lef_layers if name.endswith(".OBS") and name[:-4] not in BLOCK_LAYERS)
    if extra:
        fail(f"obstructions on layers the block leaves to the chip: {', '.join(extra)}")
    print(f"check_lef: obstructions on {len(BLOCK_LAYERS)} layers, none in the notch")

    # Outline DEF against the GDS outline and the LEF pins
    if args.outline_def:
        points, def_pins = read_outline_def(args.outline_def)
        polygon = db.Region(db.Polygon([db.Point(round(x / gds.dbu), round(y / gds.dbu)) for x, y in points]))
        if not (polygon ^ outline).is_empty():
            fail(f"the outline DEF's die area differs from the GDS outline by {(polygon ^ outline).area() * gds.dbu ** 2:.3f} um2")
        if sorted(def_pins) != sorted(text_pins):
            fail(f"outline DEF and LEF pins differ: only in DEF {sorted(set(def_pins) - set(text_pins))[:5]}, "
                 f"only in LEF {sorted(set(text_pins) - set(def_pins))[:5]}")
        for name in sorted(set(def_pins) & set(text_pins)):
            ours = sorted((layer, db.Box(round(x1 / gds.dbu), round(y1 / gds.dbu), round(x2 / gds.dbu), round(y2 / gds.dbu)))
                          for layer, x1, y1, x2, y2 in def_pins[name])
            if ours != sorted(text_pins[name]):
                fail(f"pin {name} differs between the outline DEF and the LEF")
        print(f"check_lef: outline DEF with {len(points)} corners and {sum(len(v) for v in def_pins.values())} pin shapes")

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
