#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import simulation
from simulation import ROOT, CheckError

BENCH = ROOT / "checks" / "scan_shift_tb.sv"
CHAINS = 4
EXTRA_BITS = 96


# CHAIN REPORTS
# Each level's report opens with a table, one row a chain, under a header
# whose first column is 'chain'. The partition's table gives 'flops'. The
# chip's gives 'stages' for the whole chain, its own 'top_flops' and the
# 'partition_flops' that it took from the partition's report. A flop that
# takes the falling edge shares a stage with the flop before it, and
# lockup latches add none. The listing below the table is not read.
NUMBERS = {"chain", "flops", "stages", "top_flops", "partition_flops", "lockups", "wire_um"}


def read_report(path):
    if not path.exists():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    while lines and not lines[0].strip():
        lines.pop(0)
    if not lines or lines[0].split()[0] != "chain":
        raise CheckError(f"{path} does not open with the chain table")
    header = lines[0].split()
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            break
        row = {}
        for index, name in enumerate(header):
            if name not in NUMBERS:
                continue
            if index >= len(words) or not words[index].isdigit():
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            row[name] = int(words[index])
        if row["chain"] in rows:
            raise CheckError(f"{path}:{number}: chain {row['chain']} is repeated")
        rows[row["chain"]] = row
    if sorted(rows) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(rows)}, not 0 to {CHAINS - 1}")
    return rows


def chain_lengths(partition_path, chip_path):
    partition = read_report(partition_path)
    chip = read_report(chip_path)
    lengths = []
    for chain in range(CHAINS):
        for row, name in ((partition[chain], "flops"), (chip[chain], "stages"),
                          (chip[chain], "top_flops"), (chip[chain], "partition_flops")):
            if name not in row:
                raise CheckError(f"chain {chain}: no '{name}' column in the chain reports")
        if chip[chain]["partition_flops"] != partition[chain]["flops"]:
            raise CheckError(f"chain {chain}: the chip's report takes {chip[chain]['partition_flops']} partition "
                             f"flops, the partition's report lists {partition[chain]['flops']}")
        lengths.append(chip[chain]["stages"])
    flops = sum(chip[chain]["top_flops"] + partition[chain]["flops"] for chain in range(CHAINS))
    return lengths, flops


def scan_flops(netlist):
    return len(re.findall(r"^\s*sg13g2_sdf\w+\s", netlist.read_text(), re.MULTILINE))


# COMPARISON
# The chain passes when what comes out equals what went in, delayed by its
# reported length, over at least EXTRA_BITS bits. Otherwise the delay that
# fits best is given, to tell a wrong length from a broken chain.
def judge(chain, sent, received, length):
    window = range(length, len(received))
    if len(window) < EXTRA_BITS:
        raise CheckError(f"chain {chain}: only {len(window)} bits compared")
    mismatches = [cycle for cycle in window if received[cycle] != sent[cycle - length]]
    unknown = sum(1 for cycle in window if received[cycle] not in "01")
    ones = sum(1 for cycle in window if sent[cycle - length] == "1")
    if not mismatches and 0 < ones < len(window):
        return True, f"chain {chain}: {length} stages, {len(window)} bits out at that delay ({ones} ones), exact"
    best = min(range(0, len(received) - EXTRA_BITS),
               key=lambda delay: sum(1 for cycle in range(delay, len(received))
                                     if received[cycle] != sent[cycle - delay]))
    return False, (f"chain {chain}: {length} stages, {len(mismatches)} of {len(window)} bits differ "
                   f"({unknown} unknown), first at cycle {mismatches[0] if mismatches else '-'}; "
                   f"the best fit is a delay of {best} cycles")


# Broken input for check-scan-shift-fails: the pads of scan_in[0] and
# scan_in[1] trade nets in a copy of the chip netlist, so that each of the
# two chains shifts the other's pattern.
def swap_inputs(netlists, folder):
    chip = netlists[1]
    text = chip.read_text()
    first, second = ".pad(scan_in[0])", ".pad(scan_in[1])"
    if first not in text or second not in text:
        raise CheckError(f"{chip} has no pad on scan_in[0] or scan_in[1]")
    text = text.replace(first, "\0").replace(second, first).replace("\0", second)
    broken = folder / "broken" / chip.name
    broken.parent.mkdir(parents=True, exist_ok=True)
    broken.write_text(text)
    return [netlists[0], broken]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final")
    simulation.folder_arguments(parser)
    parser.add_argument("--reports", nargs=2, metavar=("RX_CORE", "SINDHU_TDOA"),
                        help="chain reports, by default each level's reports/scan_chains.txt")
    parser.add_argument("--seconds", type=int, default=900)
    parser.add_argument("--broken", action="store_true", help="swap the nets of scan_in[0] and scan_in[1]")
    arguments = parser.parse_args()

    def body():
        folder = arguments.out / "scan_shift"
        levels = simulation.level_folders(arguments)
        reports = arguments.reports or [levels[level] / "reports" / "scan_chains.txt" for level in simulation.LEVELS]
        lengths, listed = chain_lengths(*[Path(path) for path in reports])
        netlists = simulation.netlists(arguments.stage, levels, arguments.out)
        flops = sum(scan_flops(netlist) for netlist in netlists)
        print(f"chain stages {lengths}, {listed} flops in the reports, {flops} scan flops in the netlists")
        if flops != listed:
            raise CheckError(f"the reports' chains hold {listed} flops and the netlists {flops}")

        if arguments.broken:
            netlists = swap_inputs(netlists, folder)
        models = simulation.kit_models(folder / "models")
        sources = [*netlists, simulation.physical_stubs(netlists, models, folder / "physical_cells.v")]
        compiled = folder / "bench.vvp"
        simulation.compile_icarus([*models, *sources, BENCH], "scan_shift_tb", compiled, folder / "compile.log")
        cycles = max(lengths) + EXTRA_BITS
        text = simulation.run_icarus(compiled, [f"+cycles={cycles}"], folder / "run.log", arguments.seconds)
        if "SCAN DONE" not in text:
            raise CheckError(f"the bench did not finish (log {folder / 'run.log'})")
        streams = dict(re.findall(r"^SCAN (IN \d|OUT \d) ([01xz]+)$", text, re.MULTILINE))

        passed = True
        for chain in range(CHAINS):
            sent, received = streams.get(f"IN {chain}"), streams.get(f"OUT {chain}")
            if not sent or not received or len(sent) != cycles or len(received) != cycles:
                raise CheckError(f"chain {chain}: the bench printed no full streams")
            exact, line = judge(chain, sent, received, lengths[chain])
            print(line)
            passed = passed and exact
        return passed

    return simulation.main("scan-shift", body)


if __name__ == "__main__":
    sys.exit(main())
