"""Items of each rule in a KLayout report database, such as the strict
antenna deck's. Fails on any item, and on a file that holds no category."""
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

path = sys.argv[1]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL  cannot read {path}: {error}")
categories = [element.findtext("name") for element in root.iter("category")]
if not categories:
    sys.exit(f"FAIL  {path} holds no rule category")
counts = Counter()
for item in root.iter("item"):
    name = (item.findtext("category") or "").strip("'")
    if name not in categories:
        sys.exit(f"FAIL  {path}: an item of unknown category {name!r}")
    counts[name] += 1
for name in categories:
    print(f"{name:12s} {counts[name]:6d}")
total = sum(counts.values())
print(f"{'PASS' if total == 0 else 'FAIL'}  {total} items over {len(categories)} rules in {path}")
sys.exit(0 if total == 0 else 1)
