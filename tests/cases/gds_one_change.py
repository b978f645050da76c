import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A 1 um square near the middle of the die, clear of the pins at the edges
SQUARE = 1.0


def layer_numbers(path, name):
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        if entry.findtext("name") == name:
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise SystemExit(f"no layer {name} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", help="layer of a square added to the top cell")
    parser.add_argument("--layer-names")
    parser.add_argument("--add-via", help="via cell placed once more in the top cell")
    parser.add_argument("--move-instance", action="store_true", help="move one standard cell of the top cell by 5 nm")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    if args.layer:
        centre = top.dbbox().center()
        square = db.DBox(centre.x, centre.y, centre.x + SQUARE, centre.y + SQUARE)
        top.shapes(layout.layer(*layer_numbers(args.layer_names, args.layer))).insert(square)
        print(f"added {square} on {args.layer} to {top.name}")
    if args.add_via:
        centre = top.bbox().center()
        top.insert(db.CellInstArray(layout.cell(args.add_via).cell_index(), db.Trans(centre.x, centre.y)))
        print(f"placed {args.add_via} once more in {top.name} at {centre}")
    if args.move_instance:
        instance = next(instance for instance in top.each_inst()
                        if instance.cell.name.startswith("sg13g2_") and "fill" not in instance.cell.name)
        print(f"moved {instance.cell.name} at {instance.trans} by 5 nm east")
        instance.transform(db.Trans(5, 0))

    # Written again by KLayout, so even the unchanged copy has a new header and its own order
    layout.write(args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
