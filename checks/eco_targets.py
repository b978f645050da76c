import argparse
import json
import re
import sys


def read_spares_used(path):
    renamed = {}
    count = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) < 4:
                raise ValueError(f"{path}:{number}: expected instance, master, name and use")
            count += 1
            if words[2] != words[0]:
                renamed[words[0]] = (words[2], words[1])
    return count, renamed


def read_components(path, names):
    components = {}
    with open(path) as file:
        text = file.read()
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise ValueError(f"no COMPONENTS in {path}")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-" and words[1] in names:
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            components[words[1]] = (words[2], place.groups()[1:] if place else None)
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_report", help="report.json of the ECO top's sign-off run")
    parser.add_argument("branch_report", help="report.json of release 1.2's partition sign-off run")
    parser.add_argument("top_report", help="report.json of release 1.2's top sign-off run")
    parser.add_argument("--spares-used", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--partition", default="build/che_branch/")
    args = parser.parse_args()

    failed = []
    reports = {}
    for name, path in (("eco", args.eco_report), ("partition", args.branch_report), ("top", args.top_report)):
        try:
            with open(path) as file:
                reports[name] = json.load(file)
        except (OSError, ValueError) as error:
            failed.append(f"cannot read {path}: {error}")
            reports[name] = {}
    figures = reports["eco"].get("figures", {})

    # FROZEN FIGURES
    # Nothing moves or changes size. Cells are added and removed only as the renamed spares of the
    # list, each with the same master and place under its new name.
    try:
        used, renamed = read_spares_used(args.spares_used)
    except (OSError, ValueError) as error:
        failed.append(str(error))
        used, renamed = 0, {}
    for name in ("cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"):
        print(f"frozen {name} {figures.get(name, 'missing')}")
        if name not in figures:
            failed.append(f"no figure {name} in {args.eco_report}")
    targets = {"cells_moved": 0, "cells_resized": 0, "cells_added": len(renamed), "cells_removed": len(renamed)}
    for name, target in targets.items():
        if name in figures and figures[name] != target:
            failed.append(f"{name} {figures[name]}, target {target}")
    print(f"spares used {used}, renamed {len(renamed)}")
    if renamed:
        try:
            start = read_components(args.start_def, set(renamed))
            final = read_components(args.final_def, {new for new, master in renamed.values()})
        except (OSError, ValueError) as error:
            failed.append(str(error))
        else:
            for old, (new, master) in sorted(renamed.items()):
                before, after = start.get(old), final.get(new)
                print(f"renamed {old} -> {new}: {before} -> {after}")
                if before is None or after is None or before != after or before[0] != master:
                    failed.append(f"{old} renamed {new} does not keep master {master} and its place")

    # PARTITION FILES
    # Every partition file that the ECO's run read is the file that release 1.2's runs read: the
    # GDS and netlists by the partition's own run, the abstract and timing views by the top's.
    inputs = {path: digest for path, digest in reports["eco"].get("inputs", {}).items() if path.startswith(args.partition)}
    if not inputs:
        failed.append(f"the ECO's run read no file under {args.partition}")
    for path, digest in sorted(inputs.items()):
        if path in reports["partition"].get("inputs", {}):
            reference, run = reports["partition"]["inputs"][path], "partition"
        elif path in reports["top"].get("inputs", {}):
            reference, run = reports["top"]["inputs"][path], "top"
        else:
            failed.append(f"{path} was read by neither run of release 1.2")
            continue
        verdict = "same" if digest == reference else "DIFFERENT"
        print(f"partition {path} {digest[:16]} {verdict} as in 1.2's {run} run")
        if digest != reference:
            failed.append(f"{path} differs from release 1.2's")

    for reason in failed:
        print(f"miss: {reason}")
    print(f"eco-targets: {len(failed)} missed {'PASS' if not failed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
