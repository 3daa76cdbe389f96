import argparse
import os
import re
import sys

import odb

SIDES = ["north", "east", "south", "west"]
PADS_PER_SIDE = 18
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
RING_DEPTH_UM = 400.0     # bond pad plus pad row, with room to spare

failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)
    return ok


def stop(message):
    check(False, message)
    print("CHECK pad-map FAIL")
    sys.exit(1)


# PACKAGE PINS
# Pin 1 is at the northwest corner and the pins run counter-clockwise seen
# from the top: down the west side, east along the south side, up the east
# side and west along the north side.
def package_pin(side, position):
    return {"west": 1 + position,
            "south": 1 + PADS_PER_SIDE + position,
            "east": 3 * PADS_PER_SIDE - position,
            "north": 4 * PADS_PER_SIDE - position}[side]


# LAYOUT
def layout_pads(path):
    if not os.path.isfile(path):
        stop(f"{path} exists")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        stop(f"{path} can be read")
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pads = {}
    for inst in block.getInsts():
        cell = inst.getMaster().getName()
        if not cell.startswith("sg13g2_IOPad"):
            continue
        name = inst.getName().replace("\\", "")
        box = inst.getBBox()
        distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                     "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        side = min(distances, key=distances.get)
        check(distances[side] / unit < RING_DEPTH_UM, f"{name} lies in the pad ring ({distances[side] / unit:.1f} um in)")
        if cell in SUPPLY_CELLS:
            pad = SUPPLY_CELLS[cell]
        else:
            term = inst.findITerm("pad")
            net = term.getNet() if term is not None else None
            ports = [bterm.getName() for bterm in net.getBTerms()] if net is not None else []
            if not check(len(ports) == 1, f"{name} carries one port on its pad pin ({ports})"):
                continue
            pad = ports[0]
        along = (box.xMin() + box.xMax()) / 2 if side in ("north", "south") else -(box.yMin() + box.yMax()) / 2
        pads[name] = {"cell": cell, "side": side, "along": along, "pad": pad}
    for side in SIDES:
        row = sorted((pad for pad in pads.values() if pad["side"] == side), key=lambda pad: pad["along"])
        check(len(row) == PADS_PER_SIDE, f"layout: {len(row)} pads on the {side} side")
        for position, pad in enumerate(row):
            pad["position"] = position
    return pads


# INTEGRATION NOTE TABLE
def simple_table(lines, start):
    """Rows of the simple table whose top border is at lines[start]."""
    border = lines[start]
    spans = [match.span() for match in re.finditer(r"=+", border)]
    header = [lines[start + 1][a:b].strip() for a, b in spans]
    if lines[start + 2].strip() != border.strip():
        stop(f"table at line {start + 1} has a header border")
    rows = []
    number = start + 3
    while number < len(lines) and lines[number].strip() != border.strip():
        line = lines[number]
        if line.strip():
            cells = [line[a:b if index < len(spans) - 1 else None].strip() for index, (a, b) in enumerate(spans)]
            gaps = "".join(line[spans[index][1]:spans[index + 1][0]] for index in range(len(spans) - 1))
            rows.append((number + 1, cells if not gaps.strip() else None))
        number += 1
    if number == len(lines):
        stop(f"table at line {start + 1} has a closing border")
    return header, rows, number


def literal(text):
    match = re.fullmatch(r"``([^`]+)``", text)
    return match.group(1) if match else text


def integration_pins(path):
    if not os.path.isfile(path):
        stop(f"{path} exists")
    lines = open(path).read().split("\n")
    found = []
    number = 0
    while number < len(lines):
        if re.fullmatch(r"=+( +=+)+\s*", lines[number]) and number + 1 < len(lines) and lines[number + 1].strip():
            header, rows, number = simple_table(lines, number)
            if header == ["Pin", "Side", "Position", "Pad", "Instance", "Cell"]:
                found.append(rows)
        number += 1
    if len(found) != 1:
        stop(f"{path} holds one pin table with columns Pin, Side, Position, Pad, Instance, Cell ({len(found)} found)")
    pins = []
    for line, cells in found[0]:
        if not check(cells is not None, f"{path}:{line} keeps to the table's columns"):
            continue
        pin, side, position, pad, instance, cell = cells
        parsed = (re.fullmatch(r"\d+", pin) and side in SIDES and re.fullmatch(r"\d+", position)
                  and re.fullmatch(r"``[^`]+``|VDD|VSS|IOVDD|IOVSS", pad)
                  and re.fullmatch(r"``[^`]+``", instance) and re.fullmatch(r"``sg13g2_IOPad\w+``", cell))
        if not check(bool(parsed), f"{path}:{line} parses as a pin row ({cells})"):
            continue
        pins.append({"pin": int(pin), "side": side, "position": int(position), "pad": literal(pad),
                     "instance": literal(instance), "cell": literal(cell), "line": line})
    return pins


