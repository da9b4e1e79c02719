"""Lists the items of an antenna rule deck's report (KLayout .lyrdb) and fails if there is any.

Usage: antenna_report.py REPORT.lyrdb

Each item is a gate whose net breaks a rule; the line gives the rule, the gate's centre in um and the
net's ratio summed up to the rule's layer. A report that cannot be read, or that lacks its categories, fails.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

# the deck's Ant.b and Ant.d rules judge the sum of the per-layer ratios from the first metal or via up
# to the rule's layer
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RATIO_KEYS = dict(zip(METALS + VIAS, ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio",
                                      "tm2_ratio", "v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio",
                                      "tv2_ratio"]))


def cumulative_ratio(layer, ratios):
    """The sum of the per-layer ratios up to layer, or None where the item does not carry them all."""
    stack = METALS if layer in METALS else VIAS if layer in VIAS else []
    if layer not in stack:
        return None
    keys = [RATIO_KEYS[name] for name in stack[:stack.index(layer) + 1]]
    if any(key not in ratios for key in keys):
        return None
    return sum(ratios[key] for key in keys)


def centre(polygon):
    points = [tuple(float(v) for v in p.split(",")) for p in polygon.split(";")]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main(path):
    root = ElementTree.parse(path).getroot()
    categories = [c.findtext("name") for c in root.iter("category") if c.findtext("name")]
    if not any(name.startswith("Ant.b_") for name in categories):
        print(f"FAIL {path}: no antenna categories; not a report of the antenna deck")
        return 1
    items = root.find("items")
    lines = []
    for item in (items if items is not None else []):
        rule = item.findtext("category", "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        ratios = {}
        where = ""
        for value in values:
            match = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)$", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif value.startswith("polygon: ("):
                x, y = centre(value[len("polygon: ("):-1])
                where = f"({x:.2f}, {y:.2f})"
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        ratio = cumulative_ratio(layer, ratios)
        lines.append(f"{rule} gate at {where} ratio " + ("not given" if ratio is None else f"{ratio:.1f}"))
    for line in lines:
        print(line)
    print(f"antenna report {path}: {len(lines)} items in {len(categories)} categories")
    return 1 if lines else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
