import argparse
import sys
from pathlib import Path

import klayout.db as db

from gds_one_change import layer_numbers

SITE = 480
ROW = 3780
WIRE = 200
BRANCH_WIDTH = 20 * SITE
BRANCH_HEIGHT = 2 * ROW
BRANCH_PITCH = BRANCH_WIDTH + 5 * SITE
TOP_WIDTH = 3 * BRANCH_PITCH + BRANCH_WIDTH
TOP_HEIGHT = BRANCH_HEIGHT + ROW

# CELLS
# Outlines of our own on the kit's layers. They are far simpler than the kit's cells, but each
# draws the layers that the checks compare, so a moved instance changes Activ and Metal1 alike.
CELLS = {
    "sg13g2_fill_1": [
        ("Metal1.drawing", (0, -150, SITE, 150)),
        ("Metal1.drawing", (0, ROW - 150, SITE, ROW + 150)),
    ],
    "sg13g2_inv_1": [
        ("NWell.drawing", (-150, 1900, 2 * SITE + 150, ROW + 150)),
        ("Activ.drawing", (150, 300, 810, 1300)),
        ("Activ.drawing", (150, 2200, 810, 3400)),
        ("GatPoly.drawing", (430, 150, 530, 3600)),
        ("Cont.drawing", (230, 700, 390, 860)),
        ("Cont.drawing", (230, 2700, 390, 2860)),
        ("Metal1.drawing", (0, -150, 2 * SITE, 150)),
        ("Metal1.drawing", (0, ROW - 150, 2 * SITE, ROW + 150)),
        ("Metal1.drawing", (600, 700, 800, 3000)),
        ("Metal1.pin", (600, 700, 800, 3000)),
    ],
}
VIAS = {f"Via{level}_YX": [
    (f"Metal{level}.drawing", (-100, -240, 100, 240)),
    (f"Via{level}.drawing", (-95, -95, 95, 95)),
    (f"Metal{level + 1}.drawing", (-240, -100, 240, 100)),
] for level in range(1, 5)}

# BRANCH
# Components are NAME CELL X Y ORIENTATION STATUS. A net's route is its segments and vias, each
# via named by its cut layer and placed where the wire leaves the layer below.
BRANCH_COMPONENTS = [
    ("FILLER_0_0", "sg13g2_fill_1", 0, 0, "N", "PLACED"),
    ("_101_", "sg13g2_inv_1", SITE, 0, "N", "PLACED"),
    ("_102_", "sg13g2_inv_1", 12 * SITE, ROW, "FS", "PLACED"),
    ("_103_", "sg13g2_inv_1", 16 * SITE, 0, "N", "PLACED"),
    ("FILLER_1_19", "sg13g2_fill_1", 19 * SITE, ROW, "FS", "PLACED"),
]
BRANCH_NETS = {
    ("_001_", "( _101_ Y ) ( _102_ A )"): [
        ("Metal2", (1180, 1500), (1180, 5300)),
        ("Metal3", (1180, 5300), (5280, 5300)),
        ("Metal4", (5280, 5300), (5280, 2100)),
        ("Metal5", (5280, 2100), (6240, 2100)),
        ("Metal4", (6240, 2100), (6240, 5900)),
        ("Metal3", (6240, 5900), (6460, 5900)),
        ("Metal2", (6460, 5900), (6460, 5500)),
        ("Via1_YX", (1180, 1500)),
        ("Via2_YX", (1180, 5300)),
        ("Via3_YX", (5280, 5300)),
        ("Via4_YX", (5280, 2100)),
        ("Via4_YX", (6240, 2100)),
        ("Via3_YX", (6240, 5900)),
        ("Via2_YX", (6460, 5900)),
        ("Via1_YX", (6460, 5500)),
    ],
    ("_002_", "( _102_ Y ) ( _103_ A )"): [
        ("Metal2", (6460, 2000), (6460, 1200)),
        ("Metal3", (6460, 1200), (8380, 1200)),
        ("Metal2", (8380, 1200), (8380, 1500)),
        ("Via1_YX", (6460, 2000)),
        ("Via2_YX", (6460, 1200)),
        ("Via2_YX", (8380, 1200)),
        ("Via1_YX", (8380, 1500)),
    ],
}
BRANCH_STRIPES = [("VDD", "Metal5", 1600, (4800, 0), (4800, BRANCH_HEIGHT))]

