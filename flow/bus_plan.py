import json
import os
import re
import sys
from collections import Counter

# BUS LEGS
# Each leg is the wiring between two stations, found from an anchor that
# synthesis and repair leave alone: a port, a pin of the partition instance,
# a bank pin or an RTL net name. Registers are found by tracing, never listed.
LEGS = [
    ("beat", "beat.top", "sindhu_tdoa", "gearbox to the partition's west pins",
     ("block_pins", r"^beat_(valid|data)\b"), "back"),
    ("beat", "beat.edge", "rx_core", "west pins to the beat station",
     ("ports", r"^beat_(valid|data)\b"), "forward"),
    ("beat", "beat.spine", "rx_core", "beat station down the spine to the lanes",
     ("after", "beat.edge"), "forward"),

    ("lane", "lane0.read", "rx_core", "lane 0 reads, banks A0 and B0 to their read registers",
     ("macro_pins", r"^u_bank_[ab]0\.", r"^B_DOUT\["), "forward"),
    ("lane", "lane0.write", "rx_core", "lane 0 write-back into banks A0 and B0",
     ("macro_pins", r"^u_bank_[ab]0\.", r"^A_DIN\["), "back"),
    ("lane", "lane1.read", "rx_core", "lane 1 reads, banks A1 and B1 to their read registers",
     ("macro_pins", r"^u_bank_[ab]1\.", r"^B_DOUT\["), "forward"),
    ("lane", "lane1.write", "rx_core", "lane 1 write-back into banks A1 and B1",
     ("macro_pins", r"^u_bank_[ab]1\.", r"^A_DIN\["), "back"),
    ("lane", "lane2.read", "rx_core", "lane 2 reads, banks A2 and B2 to their read registers",
     ("macro_pins", r"^u_bank_[ab]2\.", r"^B_DOUT\["), "forward"),
    ("lane", "lane2.write", "rx_core", "lane 2 write-back into banks A2 and B2",
     ("macro_pins", r"^u_bank_[ab]2\.", r"^A_DIN\["), "back"),
    ("lane", "lane3.read", "rx_core", "lane 3 reads, banks A3 and B3 to their read registers",
     ("macro_pins", r"^u_bank_[ab]3\.", r"^B_DOUT\["), "forward"),
    ("lane", "lane3.write", "rx_core", "lane 3 write-back into banks A3 and B3",
     ("macro_pins", r"^u_bank_[ab]3\.", r"^A_DIN\["), "back"),

    ("lag", "lag.words", "rx_core", "folded words from the lanes to the spine station",
     ("nets", r"^(g_lane\[\d+\]\.u_lane\.)?proc_read_data\["), "forward"),
    ("lag", "lag.station", "rx_core", "spine station to the lags and the first-path unit",
     ("nets", r"^(u_lag_array\.)?station_data\["), "forward"),
    ("lag", "lag.taps", "rx_core", "scaled taps to the first-path unit and the lanes",
     ("nets", r"^(u_lag_array\.)?cir_write_data\["), "forward"),

    ("register", "register.top", "sindhu_tdoa", "register file to the partition's west pins",
     ("block_pins", r"^reg_(write|read|addr|wdata)\b"), "back"),
    ("register", "register.edge", "rx_core", "west pins to the receiver registers",
     ("ports", r"^reg_(write|read|addr|wdata)\b"), "forward"),
    ("register", "rdata.edge", "rx_core", "read data register to the west pins",
     ("ports", r"^reg_rdata\["), "back"),
    ("register", "rdata.top", "sindhu_tdoa", "partition's read data pins to the SPI block",
     ("block_pins", r"^reg_rdata\["), "forward"),

    ("result", "result.edge", "rx_core", "first-path unit's result registers to the west pins",
     ("ports", r"^(result_(valid|seq|time|quality)|time_lost)\b"), "back"),
    ("result", "result.top", "sindhu_tdoa", "partition's result pins to the tracker",
     ("block_pins", r"^(result_(valid|seq|time|quality)|time_lost)\b"), "forward"),
    ("result", "ready.top", "sindhu_tdoa", "tracker's ready register to the partition",
     ("block_pins", r"^result_ready$"), "back"),
    ("result", "ready.edge", "rx_core", "ready pin into the first-path unit",
     ("ports", r"^result_ready$"), "forward"),

    ("strobe", "strobe.edge", "rx_core", "detector's strobe registers to the north pins",
     ("ports", r"^strobe_(pd|sfd)$"), "back"),
    ("strobe", "strobe.top", "sindhu_tdoa", "partition's strobe pins to the output registers",
     ("block_pins", r"^strobe_(pd|sfd)$"), "forward"),
    ("strobe", "strobe.pad", "sindhu_tdoa", "output registers to the strobe pads",
     ("after", "strobe.top"), "forward"),
]

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_PINS = {"SCD", "SCE"}
SCAN_PORTS = r"^scan_(out|in)\b"
LOGIC_DEPTH = 12


