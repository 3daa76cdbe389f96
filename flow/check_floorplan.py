import argparse
import re
import sys
import tomllib

import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHIP_UTILIZATION_PCT = 52.0     # starting utilization of the chip's core
UTILIZATION_TOLERANCE_PCT = 5.0
BANK_CHANNEL_UM = 80.0
BANK_BACK_GAP_UM = 10.0
TOLERANCE_UM = 1.0
PAD_REGISTER_UM = 500.0      # Manhattan, pad corner to register corner

failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def read_config(path, overrides):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*([a-z_]+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for item in overrides:
        key, value = item.split("=", 1)
        settings[key] = value
    return settings


def open_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"cannot read {path}")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, margin):
    return [rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin]


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def cell_area(block, skip_master=None):
    """Core cells and macros inside the core, in um2."""
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == skip_master:
            continue
        if master.isCore() or master.isBlock():
            total += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return total


def expand_bus(text):
    """``name[3:0]`` gives name[0] .. name[3]; a plain name gives itself."""
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", text)
    if not match:
        return [text]
    high, low = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]


def list_table_rows(text):
    rows = []
    for chunk in re.split(r"\n   \* - ", text)[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", chunk)]
        rows.append([cell.split("\n")[0].strip() for cell in cells])
    return rows


def rst_section(text, title):
    """The body of the section whose title starts with title, up to the next title."""
    lines = text.split("\n")
    heading = [i for i in range(len(lines) - 1)
               if lines[i].strip() and re.match(r"^([-=~^])\1{3,}\s*$", lines[i + 1])]
    for number, start in enumerate(heading):
        if lines[start].startswith(title):
            end = heading[number + 1] if number + 1 < len(heading) else len(lines)
            return "\n".join(lines[start + 2:end])
    sys.exit(f"no section {title}")


def partition_pin_sides(path):
    section = rst_section(open(path).read(), "Partition ports")
    sides = {}
    for row in list_table_rows(section)[1:]:
        name = row[0].strip("`")
        for bit in expand_bus(name):
            sides[bit] = {"north": "north", "south": "south", "east": "east", "west": "west"}[row[3]]
    return sides


def pad_positions(path):
    """{side: {position: port or supply instance}} from the pad map."""
    text = open(path).read()
    result = {}
    for side in ("North", "East", "South", "West"):
        section = rst_section(text, f"{side} side")
        places = {}
        for row in list_table_rows(section)[1:]:
            numbers = [int(n) for n in re.findall(r"\d+", row[0])]
            first, last = numbers[0], numbers[-1]
            names = re.findall(r"``([^`]+)``", row[1])
            if not names:
                names = re.findall(r"``([^`]+)``", row[2])
            if len(names) == 2:
                base = re.match(r"(\w+)\[(\d+)\]", names[0])
                stop = int(re.match(r"\w+\[(\d+)\]", names[1]).group(1))
                start = int(base.group(2))
                step = 1 if stop >= start else -1
                names = [f"{base.group(1)}[{bit}]" for bit in range(start, stop + step, step)]
            for offset, position in enumerate(range(first, last + 1)):
                places[position] = names[offset] if len(names) > 1 else names[0]
        result[side.lower()] = places
    return result


def edge_of(die, rect):
    distances = {"west": rect[0] - die[0], "east": die[2] - rect[2], "south": rect[1] - die[1], "north": die[3] - rect[3]}
    return min(distances, key=distances.get)


def check_layers(settings, limits):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    for key in ("min_routing_layer", "max_routing_layer"):
        layer = settings.get(key)
        check(layer in LAYERS and LAYERS.index(layer) <= LAYERS.index(top), f"{key} {layer} is at or below {top}")
    for key in ("pin_layer_horizontal", "pin_layer_vertical"):
        if key in settings:
            layer = settings[key]
            check(layer in LAYERS and LAYERS.index(layer) <= LAYERS.index(top), f"{key} {layer} is at or below {top}")
    for key in ("supply_pin_layer", "top_strap_layer", "ring_layers", "mesh_layers"):
        for layer in settings.get(key, "").split():
            check(layer in LAYERS and LAYERS.index(layer) <= LAYERS.index(supply), f"{key} {layer} is at or below {supply}")


def check_keepouts(block, halo):
    zones = [(inst.getName(), grow(box(block, inst.getBBox()), halo - TOLERANCE_UM / 10)) for inst in macros(block)]
    intruders = 0
    for inst in block.getInsts():
        if not inst.getMaster().isCore():
            continue
        rect = box(block, inst.getBBox())
        if any(overlaps(rect, zone) for _, zone in zones):
            intruders += 1
    check(intruders == 0, f"no standard cell within the {halo} um keep-out of a macro ({intruders} found)")


def check_scan(block):
    plain = scan = tied = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if re.match(r"^sg13g2_df", name):
            plain += 1
        elif re.match(r"^sg13g2_sdf", name):
            scan += 1
            data = inst.findITerm("SCD").getNet()
            if data is not None and any(term.getMTerm().getName() == "L_LO" for term in data.getITerms()):
                tied += 1
    check(scan > 0 and plain == 0, f"every flop is a scan flop ({scan} scan, {plain} plain)")
    if tied == scan:
        print(f"note  chains are not stitched yet: all {scan} scan data inputs are tied low")
    else:
        heads = 0
        for bterm in block.getBTerms():
            if re.match(r"scan_in\[\d\]", bterm.getName()) and bterm.getNet() is not None:
                heads += any(term.getMTerm().getName() == "SCD" for term in bterm.getNet().getITerms())
        check(heads == 4, f"four chains start at the scan inputs ({heads} found)")


def check_pins(block, sides):
    die = box(block, block.getDieArea())
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if name not in sides or not pins:
            wrong.append(f"{name} (unplaced or not in the interface)")
            continue
        side = edge_of(die, box(block, pins[0].getBBox()))
        if side != sides[name]:
            wrong.append(f"{name} on {side}, expected {sides[name]}")
    missing = [name for name in sides if block.findBTerm(name) is None]
    check(not wrong and not missing, f"every partition pin is on its interface edge {wrong[:5]} {missing[:5]}")


def check_partition(block, settings, limits, start_path):
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    check_layers(settings, limits)
    banks = {}
    for inst in macros(block):
        if inst.getMaster().getName() != settings["macro_master"]:
            continue
        name = inst.getName()
        match = re.search(r"bank_([ab])(\d)", name)
        if match:
            banks[(match.group(1), int(match.group(2)))] = inst
    check(len(banks) == 8, f"eight banks found by master and name ({len(banks)})")
    check(float(settings["bank_channel"]) == BANK_CHANNEL_UM, f"setting bank_channel {settings['bank_channel']} um is the plan's {BANK_CHANNEL_UM}")
    check(float(settings["bank_back_gap"]) == BANK_BACK_GAP_UM, f"setting bank_back_gap {settings['bank_back_gap']} um is the plan's {BANK_BACK_GAP_UM}")
    for (bank_set, lane), inst in sorted(banks.items()):
        expected = "R0" if bank_set == "a" else "MX"
        check(inst.getOrient() == expected, f"bank {bank_set}{lane} is {inst.getOrient()}, expected {expected}")
    for lane in range(4):
        if ("a", lane) not in banks or ("b", lane) not in banks:
            continue
        a = box(block, banks[("a", lane)].getBBox())
        b = box(block, banks[("b", lane)].getBBox())
        channel = a[1] - b[3]
        check(abs(channel - BANK_CHANNEL_UM) <= TOLERANCE_UM, f"lane {lane} channel {channel:.2f} um (target {BANK_CHANNEL_UM})")
        check(abs(a[2] - core[2]) <= TOLERANCE_UM and abs(b[2] - core[2]) <= TOLERANCE_UM, f"lane {lane} banks flush with the east edge")
        if ("a", lane + 1) in banks:
            below = box(block, banks[("a", lane + 1)].getBBox())
            gap = b[1] - below[3]
            check(abs(gap - BANK_BACK_GAP_UM) <= TOLERANCE_UM, f"lanes {lane} and {lane + 1} back to back at {gap:.2f} um (target {BANK_BACK_GAP_UM})")
    check_keepouts(block, float(settings["macro_halo"]))
    check_pins(block, partition_pin_sides("doc/interface.rst"))
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = {box_.getTechLayer().getName() for pin in (bterm.getBPins() if bterm else []) for box_ in pin.getBoxes()}
        check(layers == {settings["supply_pin_layer"]}, f"supply pins of {name} on {sorted(layers)}")
    top = limits["routing"]["top_layer"]
    high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box_ in pin.getBoxes()
            if LAYERS.index(box_.getTechLayer().getName()) > LAYERS.index(top)]
    check(not high, f"signal pins at or below {top} {high[:5]}")
    start = open_block(start_path)
    cells = sum(microns(start, inst.getMaster().getWidth()) * microns(start, inst.getMaster().getHeight())
                for inst in start.getInsts() if inst.getMaster().isCore())
    rows = sum(area(box(block, row.getBBox())) for row in block.getRows())
    utilization = 100.0 * cells / rows
    limit = float(settings["max_row_utilization"])
    check(utilization <= limit, f"partition starting row utilization {utilization:.1f}% at most {limit}%")