# TOP
TOP_COMPONENTS = [
    (f"u_branch{index}", "che_branch", index * BRANCH_PITCH, 0, "N", "FIXED") for index in range(4)
] + [
    ("FILLER_0_0", "sg13g2_fill_1", 0, BRANCH_HEIGHT, "N", "PLACED"),
    ("_201_", "sg13g2_inv_1", 2 * SITE, BRANCH_HEIGHT, "N", "PLACED"),
    ("_202_", "sg13g2_inv_1", 60 * SITE, BRANCH_HEIGHT, "N", "PLACED"),
]
TOP_NETS = {
    ("_001_", "( _201_ Y ) ( _202_ A )"): [
        ("Metal2", (1660, 9000), (1660, 10100)),
        ("Metal3", (1660, 10100), (29500, 10100)),
        ("Metal2", (29500, 10100), (29500, 9000)),
        ("Via1_YX", (1660, 9000)),
        ("Via2_YX", (1660, 10100)),
        ("Via2_YX", (29500, 10100)),
        ("Via1_YX", (29500, 9000)),
    ],
}
TOP_STRIPES = [("VDD", "TopMetal2", 4000, (0, BRANCH_HEIGHT + ROW // 2), (TOP_WIDTH, BRANCH_HEIGHT + ROW // 2))]


# DEF
def point(previous, current):
    x = "*" if previous and previous[0] == current[0] else current[0]
    y = "*" if previous and previous[1] == current[1] else current[1]
    return f"( {x} {y} )"


def route_lines(route):
    lines = []
    for item in route:
        if item[0].startswith("Via"):
            lower = "Metal" + item[0][3]
            lines.append(f"NEW {lower} ( {item[1][0]} {item[1][1]} ) {item[0]}")
        else:
            layer, start, end = item
            lines.append(f"NEW {layer} ( {start[0]} {start[1]} ) {point(start, end)}")
    lines[0] = "+ ROUTED" + lines[0][3:]
    return lines


def write_def(path, design, size, rows, components, nets, stripes):
    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
            "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {size[0]} {size[1]} ) ;"]
    for index, (y, orientation, count) in enumerate(rows):
        text.append(f"ROW ROW_{index} CoreSite 0 {y} {orientation} DO {count} BY 1 STEP {SITE} 0 ;")

    text.append(f"COMPONENTS {len(components)} ;")
    for name, cell, x, y, orientation, status in components:
        source = " + SOURCE DIST" if "fill" in cell else ""
        text.append(f"    - {name} {cell}{source} + {status} ( {x} {y} ) {orientation} ;")
    text.append("END COMPONENTS")

    text.append(f"SPECIALNETS {len(stripes)} ;")
    for net, layer, width, start, end in stripes:
        text.append(f"    - {net} ( * {net} ) + USE POWER")
        text.append(f"      + ROUTED {layer} {width} + SHAPE STRIPE ( {start[0]} {start[1]} ) {point(start, end)} ;")
    text.append("END SPECIALNETS")

    text.append(f"NETS {len(nets)} ;")
    for (net, pins), route in nets.items():
        text.append(f"    - {net} {pins} + USE SIGNAL")
        text.extend("      " + line for line in route_lines(route))
        text[-1] += " ;"
    text.append("END NETS")
    text.append("END DESIGN")
    Path(path).write_text("\n".join(text) + "\n")


# GDS
# Every cell row is one ROW tall, so a cell flipped about its row (FS) sits on the row's top edge.
def placement(cell, x, y, orientation):
    if orientation == "FS":
        return db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.M0, x, y + ROW))
    return db.CellInstArray(cell.cell_index(), db.Trans(x, y))


def draw_routes(layout, cell, layers, nets, stripes):
    for route in nets.values():
        for item in route:
            if item[0].startswith("Via"):
                via = layout.cell(f"VIA_{item[0]}")
                cell.insert(db.CellInstArray(via.cell_index(), db.Trans(*item[1])))
                continue
            layer, start, end = item
            wire = db.Path([db.Point(*start), db.Point(*end)], WIRE, WIRE // 2, WIRE // 2)
            cell.shapes(layers[layer + ".drawing"]).insert(wire)
    for _, layer, width, start, end in stripes:
        stripe = db.Path([db.Point(*start), db.Point(*end)], width)
        cell.shapes(layers[layer + ".drawing"]).insert(stripe)


def write_gds(path, layer_names):
    layout = db.Layout()
    layout.dbu = 0.001
    names = {name for shapes in list(CELLS.values()) + list(VIAS.values()) for name, _ in shapes}
    names |= {f"{stripe[1]}.drawing" for stripe in BRANCH_STRIPES + TOP_STRIPES}
    layers = {name: layout.layer(*layer_numbers(layer_names, name)) for name in sorted(names)}

    # Library cells and vias
    for name, shapes in list(CELLS.items()) + [(f"VIA_{via}", shapes) for via, shapes in VIAS.items()]:
        cell = layout.create_cell(name)
        for layer, box in shapes:
            cell.shapes(layers[layer]).insert(db.Box(*box))

    # Partition and top
    branch = layout.create_cell("che_branch")
    top = layout.create_cell("che_top")
    for cell, components, nets, stripes in ((branch, BRANCH_COMPONENTS, BRANCH_NETS, BRANCH_STRIPES),
                                            (top, TOP_COMPONENTS, TOP_NETS, TOP_STRIPES)):
        for _, master, x, y, orientation, _ in components:
            cell.insert(placement(layout.cell(master), x, y, orientation))
        draw_routes(layout, cell, layers, nets, stripes)
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--layer-names", required=True, help="the kit's layer properties (.lyp)")
    args = parser.parse_args()

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_def(folder / "che_branch.def", "che_branch", (BRANCH_WIDTH, BRANCH_HEIGHT),
              [(0, "N", 20), (ROW, "FS", 20)], BRANCH_COMPONENTS, BRANCH_NETS, BRANCH_STRIPES)
    write_def(folder / "che_top.def", "che_top", (TOP_WIDTH, TOP_HEIGHT),
              [(BRANCH_HEIGHT, "N", TOP_WIDTH // SITE)], TOP_COMPONENTS, TOP_NETS, TOP_STRIPES)
    write_gds(folder / "che_top.gds", args.layer_names)
    print(f"wrote che_branch.def, che_top.def and che_top.gds in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
