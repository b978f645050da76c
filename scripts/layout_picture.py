import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay

# Stacked from the bottom up. Each entry is a layer (kit name or marker), fill colour, frame
# colour and dither pattern (0 solid, 1 hollow).
STYLE = [
    ("filler", 0x262a33, 0x262a33, 0),
    ("Metal5.drawing", 0x3a3450, 0x3a3450, 0),
    ("cell", 0x4f9fd8, 0x4f9fd8, 0),
    ("upper_cell", 0xf2a23a, 0xf2a23a, 0),
    ("TopMetal1.drawing", 0x4a4a88, 0x4a4a88, 0),
    ("macro", 0x3f6a2c, 0x3f6a2c, 0),
    ("SRAM.drawing", 0x9bd35a, 0x9bd35a, 0),
    ("outline", 0xd8d8d8, 0xd8d8d8, 1),
    ("highlight", 0xff2020, 0xff2020, 0),
    ("spare", 0xff30ff, 0xff30ff, 0),
    ("used", 0xffee20, 0xffee20, 0),
]


def components(def_file):
    """Name, master, x, y and orientation of each placed component, and the DEF's units."""
    units = None
    found = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = component.match(line)
        if match:
            found.append(match.groups())
    if units is None or not found:
        sys.exit(f"layout_picture: no units or no placed components in {def_file}")
    return units, found


def lef_sizes(lef_files):
    sizes = {}
    for lef_file in lef_files:
        macro = None
        for line in open(lef_file):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def component_boxes(def_file, lef_files, wanted, least):
    """Footprints of the DEF's components that wanted() takes, in microns, each grown to at least
    least microns square so that it shows at a few microns per pixel."""
    sizes = lef_sizes(lef_files)
    units, found = components(def_file)
    boxes = []
    for name, master, x, y, orientation in found:
        if not wanted(name, master):
            continue
        if master not in sizes:
            sys.exit(f"layout_picture: no size of {master} (component {name}) in the LEF files")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        grow_x, grow_y = max(0.0, least - width) / 2, max(0.0, least - height) / 2
        boxes.append(db.DBox(x0 - grow_x, y0 - grow_y, x0 + width + grow_x, y0 + height + grow_y))
    return boxes


def added_boxes(def_file, base_def_file, lef_files, filler, least):
    """Footprints of the components that the DEF holds and the base DEF does not, filler cells
    left out."""
    _, base = components(base_def_file)
    base_names = {name for name, *_ in base}
    return component_boxes(def_file, lef_files,
                           lambda name, master: name not in base_names and not filler.search(master), least)


