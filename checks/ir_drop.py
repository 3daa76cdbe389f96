#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from pathlib import Path

import simulation
from simulation import ROOT, CheckError

SCRIPT = ROOT / "checks" / "ir_drop.tcl"
SUPPLY = 1.2
PARTITION = "u_rx_core"
NETS = ("VDD", "VSS")


def total_power(path):
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "Total" and len(words) >= 5:
            return float(words[4])
    raise CheckError(f"no total in {path}")


# The flow's set_layer_rc leaves estimates for signal wires in the database
# (Metal1 at ten times the kit's sheet resistance, vias at a tenth), so the
# grid is solved with the resistances of the kit's technology LEF instead.
def kit_resistances():
    path = simulation.kit_folder() / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
    if not path.exists():
        raise CheckError(f"{path} is missing")
    layer = None
    values = {}
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        found = re.fullmatch(r"LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            continue
        if layer and re.fullmatch(r"END\s+" + re.escape(layer), line):
            layer = None
            continue
        found = re.fullmatch(r"RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;", line)
        if layer and found:
            values[layer] = float(found.group(1))
    if not values:
        raise CheckError(f"no layer resistance in {path}")
    return values


def voltages(path):
    if not path.exists():
        raise CheckError(f"{path} is missing")
    with path.open() as file:
        rows = [(row["Instance"], float(row["Voltage"])) for row in csv.DictReader(file)]
    if not rows:
        raise CheckError(f"{path} lists no terminal")
    return rows


def analyse(arguments, level, extra):
    folder = arguments.out / "ir_drop" / level
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*"):
        old.unlink()
    database = simulation.level_folders(arguments)[level] / f"{arguments.stage}.odb"
    if not database.exists():
        raise CheckError(f"{database} is missing")
    spef = ""
    if not arguments.no_parasitics:
        run = arguments.signoff_runs.get(level, Path(arguments.spef_root) / level)
        spef = str(Path(run) / "parasitics" / "typ_1p20V_25C.spef")
        if not Path(spef).exists():
            raise CheckError(f"{spef} is missing")
    resistances = " ".join(f"{layer} {ohms}" for layer, ohms in arguments.resistances.items())
    environment = dict(os.environ, LEVEL=level, OUT=str(folder), DATABASE=str(database), SPEF=spef,
                       VCD=arguments.vcd, VCD_SCOPE=arguments.vcd_scope.get(level, ""),
                       ACTIVITY=str(arguments.activity), SUPPLY=str(SUPPLY), RESISTANCES=resistances,
                       SOURCE_PADS="1" if arguments.broken and level == "sindhu_tdoa" else "", **extra)
    simulation.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(SCRIPT)],
                   folder / "openroad.log", arguments.seconds, environment)
    log = (folder / "openroad.log").read_text()
    errors = [line for line in log.splitlines() if re.match(r"\[ERROR|Error", line)]
    if errors or not (folder / "result.txt").exists():
        raise CheckError(f"{level}: {errors[0] if errors else 'no result'} (log {folder / 'openroad.log'})")
    result = dict(line.split(maxsplit=1) for line in (folder / "result.txt").read_text().splitlines())
    if "stdcell_liberty" not in result:
        raise CheckError(f"{level}: openroad named no standard-cell Liberty (log {folder / 'openroad.log'})")
    drops = {}
    for net in NETS:
        if int(result.get(f"{net}_source_pins", "0")) == 0:
            raise CheckError(f"{level}: {net} has no supply pins to feed it")
        rows = voltages(folder / f"{net}.voltage.csv")
        drop = [(SUPPLY - value if net == "VDD" else value, instance) for instance, value in rows]
        drops[net] = {"worst": max(drop), "pins": int(result[f"{net}_source_pins"])}
        pins = [entry for entry in drop if entry[1] == PARTITION]
        if pins:
            drops[net]["partition"] = max(pins)
    drops["liberty"] = simulation.liberty_line(result["stdcell_liberty"])
    return drops, total_power(folder / "power.txt")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final")
    simulation.folder_arguments(parser)
    parser.add_argument("--spef-root", default=str(ROOT / "build" / "signoff"))
    parser.add_argument("--signoff-run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off output folder whose parasitics the level uses")
    parser.add_argument("--no-parasitics", action="store_true")
    parser.add_argument("--vcd", default="", help="the workload's VCD, for its activity")
    parser.add_argument("--activity", type=float, default=0.2, help="toggles per clock cycle without a VCD")
    parser.add_argument("--chain-limit", type=float, default=3.0, help="% of the supply from pad to cell")
    parser.add_argument("--broken", action="store_true", help="feed each chip rail from one supply pad")
    parser.add_argument("--seconds", type=int, default=3600)
    arguments = parser.parse_args()
    arguments.vcd_scope = {"rx_core": "tb_sindhu_tdoa/dut/u_rx_core", "sindhu_tdoa": "tb_sindhu_tdoa/dut"}
    arguments.signoff_runs = dict(item.split("=", 1) for item in arguments.signoff_run)

    def body():
        arguments.resistances = kit_resistances()
        partition, partition_power = analyse(arguments, "rx_core", {})
        lib = arguments.partition / "views" / "rx_core_typ.lib"
        if not lib.exists():
            raise CheckError(f"{lib} is missing")
        chip, chip_power = analyse(arguments, "sindhu_tdoa",
                                   {"PARTITION_LIB": str(lib), "PARTITION_POWER": str(partition_power)})
        for net in NETS:
            if "partition" not in chip[net]:
                raise CheckError(f"the chip's {net} voltages hold no pin of {PARTITION}")

        def percent(volts):
            return 100 * volts / SUPPLY

        source = f"VCD {arguments.vcd}" if arguments.vcd else f"activity {arguments.activity} on every net"
        lines = [f"stage {arguments.stage}, typical corner, {SUPPLY} V, {source}, "
                 f"{'no parasitics' if arguments.no_parasitics else 'SPEF'}, the kit's layer resistances",
                 *dict.fromkeys((partition["liberty"], chip["liberty"])),
                 f"power rx_core {partition_power * 1000:.1f} mW, chip top with its pads {chip_power * 1000:.1f} mW "
                 "(pads draw none in the grid)",
                 f"chip fed at {chip['VDD']['pins']} VDD and {chip['VSS']['pins']} VSS pad pins"
                 f"{' (broken input: one pad for each rail)' if arguments.broken else ''}",
                 f"{'rail':5s} {'chip':>9s} {'at pins':>9s} {'rx_core':>9s} {'via pins':>9s} {'chain':>9s}"
                 "   worst chip terminal"]
        passed = True
        for net in NETS:
            top = percent(chip[net]["worst"][0])
            at_pins = percent(chip[net]["partition"][0])
            inside = percent(partition[net]["worst"][0])
            chain = max(top, at_pins + inside)
            passed = passed and chain <= arguments.chain_limit
            lines.append(f"{net:5s} {top:8.2f}% {at_pins:8.2f}% {inside:8.2f}% {at_pins + inside:8.2f}% "
                         f"{chain:8.2f}%   {chip[net]['worst'][1]}")
        lines.append(f"limit {arguments.chain_limit}% on the chain from the pads to a cell of either level; "
                     "the level columns are for information, sign-off judges each level")
        (arguments.out / "ir_drop" / "summary.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return passed

    return simulation.main("ir-drop", body)


if __name__ == "__main__":
    sys.exit(main())
