import re
import sys

# The first placed cell that is not a filler moves one site (0.48 um) east, or the first straight
# wire segment in the NETS section grows by 0.42 um.
SITE_WIDTH = 480
WIRE_STEP = 420
PLACED = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+)( -?\d+ \).*)$")
SEGMENT = re.compile(r"^(\s*NEW (Metal\d) \( -?\d+ -?\d+ \) \( \* )(-?\d+)( \).*)$")


def main():
    source, target, change = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source) as def_file:
        lines = def_file.readlines()

    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"], ["END"]):
            section = words[0]
        if change == "cell" and section == "COMPONENTS":
            match = PLACED.match(line)
            if match and not match.group(3).startswith("sg13g2_fill"):
                x = int(match.group(4))
                lines[number] = f"{match.group(1)}{x + SITE_WIDTH}{match.group(5)}\n"
                print(f"moved {match.group(2)} ({match.group(3)}) from x {x} to {x + SITE_WIDTH}")
                break
        if change == "wire" and section == "NETS":
            match = SEGMENT.match(line)
            if match:
                y = int(match.group(3))
                lines[number] = f"{match.group(1)}{y + WIRE_STEP}{match.group(4)}\n"
                print(f"line {number + 1}: {match.group(2)} segment end from y {y} to {y + WIRE_STEP}")
                break
    else:
        print(f"no {change} to change in {source}")
        return 1

    with open(target, "w") as def_file:
        def_file.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
