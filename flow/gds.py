# GDS merge of the routed block

import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")


def platform_path(*parts):
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", *parts)


def main():
    def_path, gds_path, top = sys.argv[1:4]

    # Read the DEF with every LEF named in full
    # The technology file's LEF paths count from the DEF's folder, and a DEF streamed from
    # elsewhere would lose its vias with a warning only.
    technology = db.Technology()
    technology.load(platform_path("KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    vts = ("R", "L", "SL")
    options.lefdef_config.lef_files = (
        [platform_path("lef", "asap7_tech_1x_201209.lef")]
        + [platform_path("lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
        + [platform_path("lef", f"{macro}.lef") for macro in MACROS]
    )
    layout = db.Layout()
    print(f"gds: reading {def_path}")
    layout.read(def_path, options)

    # Replace the cells' abstracts with their layouts
    # The memories have no layout in the kit and stay empty, as black boxes.
    cell_files = [platform_path("gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]
    library = db.Layout()
    for path in cell_files:
        library.read(path)
    drawn = {cell.name for cell in library.each_cell()}
    for cell in layout.each_cell():
        if cell.name in drawn or cell.name in MACROS:
            cell.clear()
    for path in cell_files:
        print(f"gds: merging {path}")
        layout.read(path)

    # Keep only what the block uses
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top)
    merged_top.copy_tree(layout.cell(top))

    # Draw the ports' pins as metal
    # The DEF reader puts them on the pin datatype alone, which the DRC deck does not read.
    copied = 0
    for index in list(merged.layer_indexes()):
        info = merged.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = merged.layer(info.layer, DRAWN_DATATYPE)
        shapes = merged_top.shapes(index)
        copied += shapes.size()
        merged_top.shapes(target).insert(shapes)
    print(f"gds: drew {copied} port pin shapes as metal")

    # Refuse a cell without layout, the memories aside
    failures = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if cell.name in MACROS:
            print(f"gds: {cell.name} has no layout in the kit and stays a black box")
        elif not re.match(r"^VIA", cell.name):
            print(f"gds: ERROR {cell.name} has no layout")
            failures += 1
    if failures:
        sys.exit(1)

    merged.write(gds_path)
    print(f"gds: wrote {gds_path}")


main()
