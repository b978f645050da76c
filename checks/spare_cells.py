import argparse
import os
import re
import sys

import numpy

SPARE_MIX = {
    "nand2_0": "sg13g2_nand2_1",
    "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1",
    "nor2_1": "sg13g2_nor2_1",
    "inv_0": "sg13g2_inv_1",
    "inv_1": "sg13g2_inv_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "xor2": "sg13g2_xor2_1",
    "mux2": "sg13g2_mux2_1",
    "buf4": "sg13g2_buf_4",
    "sdfrbp_0": "sg13g2_sdfrbp_1",
    "sdfrbp_1": "sg13g2_sdfrbp_1",
}
TIE_MASTERS = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
TIE_NAME = re.compile(r"(tielo|tiehi)(_\d+)?$")
SCAN_PORT = re.compile(r"scan_(in|out)(\[\d+\])?$|scan_en$")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
CLOCK_GATE = re.compile(r"sg13g2_.*gcp")
LATCH = re.compile(r"sg13g2_dl[hl]")
DISTANCE_LIMIT = 250.0


class CheckError(Exception):
    pass


def read_lef(path):
    macros = {}
    sites = {}
    macro = pin = site = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and pin is None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif site is not None and words[1] == site:
                    site = None
                elif macro is not None and words[1] in macros and macros[words[1]] is macro:
                    macro = None
    if not macros:
        raise CheckError(f"no cell in {path}")
    return macros, sites


# each statement of a section as one string
def statements(lines, end):
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(end):
            if text:
                raise CheckError(f"statement without ';' before {end}")
            return
        if not stripped:
            continue
        if not text and not stripped.startswith("-"):
            raise CheckError(f"unparsed line in section: {stripped[:80]}")
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise CheckError(f"no {end}")


# name, pins and use of each net, with its wiring skipped
def net_statements(lines):
    name = None
    connections = []
    use = "SIGNAL"
    wiring = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            if name is not None:
                raise CheckError("net without ';' before END NETS")
            return
        if not stripped:
            continue
        if name is None:
            if not stripped.startswith("- "):
                raise CheckError(f"unparsed line in NETS: {stripped[:80]}")
            words = stripped[2:].split(None, 1)
            name = words[0]
            rest = words[1] if len(words) > 1 else ""
            connections = []
            use = "SIGNAL"
            wiring = False
        else:
            rest = stripped
        if not wiring:
            head, plus, tail = rest.partition("+")
            connections.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            if plus:
                wiring = True
                rest = "+" + tail
        found = re.search(r"\+\s*USE\s+(\w+)", rest)
        if found:
            use = found.group(1)
        if rest.endswith(";"):
            yield name, connections, use
            name = None
    raise CheckError("no END NETS")


def read_def(path):
    design = {"rows": [], "components": {}, "nets": {}, "units": None, "name": None}
    declared = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                design["name"] = words[1]
            elif keyword == "UNITS":
                design["units"] = float(words[3])
            elif keyword == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy ;
                if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise CheckError(f"unparsed row: {line.strip()}")
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11]), int(words[12])))
            elif keyword == "COMPONENTS":
                declared["COMPONENTS"] = int(words[1])
                for text in statements(lines, "END COMPONENTS"):
                    found = re.match(r"-\s+(\S+)\s+(\S+)", text)
                    placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                    if not found:
                        raise CheckError(f"unparsed component: {text[:80]}")
                    status, x, y, orient = (placed.group(1), int(placed.group(2)), int(placed.group(3)),
                                            placed.group(4)) if placed else ("UNPLACED", 0, 0, "N")
                    design["components"][found.group(1)] = (found.group(2), status, x, y, orient)
            elif keyword == "NETS":
                declared["NETS"] = int(words[1])
                for name, connections, use in net_statements(lines):
                    design["nets"][name] = (connections, use)
    for section, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        if section not in declared:
            raise CheckError(f"no {section} section in {path}")
        if declared[section] != len(design[key]):
            raise CheckError(f"{section} declares {declared[section]}, {len(design[key])} parsed in {path}")
    if design["units"] is None or not design["rows"]:
        raise CheckError(f"no UNITS or no ROW in {path}")
    return design