# PAD MAP NOTE
def list_table_rows(text):
    rows = []
    for chunk in re.split(r"\n   \* - ", text)[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", chunk)]
        rows.append([cell.split("\n")[0].strip() for cell in cells])
    return rows


def expand(first, last):
    """``name[a]`` to ``name[b]`` gives every bit between, in that order."""
    start = re.fullmatch(r"(\w+)\[(\d+)\]", first)
    stop_bit = re.fullmatch(r"(?:\w+)?\[(\d+)\]", last)
    if not start or not stop_bit:
        return None
    low, high = int(start.group(2)), int(stop_bit.group(1))
    step = 1 if high >= low else -1
    return [f"{start.group(1)}[{bit}]" for bit in range(low, high + step, step)]


def pad_map_positions(path):
    if not os.path.isfile(path):
        stop(f"{path} exists")
    text = open(path).read()
    places = {}
    for side in SIDES:
        match = re.search(rf"^{side.capitalize()} side \(.*?\)\n-+\n(.*?)(?=^\S[^\n]*\n[-=]+\n|\Z)", text, re.M | re.S)
        if not check(match is not None, f"{path} has a section for the {side} side"):
            continue
        for row in list_table_rows(match.group(1))[1:]:
            numbers = re.fullmatch(r"(\d+)(?: to (\d+))?", row[0]) if len(row) == 4 else None
            pads = re.findall(r"``([^`]+)``", row[1]) or ([row[1]] if row[1] in SUPPLY_CELLS.values() else [])
            instances = re.findall(r"``([^`]+)``", row[2])
            cells = re.findall(r"``([^`]+)``", row[3]) if len(row) == 4 else []
            first = int(numbers.group(1)) if numbers else None
            last = int(numbers.group(2) or numbers.group(1)) if numbers else None
            if numbers and len(pads) == 2 and len(instances) == 2:
                pads = expand(*pads)
                bits = expand(re.sub(r"\.u_pad$", "", instances[0]), re.sub(r"\.u_pad$", "", instances[1]))
                instances = [f"{bit}.u_pad" for bit in bits] if bits else None
            parsed = (numbers is not None and pads and instances and len(cells) == 1
                      and len(pads) == len(instances) == last - first + 1)
            if not check(bool(parsed), f"{path} {side} side row {row} parses"):
                continue
            for offset, position in enumerate(range(first, last + 1)):
                places[(side, position)] = {"pad": pads[offset], "instance": instances[offset], "cell": cells[0]}
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/sindhu_tdoa/final.odb")
    parser.add_argument("--table", default="doc/integration.rst")
    parser.add_argument("--pad-map", default="doc/pad_map.rst")
    args = parser.parse_args()

    pads = layout_pads(args.odb)
    pins = integration_pins(args.table)
    places = pad_map_positions(args.pad_map)

    # NUMBERING
    check(sorted(pin["pin"] for pin in pins) == list(range(1, 4 * PADS_PER_SIDE + 1)),
          f"{args.table}: pins 1 to {4 * PADS_PER_SIDE}, each once ({len(pins)} rows)")
    for pin in pins:
        expected = package_pin(pin["side"], pin["position"])
        check(pin["pin"] == expected,
              f"{args.table}:{pin['line']} pin {pin['pin']} is {pin['side']} {pin['position']} (convention gives {expected})")

    # TABLE AGAINST LAYOUT
    listed = set()
    for pin in pins:
        listed.add(pin["instance"])
        pad = pads.get(pin["instance"])
        if not check(pad is not None, f"pin {pin['pin']}: {pin['instance']} is a pad of the layout"):
            continue
        stated = (pin["side"], pin["position"], pin["pad"], pin["cell"])
        placed = (pad["side"], pad.get("position"), pad["pad"], pad["cell"])
        check(stated == placed, f"pin {pin['pin']}: {pin['instance']} stated {stated}, layout {placed}")
    unlisted = sorted(set(pads) - listed)
    check(not unlisted, f"every pad of the layout is in {args.table} ({unlisted[:5]} are not)")

    # TABLE AGAINST PAD MAP
    for pin in pins:
        place = places.get((pin["side"], pin["position"]))
        stated = {"pad": pin["pad"], "instance": pin["instance"], "cell": pin["cell"]}
        check(place == stated, f"pin {pin['pin']}: {args.pad_map} gives {place} at {pin['side']} {pin['position']}")
    check(len(places) == 4 * PADS_PER_SIDE, f"{args.pad_map} places {len(places)} pads")

    if failures:
        print(f"{len(failures)} failed")
        print("CHECK pad-map FAIL")
        sys.exit(1)
    print(f"{len(pins)} pins agree with the layout and the pad map")
    print("CHECK pad-map PASS")


main()
