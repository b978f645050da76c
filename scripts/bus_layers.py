import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate|dlygate4sd\d?)_")
IGNORED_CELLS = re.compile(r"^sg13g2_(antennanp|fill|decap)")


def read_def(path):
    """Masters by instance, pins by net and wire length by net and layer."""
    masters = {}
    pins = defaultdict(list)
    wires = defaultdict(lambda: defaultdict(float))
    units = 1000.0
    section = None
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
            units = float(tokens[3])
            continue
        # A section's END has no semicolon, so it opens the statement that follows it.
        while tokens[:1] == ["END"] or tokens[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"], ["PINS"], ["VIAS"]):
            section = None if tokens[0] == "END" else tokens[0]
            tokens = tokens[2:]
        if not tokens or tokens[0] != "-":
            continue
        if section == "COMPONENTS":
            masters[tokens[1]] = tokens[2]
        elif section == "NETS":
            read_net(tokens, pins, wires, units)
    return masters, pins, wires


def read_net(tokens, pins, wires, units):
    name = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        pins[name].append((tokens[index + 1], tokens[index + 2]))
        index += 4
    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            point = None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            if point is not None and layer is not None:
                wires[name][layer] += (abs(x - point[0]) + abs(y - point[1])) / units
            point = (x, y)
            index = end + 1
        elif token == "RECT":
            index += 6
        elif token == "VIRTUAL":
            index += 4
        elif token == "+":
            layer = None
            point = None
            index += 1
        elif layer is not None and point is not None:
            layer = via_exit(token, layer)
            index += 1
        else:
            index += 1


def via_exit(via, layer):
    """The layer that a path continues on after a via, from the via's name."""
    match = re.match(r"(?i)(top)?via(\d)", via)
    if not match or layer not in LAYERS:
        return layer
    lower = int(match.group(2)) - 1 + (5 if match.group(1) else 0)
    pair = LAYERS[lower:lower + 2]
    return pair[1] if layer == pair[0] else pair[0]


class Design:
    def __init__(self, masters, pins, wires):
        self.masters = masters
        self.wires = wires
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in pins.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    continue
                master = masters.get(inst, "")
                if IGNORED_CELLS.match(master):
                    continue
                if pin in OUTPUT_PINS or (not master.startswith("sg13g2_") and pin.startswith(("out_", "scan_out"))):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def passes(self, inst):
        return bool(PASS_CELLS.match(self.masters.get(inst, "")))

    def backward(self, net, found):
        """Nets from a sink back through buffers and inverters to the register or gate that drives it."""
        found.add(net)
        inst, _ = self.driver.get(net, (None, None))
        if inst is not None and self.passes(inst):
            upstream = self.net_of.get((inst, "A"))
            if upstream is not None and upstream not in found:
                self.backward(upstream, found)

    def forward(self, net, found):
        """Nets from a register output through buffers and inverters to the next cells."""
        found.add(net)
        for inst, _ in self.loads[net]:
            if self.passes(inst):
                for pin in ("X", "Y"):
                    downstream = self.net_of.get((inst, pin))
                    if downstream is not None and downstream not in found:
                        self.forward(downstream, found)


def matching(names, pattern):
    expression = re.compile(pattern)
    return sorted(name for name in names if expression.match(name.replace("\\", "")))


def hops(design):
    """Each hop of each long bus: (bus, from, to, nets)."""
    flops = [inst for inst, master in design.masters.items() if master.startswith("sg13g2_sdf")]
    result = []
    for branch in range(4):
        stations = [f"u_in_station{branch}_{k}" for k in range(branch)]
        start = "west port"
        for station in stations + [f"u_branch{branch}"]:
            if station.startswith("u_branch"):
                sinks = [(station, pin) for (inst, pin) in design.net_of if inst == station and pin.startswith("in_")]
            else:
                sinks = [(inst, "D") for inst in matching(flops, re.escape(station) + r"\.")]
            nets = set()
            for sink in sinks:
                if sink in design.net_of:
                    design.backward(design.net_of[sink], nets)
            result.append((f"in {branch}", start, station, len(sinks), nets))
            start = station
    for branch in range(4):
        sources = matching(flops, rf"u_product{branch}\.(product_valid|reliability|numerator_i|numerator_q|denominator)")
        start = f"u_product{branch}"
        for station in [f"u_out_station{branch}_{k}" for k in range(branch + 1, 4)] + ["east end"]:
            nets = set()
            for inst in sources:
                net = design.net_of.get((inst, "Q"))
                if net is not None:
                    design.forward(net, nets)
            result.append((f"out {branch}", start, station, len(sources), nets))
            sources = matching(flops, re.escape(station) + r"\.")
            start = station
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    design = Design(*read_def(args.def_file))

    print(f"{'bus':6} {'from':16} {'to':16} {'bits':>4} {'nets':>5} "
          + " ".join(f"{layer:>9}" for layer in LAYERS[1:6]) + "  share (%)")
    failures = 0
    for bus, start, end, bits, nets in hops(design):
        length = defaultdict(float)
        for net in nets:
            for layer, value in design.wires[net].items():
                length[layer] += value
        total = sum(length.values())
        if bits == 0 or total == 0:
            failures += 1
        shares = ", ".join(f"{layer} {100 * length[layer] / total:.0f}" for layer in LAYERS if total and length[layer] >= 0.05 * total)
        print(f"{bus:6} {start:16} {end:16} {bits:4d} {len(nets):5d} "
              + " ".join(f"{length[layer]:9.0f}" for layer in LAYERS[1:6]) + f"  {shares}")

    # STATIONS AND FEEDTHROUGHS
    # Every branch has the same number of stations on its in and out buses together. A feedthrough
    # would be a bus net driven from a partition's pin other than at the start of its hop. Shared
    # controls of the west port that also load partition 0 are fan-out, not feedthroughs.
    print()
    print(f"{'branch':6} {'in stations':>11} {'out stations':>12} {'total':>5} {'feedthroughs':>12}")
    totals = set()
    table = hops(design)
    for branch in range(4):
        in_stations = sum(1 for bus, start, end, *_ in table if bus == f"in {branch}" and end.startswith("u_in_station"))
        out_stations = sum(1 for bus, start, end, *_ in table if bus == f"out {branch}" and end.startswith("u_out_station"))
        through = 0
        for bus, start, end, bits, nets in table:
            if not bus.endswith(f" {branch}"):
                continue
            for net in nets:
                inst, pin = design.driver.get(net, (None, None))
                if inst and design.masters.get(inst) == "che_branch" and inst != start:
                    through += 1
        totals.add(in_stations + out_stations)
        failures += through
        print(f"{branch:6d} {in_stations:11d} {out_stations:12d} {in_stations + out_stations:5d} {through:12d}")
    if len(totals) != 1:
        failures += 1
        print("bus_layers: the branches have different station counts")
    if failures:
        sys.exit(f"bus_layers: {failures} hops without sinks or wires, feedthroughs or unequal stations in {args.def_file}")


if __name__ == "__main__":
    main()
