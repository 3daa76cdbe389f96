"""Items of each rule in a KLayout report database, such as the strict
antenna deck's, with the ratios that each item carries and where each lies,
in its cell and in the top cell. Fails on any item whose largest ratio is
over STAND (default 0, so any item fails), on an item without a ratio, on a
cell placement that cannot be read, and on a file that holds no rule
category.

Usage: python3 eco/antenna_summary.py REPORT [STAND]
"""
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

path = sys.argv[1]
stand = float(sys.argv[2]) if len(sys.argv) > 2 else 0.0
over = 0
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL  cannot read {path}: {error}")
section = root.find("categories")
categories = [element.findtext("name") for element in section.iter("category")] if section is not None else []
if not categories or None in categories:
    sys.exit(f"FAIL  {path} holds no rule category, or one without a name")
# CELL PLACEMENTS
# An item's polygon is in its own cell's coordinates, and a cell's
# references give its placements in its parents as KLayout transformations
# ("r90 *1 10.5,-3", "m45 *1 0,0").
def transformation(text):
    found = re.fullmatch(r"\s*([rm])([-\d.]+)\s+\*([-\d.]+)\s+([-\d.eE+]+),([-\d.eE+]+)\s*", text or "")
    if not found:
        sys.exit(f"FAIL  {path}: cannot read the cell placement {text!r}")
    kind, angle, magnification, dx, dy = found.groups()
    angle = math.radians(float(angle))
    magnification, dx, dy = float(magnification), float(dx), float(dy)
    if kind == "r":
        return lambda x, y: (magnification * (x * math.cos(angle) - y * math.sin(angle)) + dx,
                             magnification * (x * math.sin(angle) + y * math.cos(angle)) + dy)
    return lambda x, y: (magnification * (x * math.cos(2 * angle) + y * math.sin(2 * angle)) + dx,
                         magnification * (x * math.sin(2 * angle) - y * math.cos(2 * angle)) + dy)


top = root.findtext("top-cell")
placements = {}
for cell in root.iter("cell"):
    if cell.find("name") is None:
        continue
    placements[cell.findtext("name")] = [(ref.findtext("parent"), transformation(ref.findtext("trans")))
                                         for ref in cell.iter("ref")]


def in_top(cell, x, y, depth=0):
    if cell == top or not placements.get(cell) or depth > 32:
        return [(x, y)]
    points = []
    for parent, place in placements[cell]:
        points += in_top(parent, *place(x, y), depth + 1)
    return points


counts = Counter()
items = root.find("items")
for item in (items if items is not None else []):
    name = (item.findtext("category") or "").strip("'")
    if name not in categories:
        sys.exit(f"FAIL  {path}: an item of unknown category {name!r}")
    counts[name] += 1
    values = [value.text or "" for value in item.iter("value")]
    cell = item.findtext("cell") or top
    corner = next((re.match(r"^polygon: \(([-\d.eE+]+),([-\d.eE+]+)", text) for text in values
                   if text.startswith("polygon")), None)
    if corner:
        x, y = float(corner.group(1)), float(corner.group(2))
        where = f"{x:g},{y:g} in {cell}"
        if cell != top:
            where += ", " + " and ".join(f"{top_x:.3f},{top_y:.3f}" for top_x, top_y in in_top(cell, x, y)) + f" in {top}"
    else:
        where = f"? in {cell}"
    ratios = [float(text.rsplit(" ", 1)[1]) for text in values if "_ratio]" in text or "sum_" in text]
    worst = max(ratios) if ratios else None
    if worst is None or worst > stand:
        over += 1
    print(f"{name:16s} at {where}: largest ratio {worst if worst is not None else 'not given'}"
          f"{' (stands)' if worst is not None and worst <= stand else ''}")
for name in categories:
    if counts[name]:
        print(f"{name:16s} {counts[name]:6d}")
total = sum(counts.values())
print(f"{'PASS' if over == 0 else 'FAIL'}  {total} items over {len(categories)} rules in {path}, "
      f"{over} with a ratio over {stand:g}")
sys.exit(0 if over == 0 else 1)
