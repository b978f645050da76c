import argparse
import fnmatch
import re
import sys
import tomllib


def plan_rows(path, heading):
    """Rows of the first list-table after the heading: ports, budget and derivation."""
    with open(path) as handle:
        text = handle.read()
    start = text.find(heading + "\n")
    if start < 0:
        sys.exit(f"port_budgets: no section '{heading}' in {path}")
    table = text[text.index(".. list-table::", start):]
    # The table ends at the first line after a blank one that is not indented.
    end = re.search(r"\n\n(?=\S)", table)
    if end:
        table = table[:end.start()]
    rows = []
    for block in re.split(r"\n   \* - ", table)[2:]:
        block = block.split("\n\n")[0]
        cells = [" ".join(cell.split()) for cell in re.split(r"\n     - ", block)]
        if len(cells) != 3:
            break
        rows.append(cells)
    if not rows:
        sys.exit(f"port_budgets: no rows in the table of '{heading}' in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the partition's sign-off configuration")
    parser.add_argument("plan", nargs="?", help="the plan, whose section on port budgets gives the derivations")
    parser.add_argument("--entries", action="store_true",
                        help="list the budgets alone, a line each: name, input or output, least and most delay")
    args = parser.parse_args()
    with open(args.config, "rb") as handle:
        ports = tomllib.load(handle).get("timing", {}).get("port", [])

    # Budget list for the check of the routed top, in the configuration's order, since the first
    # entry that matches a port binds.
    if args.entries:
        count = 0
        for entry in ports:
            for key, direction in (("input_ns", "input"), ("output_ns", "output")):
                if key in entry:
                    low, high = entry[key]
                    print(f"{entry['name']} {direction} {float(low)} {float(high)}")
                    count += 1
        if not count:
            sys.exit(f"port_budgets: no input_ns or output_ns entry in {args.config}")
        return
    if args.plan is None:
        parser.error("the plan is needed unless --entries is given")

    # Each budget of the plan must be the one that sign-off holds the partition to.
    print("Port budgets of che_branch")
    print("==========================")
    print()
    print(f"Written by scripts/port_budgets.py from {args.config} and the section on port budgets of {args.plan}.")
    print("Times are in ns from the mean clock arrival at the partition's registers, at the slow corner.")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - ports\n     - input delay (ns)\n     - output delay (ns)\n     - driver or load\n     - derivation")
    failures = 0
    for names, budget, derivation in plan_rows(args.plan, "Partition port budgets"):
        low, high = (float(value) for value in re.match(r"([0-9.]+) to ([0-9.]+)", budget).groups())
        for name in re.findall(r"``([^`]+)``", names):
            entry = next((port for port in ports if fnmatch.fnmatch(name, port["name"])), None)
            if entry is None:
                print(f"port_budgets: {name} has no [[timing.port]] entry", file=sys.stderr)
                failures += 1
                continue
            given = entry.get("input_ns") or entry.get("output_ns")
            if given != [low, high]:
                print(f"port_budgets: {name} is {given} in {args.config}, {low} to {high} in {args.plan}", file=sys.stderr)
                failures += 1
        entry = next((port for port in ports if fnmatch.fnmatch(re.findall(r"``([^`]+)``", names)[0], port["name"])), {})
        inputs = " to ".join(f"{value:.1f}" for value in entry.get("input_ns", [])) or "-"
        outputs = " to ".join(f"{value:.1f}" for value in entry.get("output_ns", [])) or "-"
        electrical = ", ".join(part for part in (entry.get("driver", ""), f"{entry['load_ff']} fF" if "load_ff" in entry else "") if part)
        print(f"   * - {names}\n     - {inputs}\n     - {outputs}\n     - {electrical or '-'}\n     - {derivation}")
    if failures:
        sys.exit(f"port_budgets: {failures} budgets differ between {args.config} and {args.plan}")


if __name__ == "__main__":
    main()
