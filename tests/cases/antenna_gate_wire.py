import sys

import klayout.db as db

# LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

# The gate (0.13 by 0.74 um) has no diode and no driver on its net, so the wire gives it a
# cumulative metal ratio of about 210 after Metal1 and 620 after Metal2, against the limit of 200.
METAL1_LENGTH = 100.0
METAL2_LENGTH = 200.0
WIRE_WIDTH = 0.2


def main():
    gds_file, cell_name = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(cell_name)

    def draw(layer, left, bottom, right, top):
        cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))

    # TRANSISTOR
    draw(ACTIV, 0.0, 0.0, 0.8, 0.74)
    draw(GATPOLY, 0.335, -0.18, 0.465, 1.0)
    draw(GATPOLY, 0.24, 1.0, 0.56, 1.36)
    draw(CONT, 0.32, 1.10, 0.48, 1.26)

    # WIRE
    draw(METAL1, 0.25, 1.08, 0.55 + METAL1_LENGTH, 1.08 + WIRE_WIDTH)
    via_left = 0.3 + METAL1_LENGTH
    draw(VIA1, via_left, 1.085, via_left + 0.19, 1.275)
    draw(METAL2, via_left - 0.05, 1.08, via_left + METAL2_LENGTH, 1.08 + WIRE_WIDTH)

    layout.write(gds_file)
    print(f"gate_wire: {cell_name} written to {gds_file}")


if __name__ == "__main__":
    main()
