#!/usr/bin/env python3
"""Where the ECO's router changed nets that the repair did not touch.

Usage: reroute_neighbours.py BEFORE.def AFTER.def ROUNDS_REPORT... [--search UM]
       reroute_neighbours.py BEFORE.def AFTER.def --changed-only

Reads the regular nets' routing of two DEF files of one level, and the
"routed NET" lines of the repair rounds' reports (the nets whose wires the
repair script took off). For every other net whose routing differs, it
gives the distance from its changed wiring (wires and vias present in
only one of the two files) to the nearest wire of a touched net in the
second file. For comparison it counts the nets that the router left
unchanged but that pass at least as near to the touched nets' wiring.

With --changed-only it lists the nets whose routing differs, and nothing
else. It fails on a DEF statement that it cannot parse, on a touched net that
the DEF does not hold, and when no net was touched.
"""
import argparse
import re
import sys
from collections import defaultdict

KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "SHAPE", "STYLE", "TAPER", "TAPERRULE"}


def fail(message):
    print(f"reroute_neighbours: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def nets_section(path):
    """Yields each regular net's statement as a token list."""
    inside = False
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not inside:
                if re.match(r"^NETS \d+ ;$", stripped):
                    inside = True
                continue
            if stripped == "END NETS":
                if statement:
                    fail(f"{path}:{number}: net statement without its ';'")
                return
            statement.extend(stripped.split())
            if statement and statement[-1] == ";":
                yield number, statement[:-1]
                statement = []
    fail(f"{path}: no complete NETS section")


def parse_point(tokens, i, last, where):
    """Reads '( x y [ext] )' at tokens[i]; returns the point and the next index."""
    if tokens[i] != "(":
        fail(f"{where}: expected '(' at '{tokens[i]}'")
    j = tokens.index(")", i)
    values = tokens[i + 1:j]
    if len(values) not in (2, 3):
        fail(f"{where}: point {' '.join(values)}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), j + 1


def parse_net(number, tokens, path):
    """Returns the net's name and its set of routing elements:
    ('wire', layer, x1, y1, x2, y2), ('via', name, x, y) and
    ('rect', layer, x1, y1, x2, y2)."""
    where = f"{path}:{number}"
    if tokens[0] != "-" or len(tokens) < 2:
        fail(f"{where}: net statement starts with '{tokens[0]}'")
    name = tokens[1]
    elements = set()
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        i = tokens.index(")", i) + 1
    while i < len(tokens):
        if tokens[i] != "+":
            fail(f"{where}: net {name}: expected '+' at '{tokens[i]}'")
        keyword = tokens[i + 1]
        i += 2
        if keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN"):
            i += 1
            continue
        if keyword not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            fail(f"{where}: net {name}: property '{keyword}'")
        # One or more paths joined by NEW
        while True:
            layer = tokens[i]
            i += 1
            last = None
            while i < len(tokens) and tokens[i] not in ("NEW", "+"):
                token = tokens[i]
                if token == "(":
                    point, i = parse_point(tokens, i, last or (None, None), where)
                    if None in point:
                        fail(f"{where}: net {name}: '*' without a point before it")
                    if last is not None and point != last:
                        (x1, y1), (x2, y2) = sorted([last, point])
                        elements.add(("wire", layer, x1, y1, x2, y2))
                    last = point
                elif token == "RECT":
                    if last is None:
                        fail(f"{where}: net {name}: RECT without a point")
                    values = tokens[i + 2:i + 6]
                    if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                        fail(f"{where}: net {name}: RECT {' '.join(tokens[i:i + 7])}")
                    dx1, dy1, dx2, dy2 = (int(v) for v in values)
                    elements.add(("rect", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    i += 7
                elif token == "VIRTUAL":
                    point, i = parse_point(tokens, i + 1, last or (None, None), where)
                    last = point
                elif token == "MASK":
                    i += 2
                elif token in ("TAPER",):
                    i += 1
                elif token in ("TAPERRULE", "STYLE", "SHAPE"):
                    i += 2
                elif token.isdigit() and last is None:
                    i += 1  # a width after the layer
                elif token in KEYWORDS or not re.match(r"^[A-Za-z_][\w$\[\]./-]*$", token):
                    fail(f"{where}: net {name}: token '{token}'")
                else:
                    if last is None:
                        fail(f"{where}: net {name}: via {token} without a point")
                    elements.add(("via", token, last[0], last[1]))
                    i += 1
            if i < len(tokens) and tokens[i] == "NEW":
                i += 1
                continue
            break
    return name, elements


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", line.strip())
            if match:
                return int(match.group(1))
            if line.startswith("NETS "):
                break
    fail(f"{path}: no UNITS DISTANCE MICRONS line ahead of its nets")


def read_def(path):
    nets = {}
    for number, tokens in nets_section(path):
        name, elements = parse_net(number, tokens, path)
        nets[name] = elements
    if not nets:
        fail(f"{path}: no nets")
    return nets


def box(element):
    if element[0] == "via":
        return element[2], element[3], element[2], element[3]
    return element[2], element[3], element[4], element[5]


def distance(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return (dx * dx + dy * dy) ** 0.5


class Grid:
    """Boxes in buckets of CELL database units, for nearest-box queries."""
    CELL = 20000

    def __init__(self, boxes):
        self.buckets = defaultdict(list)
        for b in boxes:
            for gx in range(b[0] // self.CELL, b[2] // self.CELL + 1):
                for gy in range(b[1] // self.CELL, b[3] // self.CELL + 1):
                    self.buckets[gx, gy].append(b)

    def nearest(self, b, limit):
        reach = int(limit // self.CELL) + 1
        best = float("inf")
        for gx in range(b[0] // self.CELL - reach, b[2] // self.CELL + reach + 1):
            for gy in range(b[1] // self.CELL - reach, b[3] // self.CELL + reach + 1):
                for other in self.buckets.get((gx, gy), ()):
                    best = min(best, distance(b, other))
        return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("rounds", nargs="*")
    parser.add_argument("--changed-only", action="store_true")
    parser.add_argument("--search", type=float, default=200.0, help="search radius in um")
    arguments = parser.parse_args()

    if arguments.changed_only:
        arguments.dbu = def_units(arguments.before)
        before = read_def(arguments.before)
        after = read_def(arguments.after)
        changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        print(f"before {arguments.before}, after {arguments.after}")
        print(f"nets: {len(after)}; routing changed: {len(changed)}")
        for name in changed:
            print(f"  {name}")
        return
    if not arguments.rounds:
        fail("no rounds' reports given")
    touched = set()
    for path in arguments.rounds:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s+routed (\S+)$", line)
                if match:
                    touched.add(match.group(1))
    if not touched:
        fail("no 'routed' line in the rounds' reports")

    arguments.dbu = def_units(arguments.before)
    if def_units(arguments.after) != arguments.dbu:
        fail("the two DEF files have different units")
    before = read_def(arguments.before)
    after = read_def(arguments.after)
    missing = sorted(touched - set(after))
    if missing:
        fail(f"touched nets missing from {arguments.after}: {' '.join(missing[:5])}")

    grid = Grid([box(e) for name in touched for e in after[name]])
    limit = arguments.search * arguments.dbu
    changed = {}
    unchanged_near = []
    for name in sorted(set(before) | set(after)):
        if name in touched:
            continue
        old, new = before.get(name, set()), after.get(name, set())
        if old == new:
            if new:
                unchanged_near.append((name, min(grid.nearest(box(e), limit) for e in new)))
            continue
        difference = old ^ new
        near = min(grid.nearest(box(e), limit) for e in difference)
        boxes = [box(e) for e in difference]
        extent = max(max(b[2] for b in boxes) - min(b[0] for b in boxes),
                     max(b[3] for b in boxes) - min(b[1] for b in boxes))
        pin_via = any(e[0] == "via" and e[1].startswith("Via1") for e in difference)
        changed[name] = (near, len(old - new), len(new - old), extent, pin_via)

    print(f"before {arguments.before}, after {arguments.after}")
    print(f"nets: {len(after)}; touched by the repair: {len(touched)}; changed but not touched: {len(changed)}")
    print("distance: from the net's changed wiring to the nearest touched wire; extent: the larger side")
    print("of the box around its changed wiring; pin via: a Via1 (the via onto a cell pin) is among the changes")
    print(f"{'net':48s} {'distance um':>11s} {'removed':>8s} {'added':>6s} {'extent um':>10s} {'pin via':>8s}")
    for name, (near, removed, added, extent, pin_via) in sorted(changed.items(), key=lambda item: item[1][0]):
        shown = "beyond" if near == float("inf") else f"{near / arguments.dbu:.2f}"
        print(f"{name:48s} {shown:>11s} {removed:8d} {added:6d} {extent / arguments.dbu:10.2f} {'yes' if pin_via else 'no':>8s}")
    print(f"{'within um':>9s} {'changed':>8s} {'unchanged':>10s}")
    for threshold in (0.5, 1.0, 2.0, 5.0, 10.0, 100.0):
        changed_within = sum(1 for entry in changed.values() if entry[0] <= threshold * arguments.dbu)
        unchanged_within = sum(1 for _, near in unchanged_near if near <= threshold * arguments.dbu)
        print(f"{threshold:9.1f} {changed_within:8d} {unchanged_within:10d}")

if __name__ == "__main__":
    main()
