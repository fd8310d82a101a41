"""Summarize the strict antenna deck's report and judge it.

The kit's antenna deck, made strict (flow/checks/checks.mk), counts a diode or
a driver only from the metal that joins it. It marks each gate whose
cumulative ratio of metal area to gate area reaches the rule's 200 (Ant.b) at
a layer, and again at every layer above. This script takes each gate once, at
the lowest layer that marks it, with its ratio there and its largest ratio.
A gate passes up to the allowance (220 unless given); every other marker
(poly, contact and via ratios, and the rules Ant.g to Ant.i) fails.

    python3 flow/checks/antenna_report.py REPORT.lyrdb SUMMARY.txt [ALLOWANCE]

Exits 1 when a gate is over the allowance, another rule has a marker, or the
report cannot be read in full.
"""
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RATIO_NAMES = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
               "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
               "TopMetal2": "sum_m1_tm2"}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def main():
    report, summary = sys.argv[1], sys.argv[2]
    allowance = float(sys.argv[3]) if len(sys.argv) > 3 else 220.0
    root = ET.parse(report).getroot()
    categories = [c.findtext("name").strip("'") for c in root.find("categories")]
    missing = [f"Ant.b_{layer}" for layer in LAYERS if f"Ant.b_{layer}" not in categories]
    problems = []
    if missing:
        problems.append(f"the report has no category {', '.join(missing)}: the deck did not run in full")

    gates = {}
    others = []
    items = root.find("items")
    for item in items if items is not None else []:
        category = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        texts = [v.text or "" for v in item.find("values")]
        polygon = next((t for t in texts if t.startswith("polygon: ")), None)
        values = {}
        for text in texts:
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
        layer = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
        if layer not in LAYERS:
            others.append(f"{category} in {cell}: {polygon} {values}")
            continue
        ratio = values.get(RATIO_NAMES[layer])
        if polygon is None or ratio is None:
            problems.append(f"unread marker {category} in {cell}: {texts}")
            continue
        key = (cell, polygon)
        index = LAYERS.index(layer)
        first = gates.get(key)
        if first is None or index < first[0]:
            largest = max(ratio, first[3]) if first else ratio
            gates[key] = (index, layer, ratio, largest)
        else:
            gates[key] = first[:3] + (max(first[3], ratio),)

    over = {key: gate for key, gate in gates.items() if gate[3] > allowance}
    lines = [f"# strict antenna deck, report {report}",
             f"# gates marked at the rule's ratio of 200: {len(gates)}; over the allowance of "
             f"{allowance:g}: {len(over)}; markers of other rules: {len(others)}"]
    for (cell, polygon), (index, layer, ratio, largest) in sorted(gates.items(), key=lambda g: -g[1][3]):
        verdict = "over" if largest > allowance else "stands"
        lines.append(f"{verdict:6s} gate {polygon[len('polygon: '):]} in {cell}: {ratio:.1f} from {layer}, "
                     f"largest {largest:.1f}")
    lines += [f"other  {text}" for text in others]
    lines += [f"error  {text}" for text in problems]
    verdict = "PASS" if not (over or others or problems) else "FAIL"
    lines.append(f"antenna_strict {verdict}")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    if len(lines) > 60:
        print(f"... {len(lines) - 60} more lines in {summary}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