# The used-spare list: INSTANCE MASTER NAME USE..., one spare a line, with # comments. NAME is the
# cell's name in the checked design, INSTANCE's unless a fix renamed it.
def read_used(path):
    used = {}
    names = set()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            found = SPARE_NAME.match(words[0])
            if len(words) < 4 or not found:
                raise CheckError(f"{path} line {number}: unparsed: {line.strip()[:80]}")
            instance, master, name = words[:3]
            cell = found.group(2)
            tie = TIE_NAME.match(cell)
            wanted = SPARE_MIX.get(cell) or (TIE_MASTERS[tie.group(1)] if tie else None)
            if master != wanted:
                raise CheckError(f"{path} line {number}: {instance} listed as {master}, expected {wanted}")
            if instance in used or name in names:
                raise CheckError(f"{path} line {number}: {instance} or {name} listed twice")
            used[instance] = (master, name, " ".join(words[3:]))
            names.add(name)
    return used


def planned_clusters(settings):
    with open(settings) as file:
        found = re.search(r"^\s*set\s+spare_clusters_min\s+(\d+)", file.read(), re.MULTILINE)
    if not found:
        raise CheckError(f"no spare_clusters_min in {settings}")
    return int(found.group(1))


def check(args):
    findings = []
    macros = {}
    sites = {}
    for path in args.lef:
        cells, cell_sites = read_lef(path)
        macros.update(cells)
        sites.update(cell_sites)
    for master in list(SPARE_MIX.values()) + list(TIE_MASTERS.values()):
        if master not in macros or macros[master]["size"] is None:
            raise CheckError(f"no cell {master} in {args.lef[0]}")
    design = read_def(args.def_file)
    level = design["name"]
    settings = args.settings or os.path.join("flow", level, "settings.tcl")
    planned = planned_clusters(settings)
    units = design["units"]
    components = design["components"]

    # USED SPARES
    used = read_used(args.used) if args.used else {}
    renamed = {}
    for instance, (master, name, use) in used.items():
        if name not in components:
            raise CheckError(f"{name}, listed as used, is not in {args.def_file}")
        if components[name][0] != master:
            raise CheckError(f"{name} is a {components[name][0]}, listed as {master}")
        if name != instance:
            if instance in components:
                raise CheckError(f"{instance} is listed as renamed to {name}, but is still in {args.def_file}")
            renamed[name] = instance
    used_names = {name for master, name, use in used.values()}

    def unused_spare(instance):
        return instance.startswith("spare_") and instance not in used_names

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        master = components[instance][0] if instance in components else None
        return macros.get(master, {"pins": {}})["pins"].get(pin)

    # CLUSTERS BY NAME
    clusters = {}
    for name, (master, status, x, y, orient) in components.items():
        spare = renamed.get(name, name)
        if not spare.startswith("spare_"):
            continue
        found = SPARE_NAME.match(spare)
        if not found:
            findings.append(f"{name}: unknown spare name")
            continue
        cluster, cell = int(found.group(1)), found.group(2)
        tie = TIE_NAME.match(cell)
        if cell in SPARE_MIX:
            wanted = SPARE_MIX[cell]
        elif tie:
            wanted = TIE_MASTERS[tie.group(1)]
        else:
            findings.append(f"{name}: unknown spare name")
            continue
        if master != wanted:
            findings.append(f"{name}: master {master}, expected {wanted}")
        if status != "FIXED":
            findings.append(f"{name}: {status}, expected FIXED")
        clusters.setdefault(cluster, {})[name] = cell
    if not clusters:
        raise CheckError(f"no spare cluster in {args.def_file}")
    if len(clusters) < planned:
        findings.append(f"{len(clusters)} clusters, {planned} planned")
    for cluster, cells in sorted(clusters.items()):
        present = set(cells.values())
        for cell in SPARE_MIX:
            if cell not in present:
                findings.append(f"cluster {cluster}: no spare_{cluster}_{cell}")
        for tie in TIE_MASTERS:
            if not any(TIE_NAME.match(cell).group(1) == tie for cell in present if TIE_NAME.match(cell)):
                findings.append(f"cluster {cluster}: no spare_{cluster}_{tie}")

    # SIZE AND PLACE
    area = 0.0
    centres = []
    for cluster, cells in sorted(clusters.items()):
        boxes = []
        for name in cells:
            master, status, x, y, orient = components[name]
            if master not in macros or macros[master]["size"] is None:
                continue
            width, height = macros[master]["size"]
            area += width * height
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x / units, y / units, x / units + width, y / units + height))
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
        print(f"cluster {cluster}: {len(cells)} cells, centre ({centres[-1][0]:.2f}, {centres[-1][1]:.2f}) um")
    spare_count = sum(len(cells) for cells in clusters.values())
    print(f"spares {level}: {len(clusters)} clusters, {spare_count} cells, {area:.1f} um2")

    # SITE DISTANCE
    # Every site centre of every row against the nearest of the points, a row at a time: the
    # farthest site, the sites beyond the limit and the sites counted.
    def farthest_site(points):
        point_x = numpy.array([point[0] for point in points])
        point_y = numpy.array([point[1] for point in points])
        worst = (-1.0, 0.0, 0.0)
        far_sites = 0
        site_count = 0
        for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
            if site not in sites:
                raise CheckError(f"site {site} not in {' '.join(args.lef)}")
            site_width, site_height = sites[site]
            xs = (x + step_x * numpy.arange(count_x)) / units + site_width / 2
            for j in range(count_y):
                row_y = (y + step_y * j) / units + site_height / 2
                distance = numpy.abs(xs[:, None] - point_x[None, :]) + numpy.abs(row_y - point_y)[None, :]
                nearest = distance.min(axis=1)
                index = int(nearest.argmax())
                if nearest[index] > worst[0]:
                    worst = (float(nearest[index]), float(xs[index]), row_y)
                far_sites += int((nearest > DISTANCE_LIMIT).sum())
                site_count += count_x
        return worst, far_sites, site_count

    worst, far_sites, site_count = farthest_site(centres)
    print(f"sites {level}: {site_count} in {len(design['rows'])} rows, worst {worst[0]:.2f} um from a cluster "
          f"centre at ({worst[1]:.2f}, {worst[2]:.2f}) um, limit {DISTANCE_LIMIT:.0f} um")
    if far_sites:
        findings.append(f"{far_sites} sites farther than {DISTANCE_LIMIT:.0f} um from a cluster centre, "
                        f"worst {worst[0]:.2f} um at ({worst[1]:.2f}, {worst[2]:.2f}) um")

    # CONNECTIVITY
    pins_of = {}
    for net, (connections, use) in design["nets"].items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net

    def is_clock_pin(instance, pin):
        master = components[instance][0]
        if not master.startswith("sg13g2_"):
            return re.search(r"clk", pin, re.IGNORECASE) is not None
        return pin == "CLK" or (LATCH.match(master) is not None and pin in ("GATE", "GATE_N"))

    # clock and scan nets, traced back from their sinks through repeaters and clock gates
    def trace_back(seeds):
        found = set(seeds)
        work = list(seeds)
        while work:
            net = work.pop()
            for instance, pin in design["nets"][net][0]:
                if direction(instance, pin) != "OUTPUT":
                    continue
                master = components[instance][0]
                source = "A" if REPEATER.match(master) else "CLK" if CLOCK_GATE.match(master) else None
                upstream = pins_of.get(instance, {}).get(source)
                if upstream and upstream not in found:
                    found.add(upstream)
                    work.append(upstream)
        return found

    # the cells that drive a net, seen through buffers and inverters
    def root_drivers(net):
        drivers = []
        seen = {net}
        work = [net]
        while work:
            for instance, pin in design["nets"][work.pop()][0]:
                if direction(instance, pin) not in ("OUTPUT", "PORT", None):
                    continue
                upstream = None
                if instance != "PIN" and REPEATER.match(components[instance][0]):
                    upstream = pins_of.get(instance, {}).get("A")
                if upstream is None:
                    drivers.append(instance)
                elif upstream not in seen:
                    seen.add(upstream)
                    work.append(upstream)
        return drivers

    def ties_of(net):
        return [instance for instance in root_drivers(net)
                if instance != "PIN" and components[instance][0] in TIE_MASTERS.values()]

    # The registers' own clock network leaves out the used spares, which must be clocked from it. A
    # used spare still on a tie is found below and makes no clock or scan net of its tie.
    clock_seeds = set()
    register_clock_seeds = set()
    scan_seeds = set()
    for net, (connections, use) in design["nets"].items():
        if use == "CLOCK":
            clock_seeds.add(net)
        for instance, pin in connections:
            if instance == "PIN":
                if SCAN_PORT.match(pin):
                    scan_seeds.add(net)
                elif use == "CLOCK":
                    register_clock_seeds.add(net)
                continue
            if unused_spare(instance) or instance not in components:
                continue
            if instance in used_names and ties_of(net):
                continue
            master = components[instance][0]
            if is_clock_pin(instance, pin):
                clock_seeds.add(net)
                if instance not in used_names:
                    register_clock_seeds.add(net)
            elif pin in ("SCD", "SCE") and master.startswith("sg13g2_sdf"):
                scan_seeds.add(net)
            elif not master.startswith("sg13g2_") and SCAN_PORT.match(pin):
                scan_seeds.add(net)
    clock_nets = trace_back(clock_seeds)
    scan_nets = trace_back(scan_seeds)
    register_clock_nets = trace_back(register_clock_seeds)

    def cluster_of(instance):
        found = SPARE_NAME.match(instance)
        return int(found.group(1)) if found else None

    # USED SPARE PINS
    # A used spare is judged as the functional cell that it now is.
    def used_misses(name, pins, connected):
        misses = []
        loaded = False
        for pin, pin_direction in sorted(pins.items()):
            net = connected.get(pin)
            if pin_direction == "INPUT" and net is None:
                misses.append(f"{name} {pin}: used, but unconnected")
            elif pin_direction == "INPUT":
                ties = ties_of(net)
                if not root_drivers(net):
                    misses.append(f"{name} {pin}: used, but on net {net} without a driver")
                elif ties:
                    misses.append(f"{name} {pin}: used, but on net {net} tied by {ties[0]}")
            elif pin_direction == "OUTPUT" and net is not None:
                loaded = loaded or any(connection != (name, pin) for connection in design["nets"][net][0])
        if not loaded:
            misses.append(f"{name}: used, but no output loaded")
        if "CLK" in pins:
            clock = connected.get("CLK")
            if clock is None or not trace_back({clock}) & register_clock_nets:
                misses.append(f"{name} CLK: used, but not clocked (net {clock})")
        return misses

    # SPARE PINS
    for cluster, cells in sorted(clusters.items()):
        for name, cell in sorted(cells.items()):
            master = components[name][0]
            pins = macros.get(master, {"pins": {}})["pins"]
            connected = pins_of.get(name, {})
            if name in used_names:
                findings.extend(used_misses(name, pins, connected))
                continue
            for pin, pin_direction in sorted(pins.items()):
                net = connected.get(pin)
                if pin_direction not in ("INPUT", "OUTPUT"):
                    continue
                if net in clock_nets:
                    findings.append(f"{name} {pin}: on clock net {net}")
                if net in scan_nets:
                    findings.append(f"{name} {pin}: on scan net {net}")
                others = [(instance, other) for instance, other in design["nets"][net][0]
                          if (instance, other) != (name, pin)] if net else []
                if pin_direction == "INPUT" and net is None:
                    findings.append(f"{name} {pin}: unconnected, not on a tie cell of cluster {cluster}")
                elif pin_direction == "INPUT":
                    drivers = [(instance, other) for instance, other in others
                               if direction(instance, other) in ("OUTPUT", "PORT", None)]
                    tie = len(drivers) == 1 and cluster_of(drivers[0][0]) == cluster and \
                        TIE_NAME.match(clusters[cluster].get(drivers[0][0], ""))
                    if not tie:
                        source = ", ".join(f"{instance} {other}" for instance, other in drivers[:3]) or "nothing"
                        if len(drivers) > 3:
                            source += f" and {len(drivers) - 3} more"
                        findings.append(f"{name} {pin}: on net {net}, driven by {source}, not a tie cell of "
                                        f"cluster {cluster}")
                    elif master == SPARE_MIX["sdfrbp_0"] and components[drivers[0][0]][0] != TIE_MASTERS["tielo"]:
                        findings.append(f"{name} {pin}: tied high, where a spare flip-flop is held low")
                elif TIE_NAME.match(cell):
                    foreign = [f"{instance} {other}" for instance, other in others
                               if cluster_of(instance) != cluster or TIE_NAME.match(clusters[cluster].get(instance, "tielo"))
                               or direction(instance, other) != "INPUT" or instance in used_names]
                    if foreign:
                        findings.append(f"{name} {pin}: net {net} reaches {', '.join(foreign[:4])}, not only "
                                        f"spare inputs of cluster {cluster}")
                elif others:
                    findings.append(f"{name} {pin}: drives net {net} with {len(others)} more pins")

    # WHAT IS LEFT
    # Reported, not judged: the clusters that no fix has touched, and the farthest site from an
    # unused spare flip-flop.
    if args.used:
        touched = sorted(cluster for cluster, cells in clusters.items() if used_names & set(cells))
        where = f"used spares in cluster{'s' if len(touched) > 1 else ''} {', '.join(map(str, touched))}" \
            if touched else "no spare used"
        print(f"whole {level}: {len(clusters) - len(touched)} of {len(clusters)} clusters left whole, {where}")
        flops = []
        for cells in clusters.values():
            for name, cell in cells.items():
                if SPARE_MIX.get(cell) != SPARE_MIX["sdfrbp_0"] or name in used_names:
                    continue
                master, status, x, y, orient = components[name]
                width, height = macros[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                flops.append((x / units + width / 2, y / units + height / 2))
        if flops:
            reach = farthest_site(flops)[0]
            print(f"reach {level}: every site within {reach[0]:.2f} um of one of {len(flops)} unused spare "
                  f"flip-flops, farthest at ({reach[1]:.2f}, {reach[2]:.2f}) um")
        else:
            print(f"reach {level}: no unused spare flip-flop left")

    for finding in findings:
        print(f"miss: {finding}")
    verdict = "FAIL" if findings else "PASS"
    listed = f", {len(used)} used" if args.used else ""
    print(f"SPARES {level}: {len(clusters)} clusters of {planned} planned{listed}, worst site {worst[0]:.2f} um, "
          f"{len(findings)} findings {verdict}")
    return 1 if findings else 0


# The list alone, INSTANCE MASTER NAME a line, for the checks that run in the layout tool
def show_used(path):
    try:
        used = read_used(path)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"cannot read the used spares: {error}")
        return 1
    for instance, (master, name, use) in used.items():
        print(instance, master, name)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", help="the level's DEF")
    parser.add_argument("--lef", nargs="+", default=[os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")],
                        help="the kit's cell LEF, then the LEFs of the level's macros")
    parser.add_argument("--settings", help="the level's flow settings, by default flow/DESIGN/settings.tcl")
    parser.add_argument("--used", help="the used-spare list, whose spares are judged as functional cells")
    parser.add_argument("--show-used", metavar="LIST", help="print the used-spare list as read, and stop")
    args = parser.parse_args()
    if args.show_used:
        return show_used(args.show_used)
    if args.def_file is None:
        parser.error("a DEF is needed")
    try:
        return check(args)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"SPARES {args.def_file}: cannot check, {error} FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
