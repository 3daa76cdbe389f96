import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

import odb

LEVELS = ["rx_core", "sindhu_tdoa"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
FILL_CELLS = ["sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"]
CHIP_PADS = 72
CHIP_SUPPLY_PADS = {"VDD": 7, "VSS": 7, "IOVDD": 4, "IOVSS": 4}

failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)
    return ok


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        check(False, f"{path} exists and is not empty")
        return ""
    return open(path, errors="replace").read()


def open_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"cannot read {path}")
    return db.getChip().getBlock()


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def difference(expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    return f"missing {missing[:5]}, extra {extra[:5]}" if missing or extra else "none differ"


# SIGN-OFF RUNS
# The hand-off is made only from the databases that the last whole runs
# judged, so every file those runs hashed must still be the same.
def signoff_report(level, run, sources):
    path = f"{run}/report.json"
    if not check(os.path.isfile(path), f"{path} exists"):
        return None
    report = json.load(open(path))
    for source in sources:
        recorded = report.get("inputs", {}).get(source)
        check(recorded is not None and recorded == sha256(source),
              f"{source} is the file that the {level} sign-off run read")
    check(not report.get("not_run"), f"the {level} sign-off run left no check out")
    return report


# LEF
def lef_macro(text, name):
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    return match.group(1) if match else None


def check_lef(path, block, top):
    text = read_text(path)
    macro = lef_macro(text, top)
    if not check(macro is not None, f"{path} holds MACRO {top}"):
        return
    die = block.getDieArea()
    unit = block.getDbUnitsPerMicron()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro)
    check(size is not None and abs(float(size.group(1)) - die.dx() / unit) < 0.01
          and abs(float(size.group(2)) - die.dy() / unit) < 0.01,
          f"{path} size {size.groups() if size else None} is the die, {die.dx() / unit} x {die.dy() / unit} um")
    pins = dict(re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro, re.M | re.S))
    ports = [term.getName() for term in block.getBTerms()]
    check(sorted(pins) == sorted(ports), f"{path} pins are the ports of {top} ({len(pins)} of {len(ports)}, "
          f"{difference(ports, pins)})")
    return pins


def check_chip_lef(path, block):
    pins = check_lef(path, block, "sindhu_tdoa")
    if not pins:
        return
    shapes = {name: len(re.findall(r"^\s+PORT\s*$", body, re.M)) for name, body in pins.items()}
    for supply, count in CHIP_SUPPLY_PADS.items():
        check(shapes.get(supply) == count, f"{path} supply {supply} has {count} pad terminals ({shapes.get(supply)})")
    check(sum(shapes.values()) == CHIP_PADS, f"{path} has {CHIP_PADS} pad terminals ({sum(shapes.values())})")
    bond_pads = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("bondpad"))
    check(bond_pads == CHIP_PADS, f"the chip database holds {CHIP_PADS} bond pads ({bond_pads})")


# LIBERTY
def check_liberty(path, block, corner):
    text = read_text(path)
    check(re.search(rf"^library \(rx_core_{corner}\)", text, re.M) is not None, f"{path} is library rx_core_{corner}")
    check(re.search(r'^\s*cell \("?rx_core"?\)', text, re.M) is not None, f"{path} holds cell rx_core")
    pins = re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    ports = [term.getName() for term in block.getBTerms()]
    check(sorted(pins) == sorted(ports), f"{path} pins are the ports of rx_core ({len(pins)} of {len(ports)}, "
          f"{difference(ports, pins)})")


# NETLISTS
def module_ports(text, top):
    match = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        return None
    return [name.strip() for name in match.group(1).split(",")]


