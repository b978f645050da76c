#!/usr/bin/env python3
"""Print sign-off's [power] sources: both ends of each TopMetal2 strap of a routed top's DEF."""
import re
import sys


def strap_ends(def_text, net, layer, edge_inset):
    start = def_text.index("SPECIALNETS")
    section = def_text[start:def_text.index("END SPECIALNETS")]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    match = re.search(r"^\s*- " + re.escape(net) + r"\b(.*?);\s*$", section, re.S | re.M)
    if not match:
        raise SystemExit(f"no special net {net}")
    ends = set()
    pattern = layer + r" \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)"
    for x1, y1, x2, y2 in re.findall(pattern, match.group(1)):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if y1 != y2:
            continue
        west, east = sorted((int(x1), int(x2)))
        ends.add((round(west / units + edge_inset, 3), round(int(y1) / units, 3)))
        ends.add((round(east / units - edge_inset, 3), round(int(y1) / units, 3)))
    if not ends:
        raise SystemExit(f"no {layer} stripes on {net}")
    return sorted(ends)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: power_sources.py ROUTED.def")
    def_text = open(sys.argv[1]).read()
    for net in ("VDD", "VSS"):
        points = strap_ends(def_text, net, "TopMetal2", 2.0)
        rows = ", ".join(f'["TopMetal2", {x}, {y}]' for x, y in points)
        print(f"sources.{net} = [{rows}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
