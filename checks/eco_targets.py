import argparse
import json
import sys


def counts(path):
    values = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2:
                values[words[0]] = words[1]
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_report", help="report.json of the ECO top's sign-off run")
    parser.add_argument("branch_report", help="report.json of release 1.0's partition sign-off run")
    parser.add_argument("top_report", help="report.json of release 1.0's top sign-off run")
    parser.add_argument("eco_counts", help="synthesis counts of the patched top")
    parser.add_argument("top_counts", help="synthesis counts of release 1.0's top")
    parser.add_argument("--partition", default="build/che_branch/")
    parser.add_argument("--growth", type=float, default=1.5)
    args = parser.parse_args()

    failed = []
    with open(args.eco_report) as file:
        eco = json.load(file)
    with open(args.branch_report) as file:
        branch = json.load(file)
    with open(args.top_report) as file:
        top = json.load(file)
    figures = eco.get("figures", {})

    # START CELLS
    for name in ("cells_moved", "cells_removed"):
        if name not in figures:
            failed.append(f"no figure {name} in {args.eco_report}")
        elif figures[name] != 0:
            failed.append(f"{name} {figures[name]}, target 0")
    for name in ("cells_added", "cells_moved", "cells_removed", "cells_resized", "nets_rerouted"):
        print(f"frozen {name} {figures.get(name, 'missing')}")

    # PARTITION FILES
    # Every partition file that the ECO's run read is the file that release 1.0's runs read: the
    # GDS and netlists by the partition's own run, the abstract and timing views by the top's.
    partition_inputs = {path: digest for path, digest in eco.get("inputs", {}).items() if path.startswith(args.partition)}
    if not partition_inputs:
        failed.append(f"the ECO's run read no file under {args.partition}")
    for path, digest in sorted(partition_inputs.items()):
        if path in branch.get("inputs", {}):
            reference, run = branch["inputs"][path], "partition"
        elif path in top.get("inputs", {}):
            reference, run = top["inputs"][path], "top"
        else:
            failed.append(f"{path} was read by neither run of release 1.0")
            continue
        verdict = "same" if digest == reference else "DIFFERENT"
        print(f"partition {path} {digest} {verdict} as in 1.0's {run} run")
        if digest != reference:
            failed.append(f"{path} differs from release 1.0's")

    # SIZE
    try:
        synthesized = int(counts(args.eco_counts)["all_cells"]) - int(counts(args.top_counts)["all_cells"])
        added = int(figures["cells_added"])
    except (KeyError, ValueError, OSError) as error:
        failed.append(f"no cell counts: {error}")
    else:
        limit = args.growth * synthesized
        print(f"size {added} cells added, synthesis of the change {synthesized}, limit {limit:.0f}")
        if synthesized <= 0 or added > limit:
            failed.append(f"{added} cells added, over {args.growth} times the {synthesized} of synthesis")

    for reason in failed:
        print(f"miss: {reason}")
    print(f"eco-targets: {len(failed)} missed {'PASS' if not failed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
