#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

FIGURES = [("power_mw", "total (mW)"), ("internal_power_mw", "internal (mW)"), ("switching_power_mw", "switching (mW)"),
           ("leakage_power_mw", "leakage (mW)"), ("clock_power_mw", "clock (mW)"), ("sequential_power_mw", "sequential (mW)"),
           ("combinational_power_mw", "combinational (mW)"), ("macro_power_mw", "macro (mW)"),
           ("workload_ns", "workload (ns)"), ("workload_energy_nj", "workload energy (nJ)")]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLIP_FLOP = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap|tie)")
REPAIR = re.compile(r"(input|output|fanout|load_slew|max_cap|max_length|wire|rebuffer|split|clone|hold|remap)\d+")
OWN_RUN = re.compile(r"each (\S+) counts with the ([0-9.eE+-]+) mW of its own run")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def off_by(value, reference, limit):
    return abs(value - reference) > limit * abs(reference)


def read_level(spec):
    """One sign-off output folder: its figures, its per-instance table and the hardened blocks that it counts."""
    name, _, folder = spec.partition("=")
    if not name or not folder:
        fail(f"'{spec}' is not LEVEL=DIR")
    report_path, table_path = Path(folder) / "report.json", Path(folder) / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            fail(f"{name}: no {path}")
    try:
        report = json.loads(report_path.read_text())
        power = report["checks"]["power"]
        figures = {key: float(report["figures"][key]) for key, _ in FIGURES}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{name}: {report_path} has no power check or figure {error}")
    # Sign-off adds each hardened block's own run to its macro row after writing the table, and says so only in a note.
    added = {match[1]: float(match[2]) for note in power.get("notes", []) if (match := OWN_RUN.search(note))}

    lines = table_path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{name}: {table_path} does not start with the columns {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise ValueError
            rows.append((fields[0].replace("\\", ""), fields[1], *(float(field) * 1e3 for field in fields[2:])))
        except ValueError:
            fail(f"{name}: {table_path} line {number} does not parse: {line[:100]!r}")
    if not rows:
        fail(f"{name}: {table_path} has no rows")
    for cell in added:
        if not any(row[1] == cell for row in rows):
            fail(f"{name}: the report counts {cell} with its own run, but the table has no instance of it")
    return {"name": name, "folder": folder, "figures": figures, "rows": rows, "added": added}


def resolve_added(levels, add_blocks=False):
    """Take each hardened block's own-run power from its level where that is given, since the note keeps four digits."""
    for level in levels.values():
        if add_blocks and not level["added"]:
            # A run of the power check alone counts each block at its timing view's power, which is none.
            for cell in levels:
                count = sum(1 for row in level["rows"] if row[1] == cell)
                if cell != level["name"] and count:
                    level["added"][cell] = levels[cell]["figures"]["power_mw"]
                    level["figures"]["power_mw"] += count * levels[cell]["figures"]["power_mw"]
                    print(f"``{level['name']}`` counts its {count} instances of ``{cell}`` with the "
                          f"{levels[cell]['figures']['power_mw']:.3f} mW of ``{cell}``'s run, added here.\n")
        for cell, noted in level["added"].items():
            if cell in levels:
                exact = levels[cell]["figures"]["power_mw"]
                if off_by(exact, noted, 0.001):
                    fail(f"{level['name']} counts each {cell} with {noted} mW, but {levels[cell]['folder']} has {exact:.4f} mW")
                level["added"][cell] = exact


def unit_of(level, name, cell, depth):
    if PHYSICAL.match(cell):
        return "physical-only cells"
    if CLOCK_GATE.match(cell) or name.startswith(("clkbuf_", "clkload")):
        return "clock tree"
    parts = name.split(".")
    if len(parts) > 1:
        return ".".join(parts[:min(depth, len(parts) - 1)])
    if not cell.startswith("sg13g2_"):
        return name
    if name.startswith("spare_"):
        return "spare cells"
    if REPAIR.fullmatch(name):
        return "buffers of the layout flow"
    if re.fullmatch(r"_\d+_", name):
        return "logic without hierarchy"
    return f"cells of {level['name']} itself"


def breakdown(level, depth, skip=()):
    """Per unit: flip-flops, their mW, other cells' mW, macros' mW, and the count of each macro cell that it holds."""
    units, left_out = {}, 0.0
    for name, cell, _, _, _, total in level["rows"]:
        if cell in skip:
            left_out += total + level["added"].get(cell, 0.0)
            continue
        unit = units.setdefault(unit_of(level, name, cell, depth), [0, 0.0, 0.0, 0.0, {}])
        if not cell.startswith("sg13g2_"):
            unit[3] += total + level["added"].get(cell, 0.0)
            unit[4][cell] = unit[4].get(cell, 0) + 1
        elif FLIP_FLOP.match(cell):
            unit[0] += 1
            unit[1] += total
        else:
            unit[2] += total
    table_total = sum(row[5] + level["added"].get(row[1], 0.0) for row in level["rows"]) - left_out
    unit_total = sum(sum(unit[1:4]) for unit in units.values())
    if off_by(unit_total, table_total, 0.001):
        fail(f"{level['name']}: the units add up to {unit_total:.4f} mW, the table to {table_total:.4f} mW")
    if off_by(unit_total, level["figures"]["power_mw"] - left_out, 0.01):
        fail(f"{level['name']}: the units add up to {unit_total:.4f} mW, report.json's power_mw is "
             f"{level['figures']['power_mw']:.4f} mW" + (f" less {left_out:.4f} mW of {', '.join(skip)}" if skip else ""))
    return units


def register_groups(level):
    groups = {}
    for name, cell, _, _, _, total in level["rows"]:
        if cell.startswith("sg13g2_") and FLIP_FLOP.match(cell):
            group = re.sub(r"\$_\w+$", "", name)
            while (shorter := re.sub(r"(\[\d+\]|_reg)$", "", group)) != group:
                group = shorter
            entry = groups.setdefault(group, [0, 0.0])
            entry[0] += 1
            entry[1] += total
    return groups


def table(header, rows):
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [header] + rows:
        print("\n".join(f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(row)))
    print()


def heading(text, underline):
    print(f"{text}\n{underline * len(text)}\n")


def unit_table(level, units):
    total = sum(unit[1] + unit[2] + unit[3] for unit in units.values())
    rows = [[f"``{key}``", unit[0], f"{unit[1]:.3f}", f"{unit[2]:.3f}", f"{unit[3]:.3f}", f"{unit[1] + unit[2] + unit[3]:.3f}",
             f"{100 * (unit[1] + unit[2] + unit[3]) / total:.1f}"] for key, unit in sorted(units.items(), key=lambda item: -sum(item[1][1:4]))]
    rows.append(["all", sum(unit[0] for unit in units.values()), *(f"{sum(unit[index] for unit in units.values()):.3f}" for index in (1, 2, 3)),
                 f"{total:.3f}", "100.0"])
    table(["unit", "flip-flops", "flip-flops (mW)", "other cells (mW)", "macros (mW)", "total (mW)", "share (%)"], rows)
    holders = {}
    for key, unit in sorted(units.items()):
        for cell, count in unit[4].items():
            holders.setdefault(cell, []).append(f"``{key}``" + (f" ({count})" if count > 1 else ""))
    for cell, keys in sorted(holders.items()):
        extra = f", each counted with the {level['added'][cell]:.3f} mW of its own run, which sign-off adds to the table's row" if cell in level["added"] else ""
        print(f"* Macro {cell} is in {', '.join(keys)}{extra}.")
    if "logic without hierarchy" in units:
        print("* ``logic without hierarchy`` is the logic that synthesis flattened (cells named ``_N_``), whose unit the names do not give.")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", metavar="LEVEL=DIR", help="sign-off output folders, e.g. che_branch=build/signoff/che_branch")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that make a unit")
    parser.add_argument("--before", action="append", default=[], metavar="LEVEL=DIR")
    parser.add_argument("--after", action="append", default=[], metavar="LEVEL=DIR")
    parser.add_argument("--add-blocks", action="store_true",
                        help="count the blocks of a run of the power check alone with their own levels' power")
    args = parser.parse_args()
    if bool(args.levels) == bool(args.before or args.after) or [spec.split("=")[0] for spec in args.before] != [spec.split("=")[0] for spec in args.after]:
        fail("give either LEVEL=DIR folders, or --before and --after folders for the same levels in the same order")

    # COMPARISON
    if args.before:
        before = {level["name"]: level for level in map(read_level, args.before)}
        after = {level["name"]: level for level in map(read_level, args.after)}
        resolve_added(before)
        resolve_added(after)
        heading("Power before and after", "=")
        for name in before:
            heading(name, "-")
            old, new = breakdown(before[name], args.depth), breakdown(after[name], args.depth)
            rows = []
            for key in sorted(old.keys() | new.keys(), key=lambda key: -sum(old.get(key, [0, 0, 0, 0])[1:4])):
                was, now = sum(old.get(key, [0, 0, 0, 0])[1:4]), sum(new.get(key, [0, 0, 0, 0])[1:4])
                rows.append([f"``{key}``", f"{was:.3f}", f"{now:.3f}", f"{now - was:+.3f}", f"{100 * (now - was) / was:+.1f}" if was else "new"])
            was, now = before[name]["figures"]["power_mw"], after[name]["figures"]["power_mw"]
            rows.append(["power_mw", f"{was:.3f}", f"{now:.3f}", f"{now - was:+.3f}", f"{100 * (now - was) / was:+.1f}"])
            table(["unit", "before (mW)", "after (mW)", "difference (mW)", "difference (%)"], rows)
        return

    levels = {level["name"]: level for level in map(read_level, args.levels)}
    resolve_added(levels, args.add_blocks)

    # FIGURES OF EACH LEVEL
    heading("Power by level and unit", "=")
    folders = ", ".join(f"``{name}`` ({level['folder']})" for name, level in levels.items())
    print(f"Sign-off's figures and per-instance power of {folders}.\n")
    rows = [[label] + [f"{level['figures'][key]:{'.3f' if key.endswith('_mw') else '.6g'}}" for level in levels.values()] for key, label in FIGURES]
    table(["figure"] + [f"``{name}``" for name in levels], rows)

    # UNITS OF EACH LEVEL
    units = {}
    for name, level in levels.items():
        heading(f"Units of {name}", "-")
        units[name] = breakdown(level, args.depth)
        unit_table(level, units[name])

    # CHIP TOTAL
    tops = [level for level in levels.values() if level["added"]]
    copies = {name: 1 for name in levels}
    for top in tops:
        heading(f"Chip total from {top['name']}", "-")
        print(f"The table of ``{top['name']}`` holds each hardened block as one macro row from its timing view. "
              "Sign-off adds the block's own run to that row, so the block's own table is not added again.\n")
        own = sum(row[5] for row in top["rows"] if row[1] not in top["added"])
        rows = [[f"``{top['name']}`` cells", "its own table, less the blocks' rows", f"{own:.3f}"]]
        for name, cell, _, _, _, total in top["rows"]:
            if cell in top["added"]:
                rows.append([f"``{name}``", f"row of the timing view, plus the run of ``{cell}``", f"{total:.3f} + {top['added'][cell]:.3f}"])
        chip = own + sum(row[5] + top["added"][row[1]] for row in top["rows"] if row[1] in top["added"])
        rows.append(["chip", f"report.json of ``{top['name']}``: {top['figures']['power_mw']:.3f}", f"{chip:.3f}"])
        table(["part", "counted from", "mW"], rows)
        given = {cell for cell in top["added"] if cell in levels}
        for cell in sorted(given):
            copies[cell] = sum(1 for row in top["rows"] if row[1] == cell)
            print(f"The units of ``{cell}`` count {copies[cell]} times below, once for each of its instances.\n")
        units[top["name"]] = breakdown(top, args.depth, given)
    if not tops:
        print("No level given holds another as a macro, so the largest consumers below are those of the levels given.\n")
    chip = sum(sum(sum(unit[1:4]) for unit in units[name].values()) * copies.get(name, 1) for name in levels)

    # LARGEST CONSUMERS
    for title, consumers in (("Largest register groups", {name: register_groups(levels[name]) for name in levels}),
                             ("Largest units", {name: {key: (unit[0], sum(unit[1:4])) for key, unit in units[name].items()} for name in levels})):
        heading(title, "-")
        ranked = sorted(((name, key, entry) for name in consumers for key, entry in consumers[name].items()),
                        key=lambda item: -item[2][1] * copies.get(item[0], 1))[:10]
        table(["level", "consumer", "copies", "flip-flops each", "mW each", "mW in all", "share (%)"],
              [[f"``{name}``", f"``{key}``", copies.get(name, 1), entry[0], f"{entry[1]:.3f}", f"{entry[1] * copies.get(name, 1):.3f}",
                f"{100 * entry[1] * copies.get(name, 1) / chip:.1f}"] for name, key, entry in ranked])


if __name__ == "__main__":
    main()
