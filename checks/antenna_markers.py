import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# The deck's name for the cumulative ratio that each metal or via rule compares with its limit
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def ratios(item):
    found = {}
    for value in item.iterfind("values/value"):
        text = value.text or ""
        if text.startswith("[#") and "] float: " in text:
            name, number = text[2:].split("] float: ")
            found[name] = float(number)
    return found


def main():
    report = ElementTree.parse(sys.argv[1]).getroot()
    if report.tag != "report-database" or report.find("items") is None:
        sys.exit(f"antenna_markers: {sys.argv[1]} holds no marker list")

    markers = Counter()
    worst = {}
    for item in report.iterfind("items/item"):
        rule = (item.findtext("category") or "").strip("'")
        markers[rule] += 1
        layer = rule.partition("_")[2]
        ratio = ratios(item).get(CUMULATIVE.get(layer, ""))
        if ratio is not None:
            worst[rule] = max(ratio, worst.get(rule, 0.0))

    for rule in sorted(markers):
        ratio = f", worst ratio {worst[rule]:.1f}" if rule in worst else ""
        print(f"RULE {rule}: {markers[rule]} markers{ratio}")
    metal = [ratio for rule, ratio in worst.items() if rule.startswith("Ant.b_")]
    print(f"MARKERS {sum(markers.values())} {max(metal):.1f}" if metal else f"MARKERS {sum(markers.values())}")


if __name__ == "__main__":
    main()