def kit_layers(lyp_file):
    layers = {}
    for node in ElementTree.parse(lyp_file).getroot().iter("properties"):
        name = node.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
        if name and match:
            layers[name] = (int(match.group(1)), int(match.group(2)))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_file")
    parser.add_argument("top")
    parser.add_argument("png_file")
    parser.add_argument("width", type=int)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--filler", default="fill|decap", help="pattern of the filler cells' names")
    parser.add_argument("--added", nargs=2, metavar=("DEF", "BASE_DEF"),
                        help="draw in red the cells that DEF holds and BASE_DEF does not")
    parser.add_argument("--spares", metavar="DEF", help="draw the DEF's spare_* cells in magenta")
    parser.add_argument("--used", metavar="LIST", help="draw the spares of a used-spare list in yellow (with --spares)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the sizes of the added or spare cells")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_file)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"layout_picture: no cell {args.top} in {args.gds_file}")
    names = kit_layers(args.layers)
    missing = [name for name, *_ in STYLE if "." in name and name not in names]
    if missing:
        sys.exit(f"layout_picture: {' '.join(missing)} not in {args.layers}")
    boundary = layout.find_layer(*names["prBoundary.boundary"])
    if boundary is None:
        sys.exit(f"layout_picture: no cell boundaries in {args.gds_file}")

    # MARKERS
    # At a few microns per pixel every row looks alike, because the fillers carry active area and
    # poly as well. Each placed cell's outline goes on a marker layer instead, and the fillers go
    # on their own. The cells of a level that holds blocks (the top's strip) get a second marker,
    # so that they stand apart from the blocks' cells.
    markers = {name: layout.layer(db.LayerInfo(name)) for name, *_ in STYLE if "." not in name}
    filler = re.compile(args.filler)

    def kind(cell):
        if cell.shapes(boundary).is_empty():
            return "other"
        if cell.child_cells() == 0:
            return "filler" if filler.search(cell.name) else "cell"
        if any(kind(layout.cell(index)) in ("filler", "cell") for index in cell.each_child_cell()):
            return "block"
        return "macro"

    kinds = {}
    blocks = [top]
    marked = {top.cell_index()}
    while blocks:
        block = blocks.pop()
        for index in block.each_child_cell():
            kinds.setdefault(index, kind(layout.cell(index)))
        holds_blocks = any(kinds[index] == "block" for index in block.each_child_cell())
        for instance in block.each_inst():
            child = instance.cell_index
            if kinds[child] == "cell" and holds_blocks:
                block.shapes(markers["upper_cell"]).insert(instance.bbox())
            elif kinds[child] in ("filler", "cell", "macro"):
                block.shapes(markers[kinds[child]]).insert(instance.bbox())
            if kinds[child] in ("block", "macro"):
                block.shapes(markers["outline"]).insert(instance.bbox())
        for index in block.each_child_cell():
            if kinds[index] == "block" and index not in marked:
                marked.add(index)
                blocks.append(layout.cell(index))
    if all(layout.cell(index).shapes(markers["cell"]).is_empty() and
           layout.cell(index).shapes(markers["upper_cell"]).is_empty() for index in marked):
        sys.exit(f"layout_picture: no placed cells under {args.top}")

    die = top.dbbox()
    if args.added:
        boxes = added_boxes(*args.added, args.lef, filler, 3.0 * top.dbbox().width() / args.width)
        if not boxes:
            sys.exit(f"layout_picture: {args.added[0]} adds no cell to {args.added[1]}")
        for box in boxes:
            top.shapes(markers["highlight"]).insert(box)
        print(f"layout_picture: {len(boxes)} added cells drawn in red, each at least 3 px square")

    used = set()
    if args.used:
        for line in open(args.used):
            words = line.split()
            if words and not words[0].startswith("#"):
                if len(words) < 4:
                    sys.exit(f"layout_picture: cannot read '{line.strip()}' in {args.used}")
                used.add(words[2])
        if not used:
            sys.exit(f"layout_picture: no used spare in {args.used}")

    if args.spares:
        boxes = component_boxes(args.spares, args.lef,
                                lambda name, master: name.startswith("spare_") and name not in used,
                                6.0 * top.dbbox().width() / args.width)
        if not boxes:
            sys.exit(f"layout_picture: no spare cell in {args.spares}")
        for box in boxes:
            top.shapes(markers["spare"]).insert(box)
        print(f"layout_picture: {len(boxes)} spare cells drawn in magenta, each at least 6 px square")
    if used:
        boxes = component_boxes(args.spares, args.lef, lambda name, master: name in used,
                                6.0 * top.dbbox().width() / args.width)
        if len(boxes) != len(used):
            sys.exit(f"layout_picture: {len(boxes)} of the {len(used)} used spares of {args.used} in {args.spares}")
        for box in boxes:
            top.shapes(markers["used"]).insert(box)
        print(f"layout_picture: {len(boxes)} used spare cells drawn in yellow, each at least 6 px square")

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell_name = args.top
    view.clear_layers()
    for name, fill, frame, pattern in STYLE:
        properties = lay.LayerPropertiesNode()
        if "." in name:
            properties.source = "{}/{}@1".format(*names[name])
        else:
            properties.source = f"{name}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = top.hierarchy_levels() + 1
    view.zoom_fit()

    # IMAGE
    height = round(args.width * die.height() / die.width())
    view.save_image_with_options(args.png_file, args.width, height, 0, 3, 0, die, False)
    print(f"layout_picture: {args.png_file}, {args.width} x {height} px, "
          f"{die.width():.2f} x {die.height():.2f} um")


if __name__ == "__main__":
    main()
