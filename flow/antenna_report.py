"""Markers of the stricter antenna deck's report database, with the ratio of each, by rule."""
import re
import sys
import xml.etree.ElementTree as ElementTree

# A gate may stand with an antenna ratio up to 220 where the rule's limit is 200. Every marker of a rule
# with another limit, or without a ratio, fails.
ALLOWED = {200.0: 220.0}

# Ratio that each rule compares, as the deck names it
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
metal_keys = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
via_keys = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_KEY = {}
for metal, key in zip(METALS, metal_keys):
    RATIO_KEY[f"Ant.b_{metal}"] = key
    RATIO_KEY[f"Ant.e_{metal}"] = key
for via, key in zip(VIAS, via_keys):
    RATIO_KEY[f"Ant.d_{via}"] = key
    RATIO_KEY[f"Ant.f_{via}"] = key
RULES = ["Ant.a", "Ant.c", *RATIO_KEY, "Ant.g", "Ant.h", "Ant.i"]

value_pattern = re.compile(r"^\[#([^\]]+)\]\s*\w+:\s*(\S+)$")
point_pattern = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")
limit_pattern = re.compile(r"[=:]\s*([0-9.]+?)\.?\s*$")


def fail(text):
    print(f"FAIL antenna report: {text}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: antenna_report.py REPORT.lyrdb")
path = sys.argv[1]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"{path} is not readable: {error}")
if root.tag != "report-database":
    fail(f"{path} is no report database")

# Rules and their limits
limits = {}
for category in root.iterfind("categories/category"):
    name = category.findtext("name", "")
    match = limit_pattern.search(category.findtext("description", ""))
    limits[name] = float(match.group(1)) if match else None
missing = [rule for rule in RULES if rule not in limits]
if missing:
    fail(f"{path} lacks the rules {', '.join(missing)}")

# Markers
markers = []
problems = 0
for item in root.iterfind("items/item"):
    rule = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    multiplicity = int(item.findtext("multiplicity", "1"))
    values = {}
    shape = None
    for value in item.iterfind("values/value"):
        text = (value.text or "").strip()
        match = value_pattern.match(text)
        if match:
            values[match.group(1)] = match.group(2)
        elif shape is None:
            shape = text
    points = [(float(x), float(y)) for x, y in point_pattern.findall(shape or "")]
    where = "(no shape)"
    if points:
        xs, ys = zip(*points)
        where = f"({(min(xs) + max(xs)) / 2:.3f}, {(min(ys) + max(ys)) / 2:.3f})"
    ratio = None
    key = RATIO_KEY.get(rule)
    if key in values:
        try:
            ratio = float(values[key])
        except ValueError:
            pass
    limit = limits.get(rule)
    if rule not in limits:
        verdict = "FAIL, rule not in the report"
    elif ratio is None:
        verdict = "FAIL, no ratio"
    elif limit in ALLOWED and ratio <= ALLOWED[limit]:
        verdict = f"stands (allowance {ALLOWED[limit]:g})"
    else:
        verdict = "FAIL, over the allowance" if limit in ALLOWED else "FAIL, rule has no allowance"
    failed = verdict.startswith("FAIL")
    problems += failed
    markers.append((rule, ratio, failed))
    ratio_text = "none" if ratio is None else f"{ratio:.2f}"
    count = f" x{multiplicity}" if multiplicity != 1 else ""
    print(f"marker {rule} ratio {ratio_text} at {where} in {cell}{count}: {verdict}")

# Markers by rule
print(f"{'rule':<16} {'limit':>8} {'markers':>8} {'worst':>9} {'failed':>7}")
for rule in limits:
    found = [marker for marker in markers if marker[0] == rule]
    if not found:
        continue
    ratios = [ratio for _, ratio, _ in found if ratio is not None]
    worst = f"{max(ratios):.2f}" if ratios else "none"
    limit = "none" if limits[rule] is None else f"{limits[rule]:g}"
    print(f"{rule:<16} {limit:>8} {len(found):>8} {worst:>9} {sum(failed for *_, failed in found):>7}")
ratios = [(ratio, rule) for rule, ratio, _ in markers if ratio is not None]
worst = max(ratios, key=lambda pair: pair[0]) if ratios else None
worst_text = f", worst ratio {worst[0]:.2f} ({worst[1]})" if worst else ""
verdict = "FAIL" if problems else "PASS"
print(f"antenna-strict {verdict}: {len(markers)} markers in {len(limits)} rules{worst_text}, {problems} failed")
sys.exit(1 if problems else 0)
