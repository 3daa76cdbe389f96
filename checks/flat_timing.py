#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import simulation
from simulation import ROOT, CheckError

SCRIPT = ROOT / "checks" / "flat_timing.tcl"
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
JUDGED = {"slow": ("setup",), "typ": ("setup", "hold"), "fast": ("hold",)}
BEFORE_TREE = ("1_synth", "2_floorplan", "3_scan", "4_pdn", "5_place", "6_chains")
SLACK_KEYS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")


# NETLISTS FOR STA
# Bond pads and fill have no Liberty view. Their instances are dropped from
# a copy of each netlist so that every other cell must resolve.
def timing_netlists(arguments, folder):
    copies = []
    stage = arguments.stage
    sources = simulation.netlists(stage, simulation.level_folders(arguments), arguments.out)
    for level, netlist in zip(simulation.LEVELS, sources):
        print(f"{level} netlist {netlist}")
        text = re.sub(r"^\s*(\w+)\s+\\?\S+\s*\([^;]*\);\s*$",
                      lambda match: "" if simulation.PHYSICAL.match(match.group(1)) else match.group(0),
                      netlist.read_text(), flags=re.MULTILINE)
        copy = folder / "netlists" / f"{level}_{stage}.v"
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        copies.append(copy)
    return copies


def parasitics(arguments, corner):
    if arguments.no_parasitics:
        return "", ""
    files = []
    for folder in (arguments.spef_rx, arguments.spef_chip):
        path = Path(folder) / f"{CORNERS[corner]}.spef"
        if not path.exists():
            raise CheckError(f"{path} is missing")
        files.append(str(path))
    return files[0], files[1]


# ONE SESSION
# Each mode and corner has a session of its own, as sign-off times them, so
# no generated latency or derate is shared between corners.
def session(arguments, netlists, mode, corner, extra=None):
    folder = arguments.out / arguments.area / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    spef_rx, spef_chip = parasitics(arguments, corner)
    cells = simulation.stdcell_folder(arguments.stdcell_lib)
    simulation.liberty_revision(cells / f"sg13g2_stdcell_{CORNERS[corner]}.lib")
    environment = dict(os.environ, MODE=mode, CORNER=corner, NETLIST_RX=str(netlists[0]),
                       NETLIST_CHIP=str(netlists[1]), SPEF_RX=spef_rx, SPEF_CHIP=spef_chip, STDCELL_LIB=str(cells),
                       CLOCK_TREE_BUILT="0" if arguments.stage in BEFORE_TREE else "1",
                       RESULT=str(folder / "result.txt"), PATHS=str(folder / "paths.txt"), **(extra or {}))
    (folder / "result.txt").unlink(missing_ok=True)
    simulation.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(SCRIPT)],
                   folder / "sta.log", arguments.seconds, environment)
    log = (folder / "sta.log").read_text()
    errors = [line for line in log.splitlines() if line.startswith("Error")]
    if errors:
        raise CheckError(f"{mode} {corner}: {errors[0]} (log {folder / 'sta.log'})")
    values = {}
    if not (folder / "result.txt").exists():
        raise CheckError(f"{mode} {corner}: sta wrote no result (log {folder / 'sta.log'})")
    for line in (folder / "result.txt").read_text().splitlines():
        words = line.split()
        values[words[0]] = words[1:]
    if len(values.get("stdcell_liberty", [])) != 1:
        raise CheckError(f"{mode} {corner}: sta named no standard-cell Liberty (log {folder / 'sta.log'})")
    values["liberty"] = simulation.liberty_line(values["stdcell_liberty"][0])
    return values


def slack(values, key, where):
    if key not in values:
        raise CheckError(f"{where}: no {key} in the result")
    number = float(values[key][0])
    if not math.isfinite(number) or abs(number) > 1e6:
        raise CheckError(f"{where}: {key} is {values[key][0]}, so no path was timed")
    return number


def common_arguments(parser):
    parser.add_argument("--stage", default="final")
    simulation.folder_arguments(parser)
    parser.add_argument("--spef-rx", type=simulation.in_project,
                        default=str(ROOT / "build" / "signoff" / "rx_core" / "parasitics"))
    parser.add_argument("--spef-chip", type=simulation.in_project,
                        default=str(ROOT / "build" / "signoff" / "sindhu_tdoa" / "parasitics"))
    parser.add_argument("--stdcell-lib", type=simulation.in_project, default=None,
                        help="folder of sg13g2_stdcell_<corner>.lib, by default the kit's")
    parser.add_argument("--no-parasitics", action="store_true", help="time without wires, for netlists before routing")
    parser.add_argument("--seconds", type=int, default=3600, help="time-out of one session")


def main():
    parser = argparse.ArgumentParser()
    common_arguments(parser)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--sdf", default="", help="also write an SDF from the func session at the slow corner")
    parser.add_argument("--margin", type=float, default=0.0, help="ns that every slack must keep")
    parser.set_defaults(area="flat_timing")
    arguments = parser.parse_args()

    def body():
        netlists = timing_netlists(arguments, arguments.out / arguments.area)
        jobs = {}
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for mode in MODES:
                for corner in CORNERS:
                    extra = {"SDF": arguments.sdf} if arguments.sdf and (mode, corner) == ("func", "slow") else {}
                    jobs[mode, corner] = pool.submit(session, arguments, netlists, mode, corner, extra)
            results = {key: job.result() for key, job in jobs.items()}

        libraries = dict.fromkeys(values["liberty"] for values in results.values())
        lines = [f"stage {arguments.stage}, {'no parasitics' if arguments.no_parasitics else 'SPEF of both levels'}, "
                 f"margin {arguments.margin} ns",
                 *libraries,
                 f"{'mode':6s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>11s} {'hold WNS':>10s} {'hold TNS':>10s}  judged"]
        passed = True
        for (mode, corner), values in results.items():
            where = f"{mode} {corner}"
            numbers = {key: slack(values, key, where) for key in SLACK_KEYS}
            for check in JUDGED[corner]:
                if numbers[f"{check}_wns"] < arguments.margin:
                    passed = False
            lines.append(f"{mode:6s} {corner:6s} {numbers['setup_wns']:10.3f} {numbers['setup_tns']:11.3f} "
                         f"{numbers['hold_wns']:10.3f} {numbers['hold_tns']:10.3f}  {', '.join(JUDGED[corner])}")
        (arguments.out / arguments.area / "summary.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return passed

    return simulation.main("flat-timing", body)


if __name__ == "__main__":
    sys.exit(main())