def check_chip(block, settings, limits, partition_path, start_path):
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    check_layers(settings, limits)
    edge = float(settings["pad_gap"]) + float(settings["pad_depth"]) + float(settings["bond_depth"]) + float(settings["seal_margin"])
    for side, margin in (("west", core[0] - die[0]), ("south", core[1] - die[1]), ("east", die[2] - core[2]), ("north", die[3] - core[3])):
        check(abs(margin - edge) <= TOLERANCE_UM, f"{side} core-to-die margin {margin:.2f} um (gap, pad, bond pad and seal ring {edge} um)")

    partition = [inst for inst in macros(block) if inst.getMaster().getName() == settings["partition_master"]]
    check(len(partition) == 1, "one partition instance")
    if partition:
        inst = partition[0]
        rect = box(block, inst.getBBox())
        check(inst.getOrient() == "R0", f"partition orientation {inst.getOrient()}")
        check(abs(rect[2] - core[2]) <= TOLERANCE_UM, "partition flush with the core's east edge")
        for side, channel in (("south", rect[1] - core[1]), ("north", core[3] - rect[3])):
            target = float(settings["partition_channel"])
            check(abs(channel - target) <= 2.0, f"{side} channel {channel:.2f} um (target about {target})")
    reports = [inst for inst in macros(block) if inst.getMaster().getName() == settings["report_master"]]
    check(len(reports) == 2, f"two report SRAMs ({len(reports)})")
    for inst in reports:
        rect = box(block, inst.getBBox())
        check(inst.getOrient() == "R0", f"{inst.getName()} is {inst.getOrient()}, pins facing south needs R0")
        check(rect[0] - core[0] <= TOLERANCE_UM and core[3] - rect[3] <= 300, f"{inst.getName()} in the northwest corner")
    check_keepouts(block, float(settings["macro_halo"]))

    expected = pad_positions("doc/pad_map.rst")
    wrong = []
    for side, places in expected.items():
        found = []
        for position, name in places.items():
            inst = block.findInst(name)
            if inst is None:
                bterm = block.findBTerm(name)
                inst = None
                if bterm is not None and bterm.getNet() is not None:
                    for term in bterm.getNet().getITerms():
                        if term.getMTerm().getName() == "pad" and term.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
                            inst = term.getInst()
            if inst is None:
                wrong.append(f"{name} has no pad")
                continue
            rect = box(block, inst.getBBox())
            found.append((position, name, edge_of(die, rect), rect))
        for position, name, actual, _ in found:
            if actual != side:
                wrong.append(f"{name} on {actual}, expected {side}")
        if side in ("north", "south"):
            order = [name for _, name, _, rect in sorted(found, key=lambda item: item[3][0])]
        else:
            order = [name for _, name, _, rect in sorted(found, key=lambda item: -item[3][1])]
        if order != [places[position] for position in sorted(places)]:
            wrong.append(f"{side} order differs from the pad map")
    check(not wrong, f"every pad on its side and in its pad map position {wrong[:5]}")

    far = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("sg13g2_IOPad") or inst.getName().startswith("u_pad_spi_"):
            continue
        pin = inst.findITerm("p2c") or inst.findITerm("c2p")
        if pin is None or pin.getNet() is None:
            continue
        pad = box(block, inst.getBBox())
        for term in pin.getNet().getITerms():
            flop = term.getInst()
            if re.match(r"^sg13g2_s?df", flop.getMaster().getName()) and term.getMTerm().getName() in ("D", "Q"):
                cell = box(block, flop.getBBox())
                distance = abs(cell[0] - pad[0]) + abs(cell[1] - pad[1])
                if distance > PAD_REGISTER_UM:
                    far.append(f"{flop.getName()} {distance:.0f} um")
    check(not far, f"pad registers within {PAD_REGISTER_UM} um of their pads {far[:5]}")

    top_cells = cell_area(open_block(start_path), skip_master=settings["partition_master"])
    partition_cells = cell_area(open_block(partition_path))
    utilization = 100.0 * (top_cells + partition_cells) / area(core)
    check(float(settings["target_utilization"]) == CHIP_UTILIZATION_PCT,
          f"setting target_utilization {settings['target_utilization']}% is the plan's {CHIP_UTILIZATION_PCT}%")
    check(abs(utilization - CHIP_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"chip starting utilization {utilization:.1f}% (target {CHIP_UTILIZATION_PCT}% within {UTILIZATION_TOLERANCE_PCT})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--set", action="append", default=[], help="KEY=VALUE over the config")
    args = parser.parse_args()

    settings = read_config(args.config, args.set)
    limits = tomllib.load(open(f"signoff/{args.level}.limits.toml", "rb"))
    block = open_block(args.odb or f"build/{args.level}/5_place.odb")
    if args.level == "rx_core":
        check_partition(block, settings, limits, f"build/{args.level}/3_scan.odb")
    else:
        check_chip(block, settings, limits, "build/rx_core/3_scan.odb", f"build/{args.level}/3_scan.odb")
    check_scan(block)

    print(f"{len(failures)} floorplan checks failed" if failures else "floorplan checks passed")
    sys.exit(1 if failures else 0)


main()
