import argparse
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KINDS = ("def", "gds")
INSTANCES = "instances"
VIA_PREFIX = "VIA_"
DIGEST = re.compile(r"[0-9a-f]{64}$")


class ChecksumError(Exception):
    pass


READ_ERRORS = (ChecksumError, OSError, RuntimeError, ValueError, ElementTree.ParseError)


# DEF
# The whole file is hashed, since the router writes no date into it.
def def_design(path):
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if len(words) >= 2 and words[0] == "DESIGN":
                return words[1]
            if words[:1] == ["COMPONENTS"]:
                break
    raise ChecksumError(f"{path}: no DESIGN statement")


def def_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as def_file:
        for block in iter(lambda: def_file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def def_entries(paths):
    entries = {}
    sources = {}
    for path in paths:
        key = ("def", def_design(path))
        if key in entries:
            raise ChecksumError(f"{path}: a second DEF of {key[1]}")
        entries[key] = def_digest(path)
        sources[key] = path
    return entries, sources


# GDS
def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0]
        numbers = source.split("/")
        if name and len(numbers) == 2 and all(number.isdigit() for number in numbers):
            names[(int(numbers[0]), int(numbers[1]))] = name
    if not names:
        raise ChecksumError(f"{path}: no layer names")
    return names


# Boxes, polygons and paths are compared as the polygon that they draw, so a box written as a
# boundary, or a polygon that starts at another point, is the same shape.
def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return f"text {text} f={text.font} {text.halign} {text.valign}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"polygon {shape.polygon}"
    return f"other {shape}"


def instance_key(array):
    trans = array.cplx_trans if array.is_complex() else array.trans
    key = f"{trans}"
    if array.is_regular_array():
        key += f" array {array.a} {array.b} {array.na} {array.nb}"
    return key


# A layer's digest takes each cell reachable from the top once, by name, with its own shapes on
# the layer and the places of every child that draws the layer somewhere below it. A moved or
# added instance therefore changes the layers that its cell draws and no other.
#
# The instances entry leaves out the vias. The DEF reader makes a cell VIA_* for each via of the
# routing, so every new wire adds via instances, and these must count on their own layers only.
def gds_digests(path, layer_names):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ChecksumError(f"{path}: {len(tops)} top cells, one expected")
    top = tops[0]
    cells = [layout.cell(index) for index in top.called_cells()] + [top]
    cells.sort(key=lambda cell: cell.name)
    seed = f"dbu {layout.dbu!r} top {top.name}\n".encode()
    layer_indexes = list(layout.layer_indexes())

    # PLACES
    # Instances of one child in one cell, as one digest of their sorted places and a count
    places = {}
    for cell in cells:
        groups = {}
        for instance in cell.each_inst():
            array = instance.cell_inst
            groups.setdefault(array.cell_index, []).append(array)
        places[cell.cell_index()] = {
            child: (hashlib.sha256("".join(key + "\n" for key in sorted(map(instance_key, arrays))).encode())
                    .hexdigest(), sum(array.size() for array in arrays))
            for child, arrays in groups.items()}

    # Shapes of each layer as placed, bottom up
    placed = {}
    for index in layout.each_cell_bottom_up():
        if index not in places:
            continue
        counts = [layout.cell(index).shapes(layer_index).size() for layer_index in layer_indexes]
        for child, (_, size) in places[index].items():
            counts = [count + size * below for count, below in zip(counts, placed[child])]
        placed[index] = counts

    layers = {}
    for position, layer_index in enumerate(layer_indexes):
        if not placed[top.cell_index()][position]:
            continue
        info = layout.get_info(layer_index)
        name = layer_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        if ("gds", name) in layers:
            raise ChecksumError(f"{path}: layer {name} read twice")
        digest = hashlib.sha256(seed)
        for cell in cells:
            shapes = cell.shapes(layer_index)
            keys = sorted(shape_key(shape) for shape in shapes.each()) if not shapes.is_empty() else []
            keys += sorted(f"place {layout.cell(child).name} {group}" for child, (group, _)
                           in places[cell.cell_index()].items() if placed[child][position])
            if keys:
                digest.update(f"cell {cell.name} {len(keys)}\n".encode())
                digest.update("".join(key + "\n" for key in keys).encode())
        layers[("gds", name)] = (digest.hexdigest(), placed[top.cell_index()][position])

    digest = hashlib.sha256(seed)
    count = 0
    for cell in cells:
        groups = [(layout.cell(child).name, group, size) for child, (group, size) in places[cell.cell_index()].items()]
        groups = [(name, group, size) for name, group, size in groups if not name.startswith(VIA_PREFIX)]
        keys = sorted(f"place {name} {group}" for name, group, _ in groups)
        count += sum(size for _, _, size in groups)
        digest.update(f"cell {cell.name} {len(keys)}\n".encode())
        digest.update("".join(key + "\n" for key in keys).encode())
    layers[("gds", INSTANCES)] = (digest.hexdigest(), count)
    return layers


