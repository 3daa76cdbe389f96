import argparse
from collections import Counter

import numpy as np

from .cases import M_SEQUENCE
from .chip import pack_samples
from .receiver import SYMBOL_SAMPLES, RxConfig
from .scenario import Scenario
from .waveform import Blink, Channel, quantize

SPACING_SAMPLES = 45200
FOLD_SPREAD_SYMBOLS = 16


# BLINKS
# Single-path m-sequence blinks at the reset detector settings, each at a
# random alignment and fold phase, spaced so that every frame is reported
def stream(seed, count, noise, preambles, amplitudes, half_widths):
    rng = np.random.default_rng(seed)
    blinks = []
    position = 20000
    for index in range(count):
        blink = Blink(start=position + int(rng.integers(0, SYMBOL_SAMPLES * FOLD_SPREAD_SYMBOLS)),
                      preamble=int(rng.integers(preambles[0], preambles[1] + 1)),
                      channel=Channel(half_width=float(rng.uniform(*half_widths))),
                      amplitude=float(rng.uniform(*amplitudes)), data=0, code=M_SEQUENCE,
                      seed=index + 100 * seed)
        blinks.append(blink)
        position = blink.end + SPACING_SAMPLES
    samples = np.zeros(5 * (blinks[-1].end // 5 + 2000), dtype=complex)
    for blink in blinks:
        blink.add_to(samples)
    return blinks, pack_samples(quantize(samples, noise, seed))


def outcomes(blinks, words):
    run = Scenario("statistics", words, blinks)
    run.configure(RxConfig(code=M_SEQUENCE))
    run.start()
    run.wait_word(len(words) - 1)
    events = run.chip.events
    for blink in blinks:
        pd = [event for event in events if event["kind"] == "pd" and blink.start <= event["sample"] < blink.sfd_end]
        sfd = [event["sample"] - blink.sfd_end for event in events
               if event["kind"] == "sfd" and abs(event["sample"] - blink.sfd_end) < 2 * SYMBOL_SAMPLES]
        yield blink.preamble, bool(pd), sfd


def main():
    parser = argparse.ArgumentParser(description="SFD outcomes of random blinks in the reference model")
    parser.add_argument("--seeds", type=int, nargs="+", default=[11, 12, 13, 14, 15])
    parser.add_argument("--count", type=int, default=40, help="blinks a seed")
    parser.add_argument("--noise", type=float, default=0.5, help="LSB on I and Q")
    parser.add_argument("--preambles", type=int, nargs=2, default=[6, 13])
    parser.add_argument("--amplitudes", type=float, nargs=2, default=[2.0, 2.4])
    parser.add_argument("--half-widths", type=float, nargs=2, default=[1.0, 1.5])
    arguments = parser.parse_args()

    totals = Counter()
    lost = Counter()
    missed_pd = Counter()
    offsets = []
    for seed in arguments.seeds:
        blinks, words = stream(seed, arguments.count, arguments.noise, arguments.preambles,
                               arguments.amplitudes, arguments.half_widths)
        for preamble, pd, sfd in outcomes(blinks, words):
            totals[preamble] += 1
            missed_pd[preamble] += not pd
            lost[preamble] += pd and not sfd
            offsets += sfd

    print(f"{'preamble':>8s} {'blinks':>6s} {'no PD':>6s} {'PD, no SFD':>10s}")
    for preamble in sorted(totals):
        print(f"{preamble:8d} {totals[preamble]:6d} {missed_pd[preamble]:6d} {lost[preamble]:10d}")
    late = sum(offset > 0 for offset in offsets)
    print(f"deciding window end from {min(offsets)} to {max(offsets)} samples after the SFD end, "
          f"{late} of {len(offsets)} after it")


if __name__ == "__main__":
    main()
