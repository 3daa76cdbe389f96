"""Worst setup and hold slack per mode and corner, from sign-off reports.

Usage: python3 eco/slack_table.py LABEL=REPORT_JSON ...
Prints a reStructuredText list-table with one column per report. Besides
sign-off's items, "register setup" is the worst setup slack at a flip-flop,
read from the run's table of endpoints, since a lockup latch reads 0 ns.
"""
import json
import re
import sys
from pathlib import Path

ITEM = re.compile(r"^(setup|hold)/(\w+)/(\w+)$")
SLACK = re.compile(r"^(-?[0-9.]+(?:e-?\d+)?) ns")


def slacks(path):
    report = json.load(open(path))
    found = {}
    for item in report["checks"]["slack"]["items"]:
        match = ITEM.match(item["name"])
        if not match:
            continue
        value = SLACK.match(item["text"])
        if not value:
            sys.exit(f"{path}: cannot read the slack of {item['name']}: {item['text']}")
        found[match.groups()] = float(value.group(1))
    if not found:
        sys.exit(f"{path}: no setup or hold item")
    for kind, mode, corner in list(found):
        if kind != "setup":
            continue
        table = Path(path).parent / "timing" / mode / corner / "sta.tsv"
        if not table.is_file():
            sys.exit(f"{table} is missing")
        values = []
        for number, line in enumerate(open(table), 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                try:
                    values.append(float(fields[4]))
                except (IndexError, ValueError):
                    sys.exit(f"{table}:{number}: cannot read the slack record")
        if not values:
            sys.exit(f"{table} has no register setup record")
        found[("register setup", mode, corner)] = min(values)
    return found


columns = []
for argument in sys.argv[1:]:
    label, _, path = argument.partition("=")
    if not path:
        sys.exit(f"expected LABEL=REPORT, got {argument}")
    columns.append((label, slacks(path)))
if not columns:
    sys.exit(__doc__)

keys = sorted({key for _, found in columns for key in found}, key=lambda key: (["setup", "register setup", "hold"].index(key[0]), key[1], key[2]))
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - Check")
for label, _ in columns:
    print(f"     - {label}")
for kind, mode, corner in keys:
    print(f"   * - {kind} {mode} {corner.split('_')[0]}")
    for _, found in columns:
        value = found.get((kind, mode, corner))
        if value is None:
            sys.exit(f"{label} has no {kind}/{mode}/{corner}")
        print(f"     - {value:+.3f}")
