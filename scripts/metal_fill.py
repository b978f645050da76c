import argparse
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# FILL RULES
# Spacing in um from each filler layer to the layers that it must clear, as the kit's layout rules
# give them (Activ:filler 5.6, GatPoly:filler 5.9, Metal(n):filler 5.18, TopMetal1:filler 5.23,
# TopMetal2:filler 5.26). A spacing of 0 keeps the fill outside the shapes.
METAL_CLEARANCE = {"TRANS.drawing": 1.0, "NoMetFiller.drawing": 0.0}
KEEP_OUT = {
    "Activ": {"Activ.drawing": 0.42, "Activ.mask": 0.42, "Cont.drawing": 1.1, "GatPoly.drawing": 1.1,
              "NWell.drawing": 1.0, "nBuLay.drawing": 1.0, "TRANS.drawing": 1.0, "PWell.block": 1.5,
              "Activ.nofill": 0.0},
    "GatPoly": {"Activ.drawing": 1.1, "GatPoly.drawing": 1.1, "Cont.drawing": 1.1, "pSD.drawing": 1.1,
                "nSD.block": 1.1, "SalBlock.drawing": 1.1, "NWell.drawing": 1.1, "nBuLay.drawing": 1.1,
                "TRANS.drawing": 1.1, "GatPoly.nofill": 0.0},
    "TopMetal1": {"TopMetal1.drawing": 3.0, "TopMetal1.slit": 3.0, "TRANS.drawing": 4.9,
                  "NoMetFiller.drawing": 0.0, "TopMetal1.nofill": 0.0},
    "TopMetal2": {"TopMetal2.drawing": 3.0, "TopMetal2.slit": 3.0, "TRANS.drawing": 4.9,
                  "NoMetFiller.drawing": 0.0, "TopMetal2.nofill": 0.0},
}
for number in range(1, 6):
    KEEP_OUT[f"Metal{number}"] = {f"Metal{number}.drawing": 0.42, f"Metal{number}.slit": 0.42,
                                  f"Metal{number}.nofill": 0.0, **METAL_CLEARANCE}

# Space between two filler shapes of one layer (AFil.b, GFil.c, MnFil.b, TMnFil.b)
FILL_SPACE = {"Activ": 0.42, "GatPoly": 0.8, "TopMetal1": 3.0, "TopMetal2": 3.0}
FILL_SPACE.update({f"Metal{number}": 0.42 for number in range(1, 6)})

# Front-end fill also stays off every cell, as a cell's layout is not to be changed.
FRONT_END = ("Activ", "GatPoly")

# GatPoly fill keeps clear of Activ fill, so that no end cap rule (GFil.j) applies.
GATPOLY_TO_ACTIV_FILL = 0.5

# PATTERNS
# Boxes of each pass as width, height, gap x and gap y in um, largest first. Later passes fill
# what the earlier ones leave. Metal1 to Metal4 are packed densely, since the SRAMs draw them and
# leave only the logic area to fill. Metal5 and the top metals are open over the SRAMs, so their
# first pass leaves wide gaps, which holds open areas near 45% against the global maximum of 60%.
DENSE_PASSES = [(4.0, 4.0, 0.6, 0.6), (2.0, 2.0, 0.6, 0.6), (1.2, 1.2, 0.6, 0.6)]
OPEN_PASSES = [(4.0, 4.0, 2.0, 2.0), (2.0, 2.0, 0.6, 0.6), (1.2, 1.2, 0.6, 0.6)]
TOP_METAL_PASSES = [(10.0, 5.0, 3.2, 3.2), (5.0, 5.0, 3.2, 3.2)]
PASSES = {
    "Activ": [(4.8, 4.8, 0.45, 0.45), (2.0, 2.0, 0.45, 0.45), (1.2, 1.2, 0.45, 0.45)],
    "GatPoly": [(4.0, 1.4, 1.2, 1.2), (2.0, 1.0, 1.2, 1.2)],
    "Metal5": OPEN_PASSES,
    "TopMetal1": TOP_METAL_PASSES,
    "TopMetal2": TOP_METAL_PASSES,
}
PASSES.update({f"Metal{number}": DENSE_PASSES for number in range(1, 5)})

# Distance from the die edge and from the pins of the own layer. At the next level up, the fill
# keeps its own spacing from a block's outline as well.
EDGE_MARGIN = {"TopMetal1": 1.5, "TopMetal2": 1.5}
PIN_MARGIN = 1.0

