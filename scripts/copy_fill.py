import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def read_layer_names(path):
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        layers[name] = (int(layer), int(datatype))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input_gds", help="the layout without the fill of LAYERS")
    parser.add_argument("fill_gds", help="the layout whose top-cell fill of LAYERS is taken")
    parser.add_argument("output_gds")
    parser.add_argument("--layer-names", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()

    names = read_layer_names(args.layer_names)
    layout = db.Layout()
    layout.read(args.input_gds)
    source = db.Layout()
    source.read(args.fill_gds)
    if layout.dbu != source.dbu:
        print(f"copy-fill: database units differ, {layout.dbu} and {source.dbu}")
        return 1
    top = layout.top_cell()
    source_top = source.top_cell()
    if top.name != source_top.name:
        print(f"copy-fill: top cells differ, {top.name} and {source_top.name}")
        return 1

    for name in args.layers:
        key = f"{name}.filler"
        if key not in names:
            print(f"copy-fill: no layer {key} in {args.layer_names}")
            return 1
        target = layout.layer(*names[key])
        if not top.shapes(target).is_empty():
            print(f"copy-fill: {args.input_gds} already has {key} shapes in {top.name}")
            return 1
        source_layer = source.find_layer(*names[key])
        if source_layer is not None:
            top.shapes(target).insert(source_top.shapes(source_layer))
        print(f"copy-fill: {key} {top.shapes(target).size()} shapes from {args.fill_gds}")

    layout.write(args.output_gds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
