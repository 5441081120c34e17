# Floorplan picture of the finished layout

import os
import re

import pya

gds_path = os.environ["FLOW_GDS"]
def_path = os.environ.get("FLOW_DEF", os.path.splitext(gds_path)[0] + ".def")
picture_path = os.environ["FLOW_PICTURE"]
start_def_path = os.environ.get("FLOW_START_DEF", "")
width = int(os.environ.get("FLOW_PICTURE_WIDTH", "800"))
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

MACRO_NAMES = (
    (r"g_bank\[(\d+)\]", "window bank {0}"),
    (r"u_cur_store\.u_(left|right)", "current {0}"),
    (r"u_collocated", "collocated motion"),
    (r"u_above", "above-row motion"),
)
PIN_GROUPS = (
    ("ref_", "ref_"),
    ("cur_", "cur_"),
    ("col_", "col_"),
    ("ring_", "ring_"),
    ("fin_", "fin_"),
    ("res_", "res_"),
    ("", "clk, rst, scan"),
)
PIN_LABEL_LAYERS = ((40, 2), (50, 2))
CELL_OUTLINE_LAYER = (100, 0)
ACTIVE_LAYER = (11, 0)
MARGIN_LEFT_UM = 40.0
MARGIN_UM = 6.0
TEXT_UM = 4.0
BAR_UM = 1.6


# Read the outline and the memories from the DEF
# The components come before the pins and nets, so reading stops there.
def read_def(path):
    units = 1000
    die = []
    macros = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = int(line.split()[-2])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [(x / units, y / units) for x, y in zip(numbers[0::2], numbers[1::2])]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(fake\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    macros.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))
    return die, macros


# Read the placed cells of a DEF: name, master, lower left corner in um, orientation
def read_cells(path):
    units = 1000
    cells = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = int(line.split()[-2])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units, orientation)
    return cells


# Read every standard cell's size from the kit's cell LEFs
def cell_sizes():
    sizes = {}
    for name in sorted(os.listdir(lef_dir)):
        if not name.startswith("asap7sc7p5t") or not name.endswith(".lef"):
            continue
        with open(os.path.join(lef_dir, name)) as handle:
            text = handle.read()
        for master, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[master] = (float(width), float(height))
    return sizes


def macro_size(master):
    with open(os.path.join(lef_dir, master + ".lef")) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    return float(match.group(1)), float(match.group(2))


def macro_label(name, master):
    size = master.split("_")[-1]
    for pattern, text in MACRO_NAMES:
        match = re.search(pattern, name)
        if match:
            return [text.format(*match.groups()), size]
    return [name, size]


die, macros = read_def(def_path)
if len(die) != 6 or len(macros) != 8:
    raise SystemExit(f"layout_picture: expected an L outline and 8 memories in {def_path}, found "
                     f"{len(die)} corners and {len(macros)} memories")
die_width = max(x for x, _ in die)
die_height = max(y for _, y in die)
notch_x = min(x for x, _ in die if 0 < x < die_width)
notch_y = min(y for _, y in die if 0 < y < die_height)
print(f"layout_picture: outline {die_width} x {die_height} um, notch from ({notch_x}, {notch_y}), "
      f"{len(macros)} memories from {def_path}")

# Load the layout and add a layer for each kind of mark
view = pya.LayoutView()
view.load_layout(gds_path, 0)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell
dbu = layout.dbu
marks = {kind: layout.layer(1000 + number, 0) for number, kind in
         enumerate(("cell_area", "notch", "outline", "memory", "memory_text", "pin", "text", "notch_text"))}
text_generator = pya.TextGenerator.default_generator()


def um_box(x_low, y_low, x_high, y_high):
    return pya.DBox(x_low, y_low, x_high, y_high).to_itype(dbu)


# Write a text as polygons, centred on a point, upright or turned to read upwards
def put_text(kind, lines, x, y, turned=False, align="centre", size=TEXT_UM):
    line_pitch = size * 1.3
    for number, line in enumerate(lines):
        glyphs = text_generator.text(line, dbu, size)
        box = glyphs.bbox()
        offset = ((len(lines) - 1) / 2.0 - number) * line_pitch / dbu
        if align == "right":
            shift_x = -box.right
        elif align == "left":
            shift_x = -box.left
        else:
            shift_x = -box.center().x
        glyphs.move(shift_x, -box.center().y + offset)
        if turned:
            glyphs.transform(pya.ICplxTrans(1.0, 90, False, 0, 0))
        glyphs.move(round(x / dbu), round(y / dbu))
        top.shapes(marks[kind]).insert(glyphs)


# Merge the cells' outlines into the standard-cell area
# Drawn one by one, cells this small drop out of the picture.
cell_area = pya.Region(top.begin_shapes_rec(layout.layer(*CELL_OUTLINE_LAYER)))
cell_area.merge()
top.shapes(marks["cell_area"]).insert(cell_area)

