"""Items of each rule in a KLayout report database, such as the strict
antenna deck's, with the ratios that each item carries. Fails on any item
whose largest ratio is over STAND (default 0, so any item fails), on an
item without a ratio, and on a file that holds no rule category.

Usage: python3 eco/antenna_summary.py REPORT [STAND]
"""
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
counts = Counter()
items = root.find("items")
for item in (items if items is not None else []):
    name = (item.findtext("category") or "").strip("'")
    if name not in categories:
        sys.exit(f"FAIL  {path}: an item of unknown category {name!r}")
    counts[name] += 1
    values = [value.text or "" for value in item.iter("value")]
    where = next((re.sub(r"^polygon: \((.*?);.*$", r"\1", text) for text in values if text.startswith("polygon")), "?")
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
