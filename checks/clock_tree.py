#!/usr/bin/env python3
import argparse
import os
import sys

import flat_timing
import simulation
from simulation import ROOT, CheckError

UTILIZATION = ROOT / "checks" / "utilization.tcl"
ADC_WORD_BITS = 30


def utilization(arguments):
    figures = {}
    folders = simulation.level_folders(arguments)
    for level in simulation.LEVELS:
        database = folders[level] / f"{arguments.stage}.odb"
        if not database.exists():
            raise CheckError(f"{database} is missing")
        result = arguments.out / arguments.area / f"utilization_{level}.txt"
        result.unlink(missing_ok=True)
        simulation.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(UTILIZATION)],
                       result.with_suffix(".log"), 600,
                       dict(os.environ, DATABASE=str(database), RESULT=str(result)))
        if not result.exists():
            raise CheckError(f"no utilization of {level} (log {result.with_suffix('.log')})")
        figures[level] = {words[0]: float(words[1]) for words in
                          (line.split() for line in result.read_text().splitlines())}
    partition, chip = figures["rx_core"], figures["sindhu_tdoa"]
    if chip["partition_area_um2"] <= 0:
        raise CheckError("the chip database holds no rx_core instance")
    both = chip["cell_area_um2"] + chip["macro_area_um2"] + partition["cell_area_um2"] + partition["macro_area_um2"]
    return (100 * (partition["cell_area_um2"] + partition["macro_area_um2"]) / partition["core_area_um2"],
            100 * both / chip["core_area_um2"])


def main():
    parser = argparse.ArgumentParser()
    flat_timing.common_arguments(parser)
    parser.add_argument("--insertion-limit", type=float, default=3.5, help="ns")
    parser.add_argument("--skew-limit", type=float, default=0.6, help="ns")
    parser.set_defaults(area="clock_tree")
    arguments = parser.parse_args()

    def body():
        netlists = flat_timing.timing_netlists(arguments, arguments.out / arguments.area)
        values = flat_timing.session(arguments, netlists, "func", "slow", {"CLOCKS": "1"})
        for key in ("core_registers", "core_insertion_min", "core_insertion_max",
                    "adc_registers", "adc_insertion_min", "adc_insertion_max"):
            if key not in values or not values[key]:
                raise CheckError(f"no {key} in the clock report")
        registers = int(values["core_registers"][0])
        low, high = (flat_timing.slack(values, key, "core_clk") for key in ("core_insertion_min", "core_insertion_max"))
        adc_registers = int(values["adc_registers"][0])
        adc_low, adc_high = (flat_timing.slack(values, key, "adc_clk") for key in ("adc_insertion_min", "adc_insertion_max"))
        if registers == 0:
            raise CheckError("no register takes core_clk")
        if adc_registers != ADC_WORD_BITS:
            raise CheckError(f"{adc_registers} registers take adc_data from the pads, {ADC_WORD_BITS} expected")
        partition, chip = utilization(arguments)
        skew = high - low

        lines = [f"stage {arguments.stage}, func mode, slow corner, "
                 f"{'no parasitics' if arguments.no_parasitics else 'SPEF of both levels'}",
                 values["liberty"],
                 f"utilization rx_core {partition:.1f}%, chip with both levels {chip:.1f}% (cells and macros over the core)",
                 f"core_clk registers {registers}",
                 f"core_clk insertion {low:.3f} to {high:.3f} ns, limit {arguments.insertion_limit} ns",
                 f"    latest  {values['core_insertion_max'][1]}",
                 f"    earliest {values['core_insertion_min'][1]}",
                 f"core_clk skew {skew:.3f} ns, limit {arguments.skew_limit} ns",
                 f"adc_clk insertion at the {adc_registers} ADC pad registers {adc_low:.3f} to {adc_high:.3f} ns, "
                 f"not judged (planning figure near 1.1 ns; sign-off holds adc_data to its 1.0 to 4.5 ns budget)"]
        (arguments.out / arguments.area / "summary.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return high <= arguments.insertion_limit and skew <= arguments.skew_limit

    return simulation.main("clock-tree", body)


if __name__ == "__main__":
    sys.exit(main())