# Every fill box is placed on the mask grid, and every spacing above gets this much more, which
# covers the shift to the grid.
GRID = 0.005
SLACK = 0.01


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
    parser.add_argument("input_gds")
    parser.add_argument("output_gds")
    parser.add_argument("--layer-names", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--layers", nargs="+", required=True, choices=sorted(KEEP_OUT))
    parser.add_argument("--block", nargs="*", default=[],
                        help="cells whose area is kept free on every layer that they draw")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # INPUT
    layout = db.Layout()
    layout.read(args.input_gds)
    top = layout.top_cell()
    dbu = layout.dbu
    names = read_layer_names(args.layer_names)

    def layer_index(name):
        if name not in names:
            sys.exit(f"metal_fill: no layer {name} in {args.layer_names}")
        return layout.find_layer(*names[name])

    def to_dbu(value):
        return int(round(value / dbu))

    blocks = []
    for name in args.block:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"metal_fill: no cell {name} in {args.input_gds}")
        blocks.append(cell)
    block_indexes = [cell.cell_index() for cell in blocks]

    boundary = layer_index("prBoundary.boundary")
    die = db.Region(top.shapes(boundary)) if boundary is not None else db.Region()
    if die.is_empty():
        die = db.Region(top.bbox())
    die_box = die.bbox()

    def shapes_below(index, outlines=False):
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells(block_indexes)
        if outlines:
            iterator.min_depth = 1
            iterator.max_depth = 1
        return iterator

    # KEEP-OUTS
    # All fill layers are cut out of the die in one tiled pass. Block content is not read: each
    # block instance is kept out as a whole, grown by the largest spacing among the layers that
    # the block draws.
    tiles = db.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = args.threads
    tiles.frame = die_box.to_dtype(dbu)
    tiles.tile_size(200.0, 200.0)
    border = max(max(rules.values()) for rules in KEEP_OUT.values()) + PIN_MARGIN + 1.0
    tiles.tile_border(border, border)

    # The processor holds references only, so every source is kept here until it has run.
    inputs = {}
    sources = []

    def tile_input(name, source):
        key = f"in{len(inputs)}"
        inputs[name] = key
        sources.append(source)
        tiles.input(key, source)
        return key

    allowed = {}
    for fill in args.layers:
        terms = []
        for name, spacing in KEEP_OUT[fill].items():
            index = layer_index(name)
            if index is None:
                continue
            key = inputs.get(name) or tile_input(name, shapes_below(index))
            terms.append(f"{key}.sized({to_dbu(spacing + SLACK)})")
        existing = layer_index(f"{fill}.filler")
        if existing is not None:
            key = inputs.get(f"{fill}.filler") or tile_input(f"{fill}.filler", shapes_below(existing))
            terms.append(f"{key}.sized({to_dbu(FILL_SPACE[fill] + SLACK)})")
        pin = layer_index(f"{fill}.pin") if fill not in FRONT_END else None
        if pin is not None:
            key = inputs.get(f"{fill}.pin") or tile_input(f"{fill}.pin", shapes_below(pin))
            spacing = max(PIN_MARGIN, KEEP_OUT[fill][f"{fill}.drawing"])
            terms.append(f"{key}.sized({to_dbu(spacing + SLACK)})")
        if fill in FRONT_END and boundary is not None:
            key = inputs.get("outlines") or tile_input("outlines", shapes_below(boundary, outlines=True))
            terms.append(key)

        rules = {name: spacing for name, spacing in KEEP_OUT[fill].items() if layer_index(name) is not None}
        for cell in blocks:
            spacing = [value for name, value in rules.items() if not cell.bbox_per_layer(layer_index(name)).empty()]
            if not spacing:
                continue
            block_area = db.Region()
            for instance in cell.each_parent_inst():
                if instance.parent_cell_index() == top.cell_index():
                    block_area.insert(instance.child_inst().bbox())
            terms.append(tile_input(f"{cell.name} {fill}", block_area.sized(to_dbu(max(spacing) + SLACK))))

        margin = EDGE_MARGIN.get(fill, 0.5)
        frame = tile_input(f"frame {fill}", die.sized(-to_dbu(margin)))
        allowed[fill] = db.Region()
        tiles.output(f"out{fill}", allowed[fill])
        keep_out = " + ".join(terms) if terms else "Region.new"
        tiles.queue(f"_output(out{fill}, _tile & ({frame} - ({keep_out})))")
    tiles.execute("fill keep-outs")
    print(f"metal_fill: keep-outs of {len(args.layers)} layers in {time.time() - start:.1f} s")

    # FILL
    # Each pass places boxes where they fit whole, and repeats with a new origin on what is left
    # less a gap around its boxes. What remains goes to the next pass.
    scratch = db.Layout()
    scratch.dbu = dbu
    scratch_top = scratch.create_cell("fill")
    grid = to_dbu(GRID)
    fill_shapes = {}
    for fill in args.layers:
        region = allowed[fill]
        if fill == "GatPoly" and "Activ" in fill_shapes:
            region -= fill_shapes["Activ"].sized(to_dbu(GATPOLY_TO_ACTIV_FILL + SLACK))
        region.merge()
        free = region.area()
        placed = db.Region()
        for width, height, gap_x, gap_y in PASSES[fill]:
            box = db.Box(0, 0, to_dbu(width), to_dbu(height))
            pattern = scratch.create_cell(f"{fill}_{width}_{height}")
            pattern.shapes(scratch.layer(1, 0)).insert(box)
            left = db.Region()
            scratch_top.fill_region_multi(region, pattern.cell_index(), box,
                                          db.Vector(to_dbu(width + gap_x), 0), db.Vector(0, to_dbu(height + gap_y)),
                                          db.Vector(to_dbu(gap_x + SLACK), to_dbu(gap_y + SLACK)), left)
            for instance in scratch_top.each_inst():
                for trans in instance.cell_inst.each_trans():
                    x = trans.disp.x // grid * grid
                    y = trans.disp.y // grid * grid
                    placed.insert(box.moved(x, y))
            scratch_top.clear_insts()
            region = left

        # Pieces of the free area that only meet at a corner take origins of their own, so a few
        # boxes land closer than the rule allows. One box of each such pair is dropped.
        placed.merged_semantics = False
        crowded = placed.space_check(to_dbu(FILL_SPACE[fill] + SLACK))
        count = placed.count()
        placed = placed.not_interacting(crowded.first_edges())
        dropped = count - placed.count()
        fill_shapes[fill] = placed
        target = layout.layer(*names[f"{fill}.filler"])
        top.shapes(target).insert(placed)
        share = placed.area() / die.area() * 100
        print(f"metal_fill: {fill}, {placed.count()} boxes, {placed.area() * dbu * dbu:.0f} um2, "
              f"{share:.2f}% of the die, {placed.area() / max(free, 1) * 100:.0f}% of the free area, "
              f"{dropped} dropped for spacing")

    # OUTPUT
    layout.write(args.output_gds)
    print(f"metal_fill: {args.output_gds}, {len(args.layers)} layers filled in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
