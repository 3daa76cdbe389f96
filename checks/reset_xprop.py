#!/usr/bin/env python3
import argparse
import re
import sys

import simulation
from simulation import CheckError

BENCH = simulation.ROOT / "checks" / "reset_xprop_tb.sv"

# Broken input for check-reset-xprop-fails: the strobe pulse counter loses
# its reset, so strobe_pd stays unknown after the release.
LOST_RESET = ("rx_detector.sv", "      pd_count_q <= 2'd0;\n", "")


def simulate(name, files, area, seconds):
    folder = area / name
    compiled = folder / "bench.vvp"
    simulation.compile_icarus([*files, BENCH], "reset_xprop_tb", compiled, folder / "compile.log")
    text = simulation.run_icarus(compiled, [], folder / "run.log", seconds)
    for line in text.splitlines():
        if line.startswith("XPROP"):
            print(f"{name}: {line}")
    verdicts = re.findall(r"^XPROP (PASS|FAIL)$", text, re.MULTILINE)
    if len(verdicts) != 1:
        raise CheckError(f"{name}: the bench gave no verdict (log {folder / 'run.log'})")
    return verdicts[0] == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="1_synth", help="netlist stage, or 'none' for the RTL alone")
    simulation.folder_arguments(parser)
    parser.add_argument("--netlist-seconds", type=int, default=60)
    parser.add_argument("--broken", action="store_true", help="simulate RTL whose strobe counter lost its reset")
    arguments = parser.parse_args()

    def body():
        folder = arguments.out / "reset_xprop"
        # SRAMs start unknown here, so that no output can lean on their contents
        models = simulation.kit_models(folder / "models", random_sram=False)
        change = LOST_RESET if arguments.broken else None
        rtl = simulation.rtl_copy(folder / "rtl", change)
        passed = simulate("rtl", [*models, *rtl], folder, 120)
        if arguments.stage != "none" and not arguments.broken:
            netlist = simulation.netlist_sources(arguments.stage, simulation.level_folders(arguments), arguments.out,
                                                 models, folder)
            passed = simulate(f"netlist_{arguments.stage}", [*models, *netlist], folder,
                              arguments.netlist_seconds) and passed
        return passed

    return simulation.main("reset-xprop", body)


if __name__ == "__main__":
    sys.exit(main())
