import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("top")
    parser.add_argument("layer_map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    args = parser.parse_args()

    # DEF
    # Wires, vias and pins come from the DEF, drawn on the kit's layers. Pins land on the drawing
    # datatype and on the pin datatype, with their labels, as the kit's layer map gives them.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.layer_map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def_to_gds: no cell {args.top} in {args.def_file}")

    # CELLS
    # Every placed cell is an empty shell until a GDS fills it: the kit's cells and SRAM, or a
    # routed partition. A partition's GDS holds the kit's cells and vias again under the same
    # names, so only shells are filled and cells that already have shapes are kept as they are.
    shells = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and cell.is_empty():
            shells.add(cell.name)
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.cells:
        layout.read(gds, cell_options)
    missing = sorted(name for name in shells if layout.cell(name).is_empty())
    if missing:
        sys.exit(f"def_to_gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # OUTPUT
    # Only the design's own tree is written, without the unused cells of the kit's libraries.
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    output.write(args.gds_file)
    print(f"def_to_gds: {args.gds_file}, {len(shells)} cells from the kit's layouts, "
          f"{output.top_cell().bbox().width() * output.dbu:.2f} x {output.top_cell().bbox().height() * output.dbu:.2f} um")


if __name__ == "__main__":
    main()