def plain(name):
    return name.replace("\\", "")


def group_of(name):
    name = re.sub(r"\$_.*$", "", plain(name))
    return re.sub(r"\[\d+\]$", "", name)


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def fail(message):
    print(f"bus_plan: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


# MEASUREMENT
class Level:
    def __init__(self, design, block):
        self.design = design
        self.block = block
        self.um = block.getDbUnitsPerMicron()
        self.srams = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in (inst.getBBox() for inst in block.getInsts()
                      if inst.getMaster().isBlock() and inst.getMaster().getName().startswith("RM_IHPSG13"))]

    def is_repeater(self, inst):
        master = inst.getMaster()
        if master.isBlock() or master.isPad():
            return False
        return self.design.isBuffer(master) or self.design.isInverter(master)

    def is_logic(self, inst):
        master = inst.getMaster()
        return not (master.isBlock() or master.isPad() or self.design.isSequential(master))

    def is_register(self, inst):
        master = inst.getMaster()
        return not master.isBlock() and self.design.isSequential(master)

    def loads(self, net):
        found = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() in SCAN_PINS:
                continue
            if "antenna" in iterm.getInst().getMaster().getName():
                continue
            found.append(iterm)
        found += [bterm for bterm in net.getBTerms()
                  if bterm.getIoType() == "OUTPUT" and not re.match(SCAN_PORTS, bterm.getName())]
        return found

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        return None

    def output_of(self, inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                return iterm
        return None

    def input_of(self, inst):
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                return iterm
        return None

    # Back from a load through repeaters to the driver that is no repeater
    def root(self, net):
        while True:
            driver = self.driver(net)
            if driver is None:
                return None
            if not hasattr(driver, "getInst") or not self.is_repeater(driver.getInst()):
                return driver
            net = self.input_of(driver.getInst()).getNet()

    # The tree of one root driver through its repeaters, without the branches
    # that only reach scan pins
    def tree(self, net):
        nets, repeaters, sinks = [net], [], []
        for load in self.loads(net):
            if hasattr(load, "getInst") and self.is_repeater(load.getInst()):
                output = self.output_of(load.getInst())
                if output is None:
                    continue
                branch = self.tree(output.getNet())
                if branch[2]:
                    nets += branch[0]
                    repeaters += [load.getInst()] + branch[1]
                    sinks += branch[2]
            else:
                sinks.append(load)
        return nets, repeaters, sinks

    def layers(self, net):
        lengths = Counter()
        over = 0
        wire = net.getWire()
        if wire is None:
            return lengths, over
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                box = shape.shape.getBox()
                name = shape.layer.getName()
                lengths[name] += max(box.dx(), box.dy()) - min(box.dx(), box.dy())
                if name == "Metal5":
                    over += self.covered(box)
        return lengths, over

    # Centre-line length of a segment that lies over SRAM macros
    def covered(self, box):
        x, y = centre(box)
        half = (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / 2
        if box.dx() >= box.dy():
            low, high = x - half, x + half
            return sum(max(0, min(high, right) - max(low, left))
                       for left, bottom, right, top in self.srams if bottom <= y <= top)
        low, high = y - half, y + half
        return sum(max(0, min(high, top) - max(low, bottom))
                   for left, bottom, right, top in self.srams if left <= x <= right)

    # Registers and macros within a few logic levels after the sinks
    def stations_after(self, sinks):
        found, seen = Counter(), set()
        front = [sink.getInst() for sink in sinks if hasattr(sink, "getInst")]
        for _ in range(LOGIC_DEPTH):
            following = []
            for inst in front:
                if inst.getName() in seen:
                    continue
                seen.add(inst.getName())
                if self.is_register(inst) or inst.getMaster().isBlock():
                    found[inst.getName()] += 1
                    continue
                output = self.output_of(inst)
                if output is None:
                    continue
                following += [load.getInst() for load in self.loads(output.getNet()) if hasattr(load, "getInst")]
            front = following
        return list(found)

    # Registers and macros within a few logic levels ahead of the drivers
    def stations_before(self, drivers):
        found, seen = [], set()
        front = [driver.getInst() for driver in drivers if hasattr(driver, "getInst")]
        for _ in range(LOGIC_DEPTH):
            earlier = []
            for inst in front:
                if inst.getName() in seen:
                    continue
                seen.add(inst.getName())
                if self.is_register(inst) or inst.getMaster().isBlock():
                    found.append(inst.getName())
                    continue
                for iterm in inst.getITerms():
                    if not iterm.isInputSignal() or iterm.getNet() is None:
                        continue
                    source = self.root(iterm.getNet())
                    if source is not None and hasattr(source, "getInst"):
                        earlier.append(source.getInst())
            front = earlier
        return found


def anchors(level, anchor, legs):
    block = level.block
    kind, pattern = anchor[0], anchor[1]
    if kind == "ports":
        return [bterm for bterm in block.getBTerms() if re.search(pattern, bterm.getName())]
    if kind == "block_pins":
        return [iterm for inst in block.getInsts() if inst.getMaster().getName() == "rx_core"
                for iterm in inst.getITerms() if re.search(pattern, iterm.getMTerm().getName())]
    if kind == "macro_pins":
        return [iterm for inst in block.getInsts()
                if inst.getMaster().isBlock() and re.search(pattern, plain(inst.getName()))
                for iterm in inst.getITerms()
                if re.search(anchor[2], iterm.getMTerm().getName()) and iterm.getNet() is not None]
    if kind == "nets":
        return [net for net in block.getNets() if re.search(pattern, plain(net.getName()))]
    if kind == "after":
        previous = legs.get(pattern)
        if previous is None:
            fail(f"leg {pattern} must be measured before the one that follows it")
        insts = [block.findInst(name) for name in previous["sink_registers"]]
        return [level.output_of(inst) for inst in insts if level.output_of(inst) is not None]
    fail(f"unknown anchor {kind}")


def pin_name(term):
    if hasattr(term, "getInst"):
        return plain(term.getInst().getName()) + "/" + term.getMTerm().getName()
    return term.getName()


def location(term):
    return centre(term.getBBox())


def measure(level, leg, legs):
    bus, name, _, label, anchor, direction = leg
    found = anchors(level, anchor, legs)
    if not found:
        fail(f"leg {name}: no pin or net matches {anchor}")

    # Root drivers of every bit
    roots = {}
    for item in found:
        net = item if anchor[0] == "nets" else item.getNet()
        if net is None:
            fail(f"leg {name}: {pin_name(item)} has no net")
        root = level.root(net)
        if root is None:
            fail(f"leg {name}: net {plain(net.getName())} has no driver")
        roots[pin_name(root)] = root

    nets, repeaters, sinks, reach = [], [], [], 0.0
    for root in roots.values():
        tree_nets, tree_repeaters, tree_sinks = level.tree(root.getNet())
        start = location(root)
        for sink in tree_sinks:
            x, y = location(sink)
            reach = max(reach, (abs(x - start[0]) + abs(y - start[1])) / level.um)
        nets += tree_nets
        repeaters += tree_repeaters
        sinks += tree_sinks
    if not nets or not sinks:
        fail(f"leg {name}: found no routed nets or no loads")

    lengths, over = Counter(), 0
    for net in nets:
        net_lengths, net_over = level.layers(net)
        lengths.update(net_lengths)
        over += net_over
    if sum(lengths.values()) == 0:
        fail(f"leg {name}: its nets carry no routing")

    sink_insts = [sink.getInst() for sink in sinks if hasattr(sink, "getInst")]
    sink_registers = sorted({inst.getName() for inst in sink_insts if level.is_register(inst)})
    logic_roots = [root for root in roots.values() if hasattr(root, "getInst") and level.is_logic(root.getInst())]
    logic_sinks = [sink for sink in sinks if hasattr(sink, "getInst") and level.is_logic(sink.getInst())]

    # An enable's hold loop leads back to the leg's own registers
    own = {root.getInst().getName() for root in roots.values() if hasattr(root, "getInst")}
    return {
        "bus": bus,
        "leg": name,
        "level": level.block.getName(),
        "label": label,
        "bits": len(roots),
        "sources": describe(level, roots.values()),
        "sinks": describe(level, sinks),
        "before": groups(level.stations_before(logic_roots)),
        "after": groups(set(level.stations_after(logic_sinks)) - own),
        "sink_registers": sink_registers,
        "timed_pins": sorted({pin_name(term) for term in (found if direction == "back" else sinks)}),
        "repeaters": dict(Counter(inst.getMaster().getName() for inst in repeaters).most_common()),
        "layers_um": {layer: lengths[layer] / level.um for layer in LAYERS},
        "metal5_over_srams_um": over / level.um,
        "routed_um": sum(lengths.values()) / level.um,
        "reach_um": reach,
    }


def groups(names):
    counted = Counter(group_of(name) for name in names)
    lanes = {re.search(r"g_lane\[(\d+)\]", name).group(1) for name in counted if re.search(r"g_lane\[(\d+)\]", name)}
    if len(lanes) > 1:
        merged = Counter()
        for name, count in counted.items():
            merged[re.sub(r"g_lane\[\d+\]", "g_lane[*]", name)] += count
        counted = merged
    return [[name, count] for name, count in sorted(counted.items(), key=lambda item: (-item[1], item[0]))]


# Sinks and sources in words: register groups, macros, pins and logic
def describe(level, terms):
    names = []
    for term in terms:
        if not hasattr(term, "getInst"):
            names.append("port " + group_of(term.getName()))
            continue
        inst = term.getInst()
        master = inst.getMaster()
        pin = group_of(term.getMTerm().getName())
        if master.getName() == "rx_core":
            names.append(f"{plain(inst.getName())} pin {pin}")
        elif master.isBlock() or master.isPad():
            names.append(f"{plain(inst.getName())} {pin}")
        elif level.is_register(inst):
            names.append(group_of(inst.getName()))
        elif level.input_of(inst) is None:
            names.append("tie cells")
        elif "." in plain(inst.getName()):
            names.append("logic in " + plain(inst.getName()).rsplit(".", 1)[0])
        else:
            names.append("logic in the " + ("spine" if level.block.getName() == "rx_core" else "top"))
    return groups(names)


# TIMING
# The worst setup path through the leg's loads at the slow corner, on
# sign-off's extracted parasitics and the level's own functional constraints.
TIMING_PROCS = r"""
proc bus_plan_worst {names} {
    set pins {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]] }
        if {$pin eq ""} { error "no pin or port $name" }
        lappend pins $pin
    }
    sta::redirect_string_begin
    report_checks -path_delay max -through $pins -group_path_count 1 -format json
    return [sta::redirect_string_end]
}
"""


def signoff_slacks(path):
    worst = {}
    with open(need(path)) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                pin = fields[5]
                worst[pin] = min(worst.get(pin, float("inf")), float(fields[4]))
    if not worst:
        fail(f"{path} holds no setup slacks")
    return worst


def time_leg(run, record, signoff, level_name):
    answer = run("bus_plan_worst {%s}" % " ".join("{%s}" % name for name in record["timed_pins"]))
    try:
        checks = json.loads(answer)["checks"]
    except (ValueError, KeyError):
        checks = []
    if not checks:
        fail(f"leg {record['leg']}: the timing query returned nothing")
    check = min(checks, key=lambda item: item["slack"])

    # Delay from the launching clock pin, or from the port for an input
    if check.get("source_clock_path"):
        launch = check["source_clock_path"][-1]["arrival"]
    else:
        launch = check["source_path"][0]["arrival"]
    slack, delay = check["slack"] * 1e9, (check["data_arrival_time"] - launch) * 1e9
    start, end = check["startpoint"], check["endpoint"]
    if end not in signoff:
        fail(f"leg {record['leg']}: sign-off's report has no endpoint {end}")
    # The JSON report gives four significant digits
    if slack < signoff[end] - max(0.001, abs(signoff[end]) * 1e-3):
        fail(f"leg {record['leg']}: slack {slack:.4f} at {end} is below sign-off's {signoff[end]:.4f}")

    if "/" in start and "/" in end:
        against = "rx_core slow view" if "u_rx_core/" in start + end else "registers"
    else:
        against = "port budget" if level_name == "rx_core" else "chip port constraint"
    record["timing"] = {"slack_ns": slack, "delay_ns": delay, "start": start, "end": end,
                        "against": against, "signoff_endpoint_slack_ns": signoff[end]}


def measure_level():
    global odb
    import odb
    from openroad import Design, Tech

    level_name = os.environ["LEVEL"]
    signoff_dir = os.environ.get("BUS_PLAN_SIGNOFF", "build/signoff")
    spef = need(os.environ.get("BUS_PLAN_SPEF", f"{signoff_dir}/{level_name}/parasitics/slow_1p08V_125C.spef"))
    report = need(f"{signoff_dir}/{level_name}/timing/func/slow_1p08V_125C/sta.tsv")
    need(f"build/{level_name}/final.odb")
    output = os.environ["BUS_PLAN_OUT"]

    tech = Tech()
    design = Design(tech)

    # evalTclString hands back a Tcl error as an ordinary result
    def run(command):
        code = design.evalTclString("catch {%s} ::bus_plan_result" % command)
        result = design.evalTclString("set ::bus_plan_result")
        if code != "0":
            fail(f"{command.strip().splitlines()[0]}: {result}")
        return result

    run("source flow/setup.tcl")
    run("open_stage final slow")
    level = Level(design, design.getBlock())

    # Same reading order as sign-off: the SPEF before and after the constraints
    run(f"read_spef {spef}")
    run("set ::clock_tree_built 1")
    for key, value in (("SIGNOFF_CORNER", "slow_1p08V_125C"), ("SIGNOFF_ROLE", "slow"), ("SIGNOFF_MODE", "func")):
        run(f"set ::{key} {value}; set ::env({key}) {value}")
    run("read_constraints func")
    run("set_propagated_clock [all_clocks]")
    run("sta::set_analysis_type_cmd on_chip_variation")
    run(f"read_spef {spef}")
    run(TIMING_PROCS)
    signoff = signoff_slacks(report)

    overrides = dict(item.split("=", 1) for item in os.environ.get("BUS_PLAN_OVERRIDE", "").split() if "=" in item)
    legs = {}
    for leg in LEGS:
        if leg[2] != level_name:
            continue
        if leg[1] in overrides:
            leg = leg[:4] + ((leg[4][0], overrides[leg[1]]) + leg[4][2:],) + leg[5:]
        record = measure(level, leg, legs)
        time_leg(run, record, signoff, level_name)
        legs[leg[1]] = record
        timing = record["timing"]
        print(f"{leg[1]:16} {record['bits']:4} bits {record['routed_um']:9.0f} um routed, "
              f"{sum(record['repeaters'].values()):4} repeaters, slack {timing['slack_ns']:.3f} ns")

    # Metal5 of every signal net, for the share the buses take
    metal5, over, crossing = 0, 0, 0
    for net in level.block.getNets():
        if net.getSigType() == "SIGNAL":
            lengths, net_over = level.layers(net)
            metal5 += lengths["Metal5"]
            over += net_over
            crossing += net_over > 0
    summary = {"metal5_um": metal5 / level.um, "metal5_over_srams_um": over / level.um,
               "nets_over_srams": crossing, "srams": len(level.srams)}

    with open(output, "w") as file:
        json.dump({"level": level_name, "spef": spef, "report": report, "summary": summary,
                   "legs": list(legs.values())}, file, indent=1)


# TABLES
BUSES = [
    ("beat", "Beat bus"),
    ("lane", "Lane read and write-back buses"),
    ("lag", "Folded words, lag array and first-path unit"),
    ("register", "Register bus"),
    ("result", "Result bus"),
    ("strobe", "Strobe path"),
]
LISTED = 6


def stations(entries, lead=""):
    text = ", ".join(f"``{name}`` ({count})" if not name.startswith(("logic", "tie", "port")) and " pin " not in name
                     else f"{name} ({count})" for name, count in entries[:LISTED])
    if len(entries) > LISTED:
        text += f" and {len(entries) - LISTED} more groups"
    return lead + text if text else ""


def share(over, metal5):
    return f"{over:,.0f} ({100 * over / metal5:.1f}%)" if metal5 > 0 else f"{over:,.0f}"


def repeaters(cells):
    if not cells:
        return "none"
    return f"{sum(cells.values())}: " + ", ".join(f"{count} ``{name}``" for name, count in cells.items())


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_tables(output, inputs):
    levels = {}
    for path in inputs:
        with open(need(path)) as file:
            measured = json.load(file)
        levels[measured["level"]] = measured
    legs = {leg["leg"]: leg for measured in levels.values() for leg in measured["legs"]}
    missing = [leg[1] for leg in LEGS if leg[1] not in legs]
    if missing:
        fail(f"no measurement of {', '.join(missing)}")

    sources = [f"build/{name}/final.odb, {levels[name]['spef']} and {levels[name]['report']}"
               for name in sorted(levels)]
    lines = [f".. Generated by flow/bus_plan.py (make bus-plan) from {'; '.join(sources)}. Do not edit.", ""]
    for bus, title in BUSES:
        names = [leg[1] for leg in LEGS if leg[0] == bus]
        plan, paths = [], []
        for name in names:
            leg = legs[name]
            timing = leg["timing"]
            source = stations(leg["sources"]) + stations(leg["before"], ", fed by ")
            sink = stations(leg["sinks"]) + stations(leg["after"], ", then ")
            layers = leg["layers_um"]
            label = f"{leg['label'][0].upper()}{leg['label'][1:]} (``{leg['level']}``)"
            plan.append([label, leg["bits"], source, sink, repeaters(leg["repeaters"]),
                         " / ".join(f"{layers[layer]:,.0f}" for layer in LAYERS[1:]),
                         share(leg["metal5_over_srams_um"], layers["Metal5"]),
                         f"{leg['routed_um']:,.0f}", f"{leg['reach_um']:,.0f}"])
            paths.append([label, f"{timing['slack_ns']:.3f}", f"{timing['delay_ns']:.3f}",
                          f"``{timing['start']}``", f"``{timing['end']}``", timing["against"]])
        lines += [f".. bus {bus}", ""]
        lines += table(f"{title}: stations and wiring",
                       ["Leg", "Bits", "From", "To", "Repeaters", "Metal2 / 3 / 4 / 5 (um)",
                        "Metal5 over SRAMs (um, share)", "Routed (um)", "Reach (um)"],
                       plan, [10, 4, 20, 20, 14, 10, 6, 6, 6])
        lines += table(f"{title}: worst setup path at the slow corner",
                       ["Leg", "Slack (ns)", "Delay (ns)", "Startpoint", "Endpoint", "Timed against"],
                       paths, [10, 6, 6, 28, 28, 10])
        lines += [f".. end {bus}", ""]

    lines += [".. bus metal5", ""]
    rows = []
    for name in sorted(levels):
        summary = levels[name]["summary"]
        rows.append([f"``{name}``", summary["srams"], f"{summary['metal5_um']:,.0f}",
                     f"{summary['metal5_over_srams_um']:,.1f}", summary["nets_over_srams"]])
    lines += table("Signal wiring on Metal5 of each level",
                   ["Level", "SRAMs", "Metal5 (um)", "Over SRAMs (um)", "Nets over SRAMs"], rows, [20, 10, 15, 15, 15])
    lines += [".. end metal5", ""]
    with open(output, "w") as file:
        file.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    if sys.argv[1:2] == ["--tables"]:
        write_tables(sys.argv[2], sys.argv[3:])
    else:
        measure_level()
