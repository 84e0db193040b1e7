"""Read the antenna check's KLayout report, list each gate over a limit, and
exit 1 if there is any.

Usage: antenna_report.py REPORT.lyrdb MARKERS.tsv

Each marker of the kit's antenna rules is a gate polygon with the gate's
ratios as values. A gate over the cumulative metal limit gets one marker for
each layer from the first one over; it is listed once, with the first layer
over and its largest cumulative ratio. MARKERS.tsv has a row per gate: the
gate's centre in um, the first rule over, that rule's ratio, and the largest
cumulative metal ratio with its layer. An item this script cannot read
stops it with exit status 1.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

# The value that each rule compares with its limit
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"antenna check: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        print("usage: antenna_report.py REPORT.lyrdb MARKERS.tsv", file=sys.stderr)
        sys.exit(2)
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    categories = [c.findtext("name") for c in root.iter("category")]
    if not any(name and name.startswith("Ant.b_") for name in categories):
        fail("the report lists no Ant.b category")
    items = root.find("items")
    if items is None:
        fail("the report has no items section")

    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category.startswith("Ant."):
            fail(f"an item of unknown category {category!r}")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            shape = re.fullmatch(r"(?:polygon|box): \((.*)\)", text)
            number = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if shape:
                points = [tuple(map(float, p.split(","))) for p in re.split(r"[;]", shape.group(1))]
                polygon = points
            elif number:
                values[number.group(1)] = float(number.group(2))
            else:
                fail(f"an unread value in a {category} item: {text!r}")
        if polygon is None:
            fail(f"a {category} item without a polygon")
        xs = [p[0] for p in polygon]
        ys = [p[1] for p in polygon]
        key = (round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3))
        rule = category.split("_", 1)[1] if "_" in category else category
        ratio = values.get(CUMULATIVE.get(rule, ""), float("nan"))
        gate = gates.setdefault(key, {"rules": [], "values": values})
        gate["rules"].append((category, ratio))

    rows = []
    for (x, y), gate in sorted(gates.items()):
        first, first_ratio = gate["rules"][0]
        worst, worst_layer = 0.0, ""
        for metal in METALS:
            value = gate["values"].get(CUMULATIVE[metal])
            if value is not None and value > worst:
                worst, worst_layer = value, metal
        rows.append((x, y, first, first_ratio, worst, worst_layer))
    with open(sys.argv[2], "w") as out:
        out.write("x_um\ty_um\tfirst_rule\tratio\tworst_metal_ratio\tworst_layer\n")
        for row in rows:
            out.write("%.3f\t%.3f\t%s\t%.1f\t%.1f\t%s\n" % row)

    counts = {}
    for gate in gates.values():
        for category, _ in gate["rules"]:
            counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        print(f"antenna check: {category}: {counts[category]} markers")
    for row in rows[:50]:
        print("antenna check: gate at (%.3f, %.3f) um: %s ratio %.1f; largest cumulative metal ratio %.1f on %s" % row)
    if len(rows) > 50:
        print(f"antenna check: {len(rows) - 50} more gates in {sys.argv[2]}")
    if rows:
        print(f"antenna check: FAIL: {len(rows)} gates over the limit")
        sys.exit(1)
    print("antenna check: PASS: no gate over the limit")


if __name__ == "__main__":
    main()
