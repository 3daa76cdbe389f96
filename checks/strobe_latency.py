#!/usr/bin/env python3
import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import sdf_icarus
import simulation
import strobe_case
from simulation import CheckError

BENCH = simulation.ROOT / "checks" / "strobe_latency_tb.sv"
CORE_PERIOD_PS = 7300
PAD_CELL = "sg13g2_IOPadOut30mA"
BOARD_LOAD_PF = 10.0


# PAD DELAY
# A zero-delay simulation has no clock-to-pad delay, so the strobe pad's
# rising delay into the board load is read from the slow Liberty and added.
def pad_delay(slew_ns):
    kit = simulation.kit_folder()
    path = kit / "sg13g2_io" / "lib" / "sg13g2_io_slow_1p08V_3p0V_125C.lib"
    if not path.exists():
        raise CheckError(f"{path} is missing")
    text = path.read_text()
    cell = re.search(r"cell\s*\(\s*\"?" + PAD_CELL + r"\"?\s*\)", text)
    if not cell:
        raise CheckError(f"{PAD_CELL} is not in {path}")
    table = re.search(r"cell_rise\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                      r"\s*values\s*\(([^;]*)\);", text[cell.end():])
    if not table:
        raise CheckError(f"no cell_rise table for {PAD_CELL} in {path}")
    slews = [float(value) for value in table.group(1).split(",")]
    loads = [float(value) for value in table.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")]
            for row in re.findall(r"\"([^\"]*)\"", table.group(3))]
    return interpolate(slews, loads, rows, slew_ns, BOARD_LOAD_PF)


def interpolate(slews, loads, rows, slew, load):
    def bracket(axis, value):
        if not axis[0] <= value <= axis[-1]:
            raise CheckError(f"{value} lies outside the pad table's range {axis[0]}..{axis[-1]}")
        index = max(i for i in range(len(axis) - 1) if axis[i] <= value)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


# SDF
# Icarus reads a copy of the SDF and of the netlists that sdf_icarus.py
# writes: every cell's delays but the SRAMs', no wire delays. A short run
# that ends once the SDF is read must show no annotation fault, and so must
# every phase (runs/r44).
def check_annotation(text, log):
    faults = sdf_icarus.annotation_faults(text)
    if faults:
        raise CheckError(f"{len(faults)} SDF annotation faults, first: {faults[0].strip()} (log {log})")


# RUNS
def run_phase(compiled, case, phase, phases, pad_ns, seconds):
    # Odd picoseconds keep ADC edges off core edges, which fall on even ones.
    offset_ps = phase * (CORE_PERIOD_PS // phases) + 1
    log = compiled.parent / f"phase_{phase}.log"
    text = simulation.run_icarus(compiled, [f"+case={case}", f"+offset_ns={offset_ps / 1000:.3f}",
                                            f"+pad_ns={pad_ns:.3f}"], log, seconds)
    check_annotation(text, log)
    rows = []
    done = False
    for line in text.splitlines():
        if not line.startswith("STROBE"):
            continue
        found = re.match(r"STROBE (pd|sfd) sample (\d+) decided (\d+) position (\d) latency (-?[\d.]+)$", line)
        if found:
            rows.append((found.group(1), int(found.group(4)), float(found.group(5)), offset_ps, int(found.group(2))))
        elif line == "STROBE DONE":
            done = True
        elif not line.startswith("STROBE SUMMARY"):
            raise CheckError(f"phase {phase}: {line} (log {log})")
    if not done:
        raise CheckError(f"phase {phase}: the bench did not finish (log {log})")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final")
    simulation.folder_arguments(parser)
    parser.add_argument("--sdf", default="", help="SDF of the flat netlist; the pad delay then comes from it")
    parser.add_argument("--phases", type=int, default=8)
    parser.add_argument("--limit", type=float, default=18.0, help="core cycles")
    parser.add_argument("--pad-slew", type=float, default=0.33, help="ns at the pad's input, for the Liberty lookup")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--break-sdf", action="store_true",
                        help="give one cell of the SDF copy a name that the netlist lacks, to see the check fail")
    # A phase of the final netlist with SDF took 1,989 to 2,120 s on eight
    # cores side by side (runs/r18), past the earlier 1,500 s time-out. On
    # this machine it took 2,868 to 2,984 s with six phases side by side
    # (runs/r43) and 3,583 s and more with eight beside a four-thread run,
    # 13 of 15 cores busy (runs/r44), against the 3,600 s time-out that
    # followed r18. The time-out only guards against a bench that hangs.
    parser.add_argument("--seconds", type=int, default=7200, help="time-out of one phase")
    arguments = parser.parse_args()

    def body():
        folder = arguments.out / "strobe_latency"
        case = folder / "case"
        words, strobes = strobe_case.build(case)
        print(f"case: {words} ADC words, {len(strobes)} strobes")

        sdf = Path(arguments.sdf) if arguments.sdf else None
        if sdf and not sdf.exists():
            raise CheckError(f"{sdf} is missing")
        pad_ns = 0.0 if sdf else pad_delay(arguments.pad_slew)
        models = simulation.kit_models(folder / "models", q_delay=sdf is None)
        netlists = simulation.netlist_sources(arguments.stage, simulation.level_folders(arguments), arguments.out,
                                              models, folder)
        scope = []
        if sdf:
            copies = folder / "sdf_copies"
            netlists = [sdf_icarus.netlist_copy(path, copies / f"{path.parent.name}_{path.name}")[0]
                        if path.name != "physical_cells.v" else path for path in netlists]
            sdf, counts = sdf_icarus.sdf_copy(sdf, copies / "slow.sdf", broken=arguments.break_sdf)
            scope = [f"SDF copy: {counts['cells'] - counts['sram_left_out']} of {counts['cells']} cells with their "
                     f"delays ({counts['renamed']} renamed), {counts['sram_left_out']} SRAMs on their models' delays, "
                     f"{counts['wires_left_out']} wire delays left out"]
        files = [*models, *netlists, BENCH]
        compiled = folder / "bench.vvp"
        defines = [f'SDF="{sdf.resolve()}"'] if sdf else []
        simulation.compile_icarus(files, "strobe_latency_tb", compiled, folder / "compile.log",
                                  defines=defines, specify=sdf is not None)
        if sdf:
            log = folder / "annotation.log"
            text = simulation.run_icarus(compiled, [f"+case={case}", "+annotate_only"], log, 1800)
            check_annotation(text, log)
            if "STROBE ANNOTATED" not in text:
                raise CheckError(f"the annotation run did not end as it should (log {log})")
            print(*scope)

        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(run_phase, compiled, case, phase, arguments.phases, pad_ns, arguments.seconds)
                       for phase in range(arguments.phases)]
            rows = [row for future in futures for row in future.result()]

        expected = len(strobes) * arguments.phases
        if len(rows) != expected:
            raise CheckError(f"{len(rows)} strobe latencies measured, {expected} expected")

        lines = [f"stage {arguments.stage}, {'SDF ' + str(sdf) if sdf else f'zero delay plus pad {pad_ns:.3f} ns'}, "
                 f"{arguments.phases} ADC phases, limit {arguments.limit} core cycles",
                 *scope,
                 f"{'strobe':8s} {'position':>8s} {'runs':>5s} {'best':>7s} {'worst':>7s} {'worst phase ps':>15s}"]
        for kind in ("pd", "sfd"):
            for position in range(5):
                selected = [row for row in rows if row[0] == kind and row[1] == position]
                if not selected:
                    continue
                worst = max(selected, key=lambda row: row[2])
                best = min(row[2] for row in selected)
                lines.append(f"{kind:8s} {position:8d} {len(selected):5d} {best:7.2f} {worst[2]:7.2f} {worst[3]:15d}")
        worst = [max((row for row in rows if row[0] == kind), key=lambda row: row[2]) for kind in ("pd", "sfd")]
        figures = [f"strobe_{kind} {latency:.2f} core cycles ({latency * CORE_PERIOD_PS / 1000:.1f} ns) "
                   f"on sample {sample} at phase {phase} ps" for kind, _, latency, phase, sample in worst]
        lines.append("worst " + ", ".join(figures))
        sfd_positions = {row[1] for row in rows if row[0] == "sfd"}
        if sfd_positions != set(range(5)):
            raise CheckError(f"SFD strobes covered word positions {sorted(sfd_positions)} only")
        (folder / "summary.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return max(row[2] for row in worst) <= arguments.limit

    return simulation.main("strobe-latency", body)


if __name__ == "__main__":
    sys.exit(main())
