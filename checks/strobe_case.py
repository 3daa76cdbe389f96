import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.chip import IRQ_ERROR_EN, IRQ_REPORT_EN, PROCESS_MAX_BEATS, PROCESS_MIN_BEATS  # noqa: E402
from model.chip import pack_samples  # noqa: E402
from model.code import code_registers, m_sequence  # noqa: E402
from model.receiver import ACCUMULATOR_ENDS, SYMBOL_SAMPLES  # noqa: E402
from model.scenario import Scenario  # noqa: E402
from model.waveform import Blink, Channel, quantize  # noqa: E402

# Each row is one blink. It gives the accumulator whose window ends on the
# SFD end or last before it, the samples from that window end to the SFD end,
# the SFD end's position in its ADC word, the preamble symbols, the chip
# amplitude and pulse half width in samples, and the noise in LSB.
BLINKS = (
    (1, 1, 0, 13, 2.0, 1.5, 0.5),
    (2, 32, 1, 10, 2.0, 1.0, 0.5),
    (3, 64, 2, 6, 2.4, 1.25, 0.3),
    (0, 96, 3, 7, 2.3, 1.5, 0.4),
    (1, 127, 4, 11, 2.1, 1.0, 0.45),
    (2, 0, 0, 8, 2.0, 1.5, 0.5),
    (3, 1, 2, 9, 2.2, 1.0, 0.4),
    (0, 0, 4, 12, 2.2, 1.25, 0.35),
)
GAP_SYMBOLS = 2
TAIL_WORDS = 400

# With this seed the noise keeps one SFD symbol of the sixth blink under the
# threshold in the accumulator that ends 128 samples before its SFD end, so
# that the window ending on the SFD end decides, the latest decision that
# any alignment gives. Most seeds decide it 128 samples earlier.
SEED = 140

# An SFD is decided by a window that ends up to about 205 samples before it
DECISION_SPREAD = 205

CODE = m_sequence()


# PLACEMENT
def place(earliest, accumulator, behind, position, preamble, amplitude, half_width):
    offset = (4 * ACCUMULATOR_ENDS[accumulator] + 4 + behind) % SYMBOL_SAMPLES
    start = earliest + (offset - earliest) % SYMBOL_SAMPLES
    while True:
        blink = Blink(start=start, preamble=preamble, amplitude=amplitude, data=0, code=CODE,
                      channel=Channel(half_width=half_width))
        if blink.sfd_end % 5 == position:
            return blink
        start += SYMBOL_SAMPLES


# STREAM
# Each blink follows the one before it closely, and is dropped while an
# earlier frame is processed. Where its SFD could fall inside the range of
# processing times the model refuses the case, so that blink waits until the
# processing has certainly ended and becomes the next accepted frame.
def blinks():
    placed = []
    dropped = set()
    accepted_end = None
    earliest = 4 * SYMBOL_SAMPLES
    for index, row in enumerate(BLINKS):
        blink = place(earliest, *row[:-1])
        if accepted_end is not None:
            elapsed = blink.sfd_end - accepted_end
            if elapsed + DECISION_SPREAD + SYMBOL_SAMPLES < 4 * PROCESS_MIN_BEATS:
                dropped.add(index)
            else:
                later = accepted_end + 4 * PROCESS_MAX_BEATS + DECISION_SPREAD + SYMBOL_SAMPLES
                blink = place(max(earliest, later - (blink.sfd_end - blink.start)), *row[:-1])
        if index not in dropped:
            accepted_end = blink.sfd_end
        placed.append(blink)
        earliest = blink.end + GAP_SYMBOLS * SYMBOL_SAMPLES
    return placed, dropped


# Each blink has its own noise from the end of the one before
def stream(placed):
    samples = np.zeros(5 * (placed[-1].end // 5 + TAIL_WORDS), dtype=complex)
    for blink in placed:
        blink.add_to(samples)
    bounds = [0] + [blink.end for blink in placed[:-1]] + [len(samples)]
    parts = [quantize(samples[begin:end], row[-1], SEED + index)
             for index, (begin, end, row) in enumerate(zip(bounds, bounds[1:], BLINKS))]
    return pack_samples(np.concatenate(parts))


def build(folder):
    placed, dropped = blinks()
    run = Scenario("strobe_latency", stream(placed), placed)
    for index, word in enumerate(code_registers(CODE)):
        run.write(0x20 + index, word)
    run.write(0x01, IRQ_REPORT_EN | IRQ_ERROR_EN)
    run.start()
    run.wait_word(len(run.words) - 1)
    run.check_blinks(dropped=dropped)
    strobes = run.strobes()

    positions = sorted({sample % 5 for kind, sample, _ in strobes if kind == "sfd"})
    if positions != list(range(5)):
        raise RuntimeError(f"the SFD ends fall on word positions {positions} only")
    latest = max(event["sample"] - sample for kind, sample, event in strobes if kind == "sfd")
    if latest != 0:
        raise RuntimeError(f"the latest SFD decision ends {-latest} samples before its SFD end, not on it")

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "adc.hex").write_text("".join(f"{int(word):08x}\n" for word in run.words))
    writes = [line.split()[1:] for line in run.lines if line.startswith("write ")]
    (folder / "writes.txt").write_text("".join(f"{address} {data}\n" for address, data in writes))
    rows = [(kind, event["sample"], sample) for kind, sample, event in strobes]
    (folder / "strobes.txt").write_text("".join(f"{kind} {decided} {sample}\n" for kind, decided, sample in rows))
    return len(run.words), rows
