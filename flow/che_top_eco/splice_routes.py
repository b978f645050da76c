import argparse
import re
import sys

# The touched nets' statements of the routed scratch DEF replace theirs in the edited DEF, whose
# other nets keep release 1.2's wires as they were.


def net_statements(text):
    match = re.search(r"\nNETS (\d+) ;\n(.*?)\nEND NETS", text, re.S)
    if not match:
        raise ValueError("no NETS section")
    statements = {}
    for statement in re.finditer(r"^\s*- (\S+) .*?;\s*$", match.group(2), re.S | re.M):
        statements[statement.group(1)] = statement.group(0)
    return match, statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited_def")
    parser.add_argument("routed_def")
    parser.add_argument("touched")
    parser.add_argument("output_def")
    args = parser.parse_args()

    with open(args.edited_def) as file:
        edited = file.read()
    with open(args.routed_def) as file:
        routed = file.read()
    with open(args.touched) as file:
        touched = [line.strip() for line in file if line.strip()]

    section, edited_nets = net_statements(edited)
    routed_nets = net_statements(routed)[1]
    body = section.group(2)
    for name in touched:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = escaped if escaped in edited_nets else name
        if key not in edited_nets:
            print(f"splice: {name} is not in {args.edited_def}")
            return 1
        if key not in routed_nets:
            print(f"splice: {name} is not among the routed nets of {args.routed_def}")
            return 1
        body = body.replace(edited_nets[key], routed_nets[key], 1)
    spliced = edited[:section.start(2)] + body + edited[section.end(2):]
    with open(args.output_def, "w") as file:
        file.write(spliced)
    print(f"splice: {len(touched)} nets from {args.routed_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