def check_netlists(folder, block, top):
    ports = sorted({bus_base(term.getName()) for term in block.getBTerms()})
    supplies = sorted({term.getNet().getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")})
    cells = {}
    for inst in block.getInsts():
        cells[inst.getMaster().getName()] = cells.get(inst.getMaster().getName(), 0) + 1
    fill = sum(cells.get(name, 0) for name in FILL_CELLS)

    plain_path = f"{folder}/{top}.v"
    plain = read_text(plain_path)
    found = module_ports(plain, top)
    signals = [port for port in ports if port not in supplies]
    check(found is not None and sorted(found) == signals,
          f"{plain_path} module {top} has the signal ports ({difference(signals, found or [])})")
    check(not re.search(r"\.(VDD|VSS)\(", plain), f"{plain_path} has no supply connections")
    check(not re.search(r"^\s*sg13g2_fill_\d", plain, re.M), f"{plain_path} has no fill cells")
    instances = len(re.findall(r"^ (\w+) +\S+ +\(", plain, re.M))
    check(instances == len(block.getInsts()) - fill,
          f"{plain_path} has every cell but fill ({instances} of {len(block.getInsts()) - fill})")

    powered_path = f"{folder}/{top}.pg.v"
    powered = read_text(powered_path)
    found = module_ports(powered, top)
    check(found is not None and sorted(found) == ports,
          f"{powered_path} module {top} has the ports with the supplies {supplies} ({difference(ports, found or [])})")
    for supply in ("VDD", "VSS"):
        connections = len(re.findall(rf"\.{supply}\({supply}\)", powered))
        check(connections > 0, f"{powered_path} connects {supply} ({connections} pins)")
    instances = len(re.findall(r"^ (\w+) +\S+ +\(", powered, re.M))
    check(instances == len(block.getInsts()), f"{powered_path} has every cell ({instances} of {len(block.getInsts())})")


# SPEF AND SDC
def check_spef(path, source, top):
    check(os.path.isfile(path) and sha256(path) == sha256(source), f"{path} is a copy of {source}")
    with open(path, errors="replace") as file:
        head = file.read(4096)
    check(re.search(rf'^\*DESIGN "{re.escape(top)}"', head, re.M) is not None, f"{path} is of design {top}")
    with open(path, errors="replace") as file:
        nets = sum(1 for line in file if line.startswith("*D_NET"))
    check(nets > 0, f"{path} holds {nets} nets")


def check_sdc(path, clocks):
    text = read_text(path)
    found = re.findall(r"create_clock\s+-name\s+(\S+)", text)
    check(sorted(found) == sorted(clocks), f"{path} creates the clocks {clocks} ({found})")


# MANIFEST
def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def write_manifest(folder, reports, sources):
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain")
    rows = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(root, name)
            if os.path.relpath(path, folder) != "MANIFEST":
                rows.append((os.path.relpath(path, folder), os.path.getsize(path), sha256(path)))
    rows.sort()
    with open(f"{folder}/MANIFEST", "w") as manifest:
        manifest.write(f"commit {commit}\n")
        manifest.write(f"tree {'clean' if not changes else 'dirty, ' + str(len(changes.splitlines())) + ' paths changed'}\n")
        for level, report in reports.items():
            manifest.write(f"signoff {level} {report.get('verdict')}\n")
        for source in sources:
            manifest.write(f"source {sha256(source)} {source}\n")
        manifest.write("\n")
        for path, size, digest in rows:
            manifest.write(f"{digest} {size:>11} {path}\n")
    print(f"MANIFEST: {len(rows)} files, commit {commit[:7]}, tree {'clean' if not changes else 'dirty'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--partition", default="build/rx_core", help="the partition's build folder")
    parser.add_argument("--partition-signoff", default="build/signoff/rx_core",
                        help="the partition's whole sign-off run")
    parser.add_argument("--views", help="the partition's abstract and timing models, by default in its build folder")
    parser.add_argument("--chip", default="build/sindhu_tdoa", help="the chip's build folder")
    parser.add_argument("--chip-signoff", default="build/signoff/sindhu_tdoa", help="the chip's whole sign-off run")
    args = parser.parse_args()
    out = args.out

    # Sign-off reports name their inputs by path from the project folder, so
    # the folders are compared in that form
    args.views = args.views or f"{args.partition}/views"
    for name in ("partition", "partition_signoff", "views", "chip", "chip_signoff"):
        setattr(args, name, os.path.normpath(getattr(args, name)))
    builds = {"rx_core": args.partition, "sindhu_tdoa": args.chip}
    runs = {"rx_core": args.partition_signoff, "sindhu_tdoa": args.chip_signoff}

    chip_sources = [f"{args.chip}/final.odb", f"{args.chip}/final.gds", f"{args.views}/rx_core.lef"] \
        + [f"{args.views}/rx_core_{corner}.lib" for corner in CORNERS] \
        + [f"constraints/sindhu_tdoa/{mode}.sdc" for mode in MODES]
    partition_sources = [f"{args.partition}/final.odb", f"{args.partition}/final.gds"] \
        + [f"constraints/rx_core/{mode}.sdc" for mode in MODES]
    reports = {"rx_core": signoff_report("rx_core", runs["rx_core"], partition_sources),
               "sindhu_tdoa": signoff_report("sindhu_tdoa", runs["sindhu_tdoa"], chip_sources)}
    blocks = {level: open_block(f"{builds[level]}/final.odb") for level in LEVELS}

    check(os.path.isfile(f"{out}/gds/sindhu_tdoa.gds")
          and sha256(f"{out}/gds/sindhu_tdoa.gds") == sha256(f"{args.chip}/final.gds"),
          f"{out}/gds/sindhu_tdoa.gds is the sealed and filled final.gds")

    check_chip_lef(f"{out}/lef/sindhu_tdoa.lef", blocks["sindhu_tdoa"])
    check_lef(f"{out}/lef/rx_core.lef", blocks["rx_core"], "rx_core")
    for corner in CORNERS:
        check_liberty(f"{out}/lib/rx_core_{corner}.lib", blocks["rx_core"], corner)

    for level in LEVELS:
        check_netlists(f"{out}/verilog", blocks[level], level)
        for corner, name in CORNERS.items():
            check_spef(f"{out}/spef/{level}_{corner}.spef", f"{runs[level]}/parasitics/{name}.spef", level)
        for mode in MODES:
            clocks = ["core_clk"]
            if level == "sindhu_tdoa" and mode == "func":
                clocks = ["core_clk", "adc_clk", "spi_sck"]
            check_sdc(f"{out}/sdc/{level}_{mode}.sdc", clocks)

    if failures:
        print(f"HANDOFF FAIL: {len(failures)} of the checks above failed")
        sys.exit(1)
    write_manifest(out, reports, partition_sources + chip_sources)
    print("HANDOFF PASS")


main()
