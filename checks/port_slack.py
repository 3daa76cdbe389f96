#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# TIMING TABLE
# Sign-off writes one record a line, its kind first and its fields after
# tabs, and closes the table with a lone 'end'. A slack record reads
#   slack  max|min  CHECK  PORT_FLAG  SLACK_NS  ENDPOINT  STARTPOINT
# and at an output port the endpoint is the port's name. Records of other
# kinds are not read, but each line must still open with a kind.
KIND = re.compile(r"[a-z_]+")
PATH_DELAYS = ("max", "min")


def read_table(path, failures):
    if not path.is_file():
        failures.append(f"{path} is missing")
        return {}, 0
    worst = {}
    records = 0
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if ended:
            failures.append(f"{where}: a record follows 'end'")
            continue
        if not KIND.fullmatch(fields[0]):
            failures.append(f"{where}: cannot read '{line[:80]}'")
            continue
        if fields[0] == "end":
            ended = True
            continue
        if fields[0] != "slack":
            continue
        records += 1
        try:
            delay, check, flag, slack, endpoint = fields[1], fields[2], int(fields[3]), float(fields[4]), fields[5]
        except (IndexError, ValueError):
            failures.append(f"{where}: cannot read the slack record '{line[:80]}'")
            continue
        if len(fields) != 7 or delay not in PATH_DELAYS or flag not in (0, 1) or not math.isfinite(slack):
            failures.append(f"{where}: cannot read the slack record '{line[:80]}'")
            continue
        if delay == "max" and check == "output setup":
            worst[endpoint] = min(slack, worst.get(endpoint, math.inf))
    if path.is_file() and not ended:
        failures.append(f"{path} does not end with 'end', so the table was cut short")
    return worst, records


# Slack is compared in whole picoseconds, the resolution of the floors:
# the strobe floors are figures of record r38 given to 1 ps, and 1.0's own
# strobe_sfd slack reads 1.702959 ns against its recorded 1.703.
def picoseconds(nanoseconds):
    return round(nanoseconds * 1000)


def floor(text):
    port, separator, value = text.partition("=")
    try:
        if separator and port:
            return port, float(value)
    except ValueError:
        pass
    raise argparse.ArgumentTypeError(f"'{text}' is not PORT=NS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, required=True, help="a sign-off run's timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--floor", type=floor, action="append", required=True, metavar="PORT=NS",
                        help="least output setup slack at the port")
    arguments = parser.parse_args()

    failures = []
    worst, records = read_table(arguments.table, failures)
    print(f"{arguments.table}: {records} slack records")
    print(f"{'port':12s} {'worst slack':>11s} {'floor':>7s} {'margin':>7s}")
    margins = []
    for port, least in arguments.floor:
        if port not in worst:
            failures.append(f"no output setup slack record for {port}")
            continue
        margin = (picoseconds(worst[port]) - picoseconds(least)) / 1000
        margins.append((margin, port))
        print(f"{port:12s} {worst[port]:11.3f} {least:7.3f} {margin:+7.3f}")
        if margin < 0:
            failures.append(f"{port} has {worst[port]:.3f} ns of output setup slack, below its floor of {least:.3f} ns")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print("CHECK port-slack FAIL")
        return 1
    least_margin, port = min(margins)
    print(f"{len(margins)} ports at or above their floors, least margin {least_margin:+.3f} ns at {port}")
    print("CHECK port-slack PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