# CHECKSUM FILE
def read_checksums(path):
    entries = {}
    with open(path) as checksum_file:
        for number, line in enumerate(checksum_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or words[0] not in KINDS or not DIGEST.match(words[2]):
                raise ChecksumError(f"{path} line {number} not understood: {line.strip()}")
            key = (words[0], words[1])
            if key in entries:
                raise ChecksumError(f"{path} line {number}: {words[0]} {words[1]} given twice")
            entries[key] = words[2]
    if not entries:
        raise ChecksumError(f"{path}: no entries")
    return entries


def entry_order(key):
    return (KINDS.index(key[0]), key[1] == INSTANCES, key[1])


def write_checksums(path, entries, sources):
    with open(path, "w") as checksum_file:
        checksum_file.write(f"# scripts/release_checksums.py write {' '.join(sources)}\n")
        for key in sorted(entries, key=entry_order):
            checksum_file.write(f"{key[0]} {key[1]} {entries[key]}\n")


# Every entry of the given kinds is compared both ways, so an entry that only one side holds is
# a difference as well.
def compare(committed, computed, kinds, sources=None):
    differences = 0
    keys = [key for key in set(committed) | set(computed) if key[0] in kinds]
    for key in sorted(keys, key=entry_order):
        label = f"{key[0]} {key[1]}"
        if sources and key in sources:
            label += f" ({sources[key]})"
        if key not in computed:
            print(f"{label} DIFFERENT, not in the files given")
        elif key not in committed:
            print(f"{label} DIFFERENT, not in the checksum file")
        elif committed[key] != computed[key]:
            print(f"{label} DIFFERENT")
        else:
            print(f"{label} same")
            continue
        differences += 1
    return len(keys), differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("checksums", help="checksum file to write or to compare with")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="DEF")
    parser.add_argument("--gds", help="merged top GDS, left out to check the DEFs alone")
    parser.add_argument("--layer-names", help="the kit's layer properties (.lyp)")
    args = parser.parse_args()
    if args.gds and not args.layer_names:
        parser.error("--gds needs --layer-names")
    if args.mode == "write" and not args.gds:
        parser.error("write needs --gds")

    start = time.time()
    try:
        committed = read_checksums(args.checksums) if args.mode == "check" else {}
        computed, sources = def_entries(args.defs)
        if args.gds:
            layers = gds_digests(args.gds, read_layer_names(args.layer_names))
            computed.update({key: digest for key, (digest, count) in layers.items()})
    except READ_ERRORS as error:
        print(f"CHECKSUMS cannot {args.mode}: {error} FAIL")
        return 1
    seconds = time.time() - start

    if args.mode == "write":
        write_checksums(args.checksums, computed, args.defs + [args.gds])
        print(f"CHECKSUMS {args.checksums}: {len(args.defs)} DEFs and {len(computed) - len(args.defs)} "
              f"GDS entries written in {seconds:.0f} s PASS")
        return 0

    kinds = KINDS if args.gds else ("def",)
    count, differences = compare(committed, computed, kinds, sources)
    scope = "DEFs and GDS" if args.gds else "DEFs alone, GDS not checked"
    verdict = "FAIL" if differences else "PASS"
    print(f"CHECKSUMS {args.checksums}: {count - differences} of {count} entries same ({scope}), "
          f"{seconds:.0f} s {verdict}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