# Mark the cells that the layout added to its start
# Fill, decap and tap cells are left out. Each mark is widened to 0.6 um, so that one cell
# still shows at the picture's scale.
added = []
if start_def_path:
    start_cells = read_cells(start_def_path)
    sizes = cell_sizes()
    for name, (master, x, y, orientation) in read_cells(def_path).items():
        if name in start_cells or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        if master not in sizes:
            raise SystemExit(f"layout_picture: no size for the added cell {name} ({master})")
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        centre_x = x + cell_width / 2
        centre_y = y + cell_height / 2
        added.append(um_box(centre_x - 0.3, centre_y - 0.3, centre_x + 0.3, centre_y + 0.3))
    if not added:
        raise SystemExit(f"layout_picture: no cell of {def_path} is new against {start_def_path}")
    marks["added"] = layout.layer(1100, 0)
    for box in added:
        top.shapes(marks["added"]).insert(box)
    print(f"layout_picture: {len(added)} cells added against {start_def_path}")

# Hatch the notch and outline the L
top.shapes(marks["notch"]).insert(um_box(notch_x, notch_y, die_width, die_height))
put_text("notch_text", ["notch", "reference cache SRAMs", "nothing of the block"],
         (notch_x + die_width) / 2, (notch_y + die_height) / 2)
outline = pya.DPolygon([pya.DPoint(x, y) for x, y in die]).to_itype(dbu)
top.shapes(marks["outline"]).insert(pya.Region(outline).edges().extended(0, 0, 400, 400, True))

# Outline and name the memories
for name, master, x, y, orientation in macros:
    macro_width, macro_height = macro_size(master)
    top.shapes(marks["memory"]).insert(um_box(x, y, x + macro_width, y + macro_height))
    lines = macro_label(name, master)
    longest = max(text_generator.text(line, dbu, TEXT_UM).bbox().width() * dbu for line in lines)
    size = min(TEXT_UM, TEXT_UM * 0.9 * macro_height / longest)
    put_text("memory_text", lines, x + macro_width / 2, y + macro_height / 2, turned=True, size=size)
print("layout_picture: " + ", ".join(" ".join(macro_label(name, master)) for name, master, *_ in macros))

# Name the standard-cell area
put_text("text", ["standard cells"], (notch_x + die_width) / 2, notch_y / 2)

# Mark each pin group along its edge, named outside the die
pins = {label: [] for _, label in PIN_GROUPS}
for layer, datatype in PIN_LABEL_LAYERS:
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if not shape.is_text() or shape.text_string in ("VDD", "VSS"):
            continue
        label = next(label for prefix, label in PIN_GROUPS if shape.text_string.startswith(prefix))
        position = shape.dtext.trans.disp
        pins[label].append((position.x, position.y))
print("layout_picture: pins " + ", ".join(f"{label} {len(found)}" for label, found in pins.items()))
if not pins["ref_"] or not pins["res_"]:
    raise SystemExit(f"layout_picture: no pin labels found in {gds_path}")
gap = 1.0
for label, found in pins.items():
    if not found:
        continue
    xs = [x for x, _ in found]
    ys = [y for _, y in found]
    if max(xs) < 1.0:
        top.shapes(marks["pin"]).insert(um_box(-gap - BAR_UM, min(ys), -gap, max(ys)))
        put_text("text", [label], -2 * gap - BAR_UM, (min(ys) + max(ys)) / 2, align="right")
    elif max(ys) < 1.0:
        top.shapes(marks["pin"]).insert(um_box(min(xs), -gap - BAR_UM, max(xs), -gap))
        put_text("text", [label], (min(xs) + max(xs)) / 2, -2 * gap - BAR_UM - TEXT_UM / 2)
    else:
        top.shapes(marks["pin"]).insert(um_box(min(xs), notch_y + gap, max(xs), notch_y + gap + BAR_UM))
        put_text("text", [label], (min(xs) + max(xs)) / 2, notch_y + 2 * gap + BAR_UM + TEXT_UM / 2)

# Show the marks, each drawn over the ones before
# The cells' active areas, a dot or two each at this size, show darker where the logic stands,
# as fill cells have none.
view.clear_layers()
styles = (
    ("cell_area", 0xececec, 0, None),
    ("cells", 0xb0b0b0, 0, None),
    ("notch", 0xa04818, 5, None),
    ("memory", 0x1f4e8c, 0, 0xdce8f6),
    ("added", 0xd01c1c, 0, None),
    ("outline", 0x202020, 0, None),
    ("pin", 0x2a8a3a, 0, None),
    ("memory_text", 0x1f4e8c, 0, None),
    ("notch_text", 0xa04818, 0, None),
    ("text", 0x202020, 0, None),
)
for kind, colour, pattern, fill in styles:
    if kind not in marks and kind != "cells":
        continue
    node = pya.LayerPropertiesNode()
    if kind == "cells":
        node.source = "{}/{}@1".format(*ACTIVE_LAYER)
    else:
        info = layout.get_info(marks[kind])
        node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = colour
    node.fill_color = fill if fill is not None else colour
    node.dither_pattern = pattern
    node.width = 2 if kind in ("memory", "notch") else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")

# Write the picture
box = pya.DBox(-MARGIN_LEFT_UM, -MARGIN_UM - TEXT_UM, die_width + MARGIN_UM, die_height + MARGIN_UM)
view.zoom_box(box)
height = int(round(width * box.height() / box.width()))
view.save_image(picture_path, width, height)
print(f"layout_picture: wrote {picture_path} ({width} x {height})")
