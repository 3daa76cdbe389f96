from dataclasses import dataclass, replace

import numpy as np

from .chip import (FIFO_OVERFLOW, IRQ_ERROR_EN, IRQ_REPORT_EN, RX_ENABLE, RX_RESET, pack_samples,
                   unpack_words)
from .code import m_sequence
from .receiver import ACCUMULATOR_ENDS, SYMBOL_BEATS, SYMBOL_SAMPLES, TAPS, TICK_BEAT, RxConfig
from .scenario import Scenario, build_stream
from .timeline import ADC_PERIOD, CORE_PERIOD, EVENT_MARGIN, READ_TIME, REPORT_TIME, WRITE_TIME
from .waveform import Blink, Channel, quantize

NOISE = 0.45
AMPLITUDE = 2.6
SPACING_SAMPLES = 45200
MASTER_OFFSET = 0xE5_1234_5678
MASTER_DRIFT = 25e-6

TAGS = {
    "a": Channel(delays=(0.3, 2.1, 5.6, 11.2), gains=(0.45, 1.0, 0.5j, 0.25), rotation=0.7),
    "b": Channel(delays=(0.7, 1.9, 4.4), gains=(1.0, 0.6, -0.3), rotation=2.1),
    "c": Channel(delays=(0.1, 3.3, 7.9, 14.6), gains=(0.35, 0.8, 0.7, 0.3j), rotation=-1.2),
    "d": Channel(delays=(0.55, 1.35), gains=(0.9, 0.7), rotation=3.0),
}


def blink_at(earliest, offset, word_position, preamble, tag="a", seed=0, **options):
    """First blink starting at or after sample earliest whose SFD ends on a grid offset and word position."""
    return placed(earliest, offset, word_position, preamble=preamble, channel=TAGS[tag],
                  amplitude=AMPLITUDE, seed=seed, **options)


def placed(earliest, offset, word_position, **options):
    start = earliest + (offset - earliest) % SYMBOL_SAMPLES
    while True:
        blink = Blink(start=start, **options)
        if blink.sfd_end % 5 == word_position:
            return blink
        start += SYMBOL_SAMPLES


def thresholds(blinks, noise, seed):
    """PD and SFD thresholds at 1/2 and 3/8 of the weakest blink's full-symbol 16 S / E."""
    ratios = []
    for blink in blinks:
        probe = Blink(start=4 * SYMBOL_SAMPLES, preamble=24, channel=blink.channel,
                      amplitude=blink.amplitude, full_scale=blink.full_scale, data=0)
        samples = np.zeros(5 * ((probe.end + 8 * SYMBOL_SAMPLES) // 5), dtype=complex)
        probe.add_to(samples)
        values = quantize(samples, noise, seed)
        symbols = values[probe.start + 2 * SYMBOL_SAMPLES:probe.start + 22 * SYMBOL_SAMPLES]
        symbols = symbols.reshape(20, SYMBOL_SAMPLES, 2)
        history = symbols[:-1].cumsum(axis=0)
        current = symbols[1:]
        product = (current * history).sum(axis=(1, 2))
        energy = np.abs(history).sum(axis=(1, 2))
        ratios.append(float(np.median(16 * product[8:] / energy[8:])))
    full = min(ratios)
    return max(1, min(63, round(full / 2))), max(1, min(63, round(3 * full / 8))), full


def after(previous, preamble, extra=0):
    """Earliest start that keeps the SFD ends at least the blink spacing apart."""
    return previous.sfd_end + 1 + SPACING_SAMPLES - (preamble + 8) * SYMBOL_SAMPLES + extra


def idle_word(before, after_blink, delay=0):
    """A word after the first blink's frame has certainly been reported."""
    word = before.sfd_end // 5 + 12000 + delay
    if word > after_blink.start // 5 - 1000:
        raise RuntimeError("no idle time between the blinks")
    return word


def master_time(local, gap=0):
    return int(round((local + gap) * (1 + MASTER_DRIFT))) + MASTER_OFFSET & ((1 << 40) - 1)


# RUNS
def workload():
    tags = "abcdabcd"
    blinks = []
    for index, tag in enumerate(tags):
        earliest = after(blinks[-1], 24) if blinks else 20000
        blinks.append(blink_at(earliest, 37 * index + 11, index % 5, 24, tag, seed=index))
    words = build_stream(blinks[-1].end // 5 + 2000, blinks, NOISE, 101)
    pd, sfd, full = thresholds(blinks, NOISE, 101)
    run = Scenario("workload", words, blinks)
    run.comment(f"eight blinks at the 12,000-cycle spacing, 16 S / E of a full symbol {full:.1f}")
    run.configure(RxConfig(pd_threshold=pd, sfd_threshold=sfd))
    run.frame_time()
    run.start()
    for index in range(len(blinks)):
        run.wait_queue(1)
        frame = run.chip.reports[-1]
        run.report()
        if index % 2 == 0:
            run.beacon(frame.time, master_time(frame.time))
    run.read(0x2B)
    run.read(0x02)
    run.read(0x0C)
    run.read(0x0D)
    run.read(0x0E)
    run.read(0x0F)
    run.read(0x2C)
    run.check_blinks()
    return run


def align():
    blinks = []
    position = 20000
    sweep = [(127 * quarter + 8 + 33 * lane) for quarter in range(4) for lane in range(4)]
    exact = [0, 124, 252, 380, 0]
    plan = [(offset, index % 5) for index, offset in enumerate(sweep)]
    plan += [(offset, word) for word, offset in enumerate(exact)]
    plan.append((188, 3))
    busy_after = 5
    dropped = set()
    for index, (offset, word) in enumerate(plan):
        tag = "abcd"[index % 4]
        data = 0 if index == busy_after else 4
        blink = blink_at(position, offset, word, 20, tag, seed=index, data=data)
        blinks.append(blink)
        position = after(blink, 20)
        if index == busy_after:
            intruder = blink_at(blink.end + 2 * SYMBOL_SAMPLES, 316, 1, 16, "d", seed=90)
            blinks.append(intruder)
            dropped.add(len(blinks) - 1)

    # After a receive reset, a full-scale blink with its SFD on an accumulator end, and the next
    # preamble straight after it. The second blink is dropped because the first frame is still
    # in processing. Their SFD pattern ends in +1, so that the windows ending just after the
    # detect see that symbol and would raise PD again but for the lockout. With a -1 there they
    # cannot: the window a quarter symbol before the SFD end decides, and the fold stops 9 beats
    # later, before any of the next preamble.
    stop = blinks[-1].sfd_end // 5 + 12000
    first = Blink(start=5 * (stop + 1) + 2 * SYMBOL_SAMPLES, preamble=20, full_scale=True,
                  data=0, pattern=LOCKOUT_PATTERN, channel=Channel(delays=(0.0,)))
    second = Blink(start=first.end, preamble=16, full_scale=True, data=0,
                   pattern=LOCKOUT_PATTERN, channel=Channel(delays=(0.0,)))
    blinks += [first, second]
    dropped.add(len(blinks) - 1)

    words = build_stream(blinks[-1].end // 5 + 2000, blinks, NOISE, 202)
    pd, sfd, full = thresholds(blinks, NOISE, 202)
    run = Scenario("align", words, blinks)
    run.comment(f"SFD boundary over every lane and quarter symbol, 16 S / E {full:.1f}")
    run.configure(RxConfig(pd_threshold=pd, sfd_threshold=sfd))
    run.start()
    for _ in range(len(blinks) - len(dropped) - 1):
        run.wait_queue(1)
        run.report()
    run.read(0x2B)

    run.comment("two blinks back to back with SFD_PATTERN ending in +1, PD only after the lockout")
    run.wait_word(stop)
    run.stop_adc()
    run.write(0x01, RX_RESET | IRQ_REPORT_EN | IRQ_ERROR_EN)
    run.configure(RxConfig(pd_threshold=pd, sfd_threshold=sfd, sfd_pattern=LOCKOUT_PATTERN))
    run.enable()
    run.wait_queue(1)
    run.report()
    run.read(0x2B)
    run.check_blinks(dropped=dropped)
    check_coverage(run)
    check_lockout(run, first)
    return run


LOCKOUT_PATTERN = (0, 1, 0, -1, 1, 0, 0, 1)


def check_lockout(run, blink):
    """A decision inside the lockout after the blink's SFD would have raised PD."""
    detect = [event for event in run.chip.events
              if event["kind"] == "sfd" and event.get("blink") is blink][0]
    config = run.chip.receiver.config
    ignored = [(end, value, energy) for end, _, value, energy, sign in run.chip.receiver.decisions
               if sign is None and detect["beat"] < end <= detect["beat"] + 127]
    if not any(value > 0 and 16 * value >= config.pd_threshold * energy
               for _, value, energy in ignored):
        raise RuntimeError("no decision inside the lockout would raise PD")


def check_coverage(run):
    """Lane and quarter symbol of every SFD boundary, and word positions of both strobes."""
    places = set()
    sfd_words = set()
    pd_words = set()
    for kind, sample, event in run.strobes():
        if kind == "pd":
            pd_words.add(sample % 5)
            continue
        boundary = (sample + 1) % SYMBOL_SAMPLES
        places.add((boundary % 4, boundary // 127))
        sfd_words.add(sample % 5)
    if len(places) != 16 or len(sfd_words) != 5 or len(pd_words) != 5:
        raise RuntimeError(f"align covers {len(places)} lane and quarter places, "
                           f"SFD word positions {sorted(sfd_words)}, PD {sorted(pd_words)}")


SATURATING_SYMBOLS = 8300
SPREAD = Channel(delays=(0.0, 1.0, 2.0, 3.0), gains=(1.0, 1.0, 1.0, 1.0), rotation=np.pi / 4)


def long():
    blinks = []
    position = 3000
    for index, preamble in enumerate((64, 1024, 4096)):
        blink = Blink(start=position + 2 * SYMBOL_SAMPLES + 97 * index, preamble=preamble,
                      full_scale=True, data=0, channel=Channel(delays=(0.0,)))
        blinks.append(blink)
        position = blink.end + SPACING_SAMPLES

    # Four equal paths one sample apart clip every lane to -4 on a negative chip, so the
    # fold of every lane and component passes -32768 after 8,192 symbols and saturates.
    blinks.append(Blink(start=position + 2 * SYMBOL_SAMPLES + 301, preamble=SATURATING_SYMBOLS,
                        amplitude=8.0, data=0, channel=SPREAD))
    pd, sfd, full = thresholds(blinks, 0.0, 0)
    stop = blinks[-1].sfd_end // 5 + 12000
    clip_samples, clip_sfd_beat = clipping_segment()
    near_stop = stop + 1 + len(clip_samples) // 5 + 12000
    near_samples, near_sfd_beat = near_threshold_segment()
    words = build_stream(near_stop + 1 + len(near_samples) // 5 + 2000, blinks, 0.0, 0)
    words[stop + 1:stop + 1 + len(clip_samples) // 5] = pack_samples(clip_samples)
    words[near_stop + 1:near_stop + 1 + len(near_samples) // 5] = pack_samples(near_samples)
    clip = Burst(start=5 * (stop + 1), sfd_end=5 * (stop + 1) + 4 * clip_sfd_beat + 3)
    near = Burst(start=5 * (near_stop + 1), sfd_end=5 * (near_stop + 1) + 4 * near_sfd_beat + 3)
    run = Scenario("long", words, blinks + [clip, near])
    run.comment(f"full-scale noise-free preambles of 64, 1024 and 4096 symbols, 16 S / E {full:.1f}")
    run.comment(f"then {SATURATING_SYMBOLS} symbols on four paths, which saturate the fold in every lane")
    run.comment("SFD_TIMEOUT 0 keeps PD held until the SFD on every length")
    run.comment("NOISE_FACTOR 16 keeps the code sidelobes of a noise-free fold under the threshold")
    run.configure(RxConfig(pd_threshold=pd, sfd_threshold=sfd, sfd_timeout=0, noise_factor=0x80))
    run.start()
    for _ in blinks:
        run.wait_queue(1)
        run.report()
    check_saturation(run.chip.reports[-1])

    run.comment(f"a fold of {CLIP_WINDOW} passes, then PD and SFD in the first pass of the next fold")
    run.comment("the frame has N = 1 and no shift, and its peak tap clips at +32767 in I and Q")
    run.wait_word(stop)
    run.stop_adc()
    run.write(0x01, RX_RESET | IRQ_REPORT_EN | IRQ_ERROR_EN)
    run.configure(RxConfig(code=CLIP_CODE, pd_threshold=52, sfd_threshold=16, fold_window=CLIP_WINDOW,
                           sfd_timeout=0, sfd_pattern=(1,) * 8))
    run.enable()
    run.wait_queue(1)
    run.report()
    check_clipping(run.chip.reports[-1])

    run.comment(f"{NEAR_PASSES} passes at 16 S / E {NEAR_RATIO:.2f} under a PD threshold of {NEAR_THRESHOLD}, "
                "then a step that raises PD")
    run.wait_word(near_stop)
    run.stop_adc()
    run.write(0x01, RX_RESET | IRQ_REPORT_EN | IRQ_ERROR_EN)
    run.configure(RxConfig(pd_threshold=NEAR_THRESHOLD, sfd_threshold=16, fold_window=255,
                           sfd_timeout=0, sfd_pattern=(1,) * 8))
    run.enable()
    run.wait_queue(1)
    run.report()
    run.check_blinks()
    check_near_threshold(run)
    return run


@dataclass
class Burst:
    """A stretch of samples that is not a blink but ends on its SFD decision."""
    start: int
    sfd_end: int
    sfd_lost: bool = False


CLIP_WINDOW = 255
CLIP_CODE = tuple(int(chip) for chip in np.random.default_rng(127).choice([-1, 1], size=127))


def clipping_segment():
    """Lane-0 samples from the first beat after a receive-path reset, and the SFD beat.

    The fold window holds 3 c in passes 1 to 254, which gives 16 S / E = 48 against a PD
    threshold of 52. Pass 255 is zero on grid beats 8 to 30 and then 3 on +1 chips and -4 on
    -1 chips (16 S / E = 56), so that no window of the old fold reaches the threshold but
    accumulator 1 does at grid beat 30 of the restarted fold, where only pass 255 counts.
    Accumulator 2 then matches the all-plus pattern at grid beat 62. Words 71 to 126 and
    0 to 7 still hold the old fold of about 765 c, so tap 0 sums to about 48,000 at N = 1.
    """
    chips = np.array(CLIP_CODE)
    last_symbol = SYMBOL_BEATS * (CLIP_WINDOW - 1)
    restart_symbol = last_symbol + SYMBOL_BEATS
    lane = np.zeros(restart_symbol + 3 * SYMBOL_BEATS, dtype=np.int64)
    for beat in range(TICK_BEAT, last_symbol + TICK_BEAT):
        lane[beat] = 3 * chips[beat % SYMBOL_BEATS]
    for beat in range(last_symbol + 31, restart_symbol + TICK_BEAT):
        lane[beat] = 3 if chips[beat % SYMBOL_BEATS] > 0 else -4

    samples = np.zeros((len(lane), 4, 2), dtype=np.int64)
    samples[:, 0, 0] = lane
    samples[:, 0, 1] = lane
    samples = samples.reshape(-1, 2)
    return samples[:len(samples) - len(samples) % 5], restart_symbol + 62


NEAR_THRESHOLD = 19
NEAR_PASSES = 115
NEAR_DOUBLES = 75
NEAR_RATIO = 16 * (1016 + 3 * NEAR_DOUBLES) / (1016 + NEAR_DOUBLES)
NEAR_STEP = SYMBOL_BEATS * NEAR_PASSES + 95


def near_threshold_segment():
    """Samples in every lane from the first beat after a receive-path reset, and the SFD beat.

    One symbol of +1 and -1, with 75 of its 1,016 values at +2 or -2, repeats, so that every
    window has 16 S / E close to 18.2 against a PD threshold of 19 while E climbs by about
    1,090 a pass to about 125,000. A threshold product that comes out more than 4% low at any
    of these energies raises PD early. After pass 115 the samples go to +3 and -3 from grid
    beat 95, so that accumulator 0 raises PD at grid beat 126 and accumulator 1 matches the
    all-plus pattern at grid beat 30 of the next symbol.
    """
    rng = np.random.default_rng(19)
    magnitudes = np.ones(SYMBOL_BEATS * 8, dtype=np.int64)
    magnitudes[rng.choice(len(magnitudes), NEAR_DOUBLES, replace=False)] = 2
    symbol = (magnitudes * rng.choice([-1, 1], size=len(magnitudes))).reshape(SYMBOL_BEATS, 4, 2)

    sfd_beat = SYMBOL_BEATS * (NEAR_PASSES + 1) + 30
    samples = np.tile(symbol, (NEAR_PASSES + 3, 1, 1))[:sfd_beat + 2 * SYMBOL_BEATS]
    samples[NEAR_STEP:] = 3 * np.sign(samples[NEAR_STEP:])
    samples = samples.reshape(-1, 2)
    return samples[:len(samples) - len(samples) % 5], sfd_beat


def check_near_threshold(run):
    """Before the step every decision lies 3% to 10% under the PD threshold, up to E of 110,000.

    The receive-path reset before the segment cleared the receiver's list of decisions, so
    their beats count from the segment's first beat.
    """
    decisions = [(value, energy) for end, _, value, energy, _ in run.chip.receiver.decisions
                 if energy and end < NEAR_STEP]
    ratios = [16 * value / energy for value, energy in decisions]
    if not all(0.90 * NEAR_THRESHOLD < ratio < 0.97 * NEAR_THRESHOLD for ratio in ratios):
        raise RuntimeError(f"near-threshold decisions from {min(ratios):.2f} to {max(ratios):.2f}")
    if max(energy for _, energy in decisions) < 110000:
        raise RuntimeError("the near-threshold fold never reaches E of 110,000")


def check_clipping(frame):
    """At N = 1 the peak is the one tap clipped to +32767 in I and Q, and no other tap clips."""
    clipped = np.flatnonzero((np.abs(frame.taps) >= 32767).any(axis=1))
    if frame.symbols != 1 or frame.shift != 0:
        raise RuntimeError(f"clipping frame has N = {frame.symbols}, shift {frame.shift}")
    if list(clipped) != [frame.peak] or (frame.taps[frame.peak] != 32767).any():
        raise RuntimeError(f"clipped taps {clipped.tolist()}, peak {frame.taps[frame.peak].tolist()}")


def check_saturation(frame):
    """The fold of the long blink reaches the negative limit in every lane, I and Q."""
    folded = frame.extra["folded"]
    reached = (folded == -32768).any(axis=0)
    if not reached.all():
        raise RuntimeError(f"the fold saturates in lanes and components {reached.tolist()} only")


def window():
    fold_window = 8
    for shift in range(0, 60 * 4 * 127, 4 * 17):
        first = 20000 + shift
        blinks = [Blink(start=first, preamble=20, channel=TAGS["b"], amplitude=AMPLITUDE, seed=5)]
        blinks.append(blink_at(after(blinks[0], 20), 300, 4, 20, "c", seed=6))
        words = build_stream(blinks[-1].end // 5 + 2000, blinks, NOISE, 303)
        pd, sfd, full = thresholds(blinks, NOISE, 303)
        run = Scenario("window", words, blinks)
        config = RxConfig(pd_threshold=pd, sfd_threshold=sfd, fold_window=fold_window)
        run.configure(config)
        run.start()
        run.wait_queue(1)
        raise_event = [event for event in run.chip.events if event["kind"] == "pd"][0]
        if raise_event["accumulator"] == 0 and raise_event["window_count"] == fold_window:
            break
    else:
        raise RuntimeError("no blink start puts PD on the last symbol of a fold window")
    run.lines.insert(0, f"# PD on accumulator 0 in pass {fold_window} of a {fold_window}-pass "
                        f"fold window, 16 S / E {full:.1f}")
    run.report()
    run.wait_queue(1)
    run.report()
    run.check_blinks()
    if run.chip.reports[0].symbols <= fold_window:
        raise RuntimeError("the fold restarted after PD on the last symbol of its window")
    return run


def spi():
    blinks = []
    for index in range(3):
        earliest = after(blinks[-1], 20) if blinks else 20000
        blinks.append(blink_at(earliest, 61 + 150 * index, index, 20, "abc"[index], seed=index))
    words = build_stream(blinks[-1].end // 5 + 2000, blinks, NOISE, 404)
    pd, sfd, full = thresholds(blinks, NOISE, 404)
    run = Scenario("spi", words, blinks)
    run.comment("register access at several SCK phases and back-to-back report reads")
    config = RxConfig(pd_threshold=pd, sfd_threshold=sfd)
    run.configure(config)
    tracker_sweep(run, np.random.default_rng(404), 48)
    run.start()
    run.read(0x00)
    for phase in (0, 1830, 3650, 5480):
        run.sck_phase(phase)
        run.read(0x28)
        run.read(0x29)
        run.read(0x2A)
        run.write(0x08, 0xA5C3_0F00 + phase)
        run.read(0x08)
    run.sck_phase(900)
    run.wait_queue(3)
    for address in range(0x20, 0x28):
        run.read(address)
    run.read(0x02)
    for _ in blinks:
        run.report()
    run.report_empty()
    run.read(0x02)
    run.read(0x2B)
    run.check_blinks()
    return run


MASK40 = (1 << 40) - 1
NMAX_VALUES = (0, 1, 2, 3, 5, 16, 100, 255)

# The last beacon lies 3.5 x 2^33 local units before the stream starts, so that the
# conversions of the first reports take a long interval and the final drift.
FINAL_BEACON = -(7 << 32) & MASK40


def sweep_interval(rng):
    bits = int(rng.integers(0, 31)) if rng.random() < 0.5 else 30
    scaled = (1 << bits) | int(rng.integers(0, 1 << bits)) if bits else 1
    return scaled << 8 | int(rng.integers(0, 256))


def sweep_residual(rng):
    magnitude = int(rng.integers(0, 1 << int(rng.integers(1, 36))))
    return -magnitude if rng.random() < 0.5 else magnitude


def interval_groups(scaled):
    """Three-bit groups of a scaled interval at even bit offsets, bit -1 taken as zero."""
    extended = scaled << 1
    return {(offset, extended >> 2 * offset & 7) for offset in range(16)}


def tracker_sweep(run, rng, count):
    """Beacon updates over the whole range of offsets, drifts and intervals, before the stream."""
    run.comment("tracker updates with long and short intervals, large residuals and rejected pairs")
    steps = []
    for _ in range(count):
        if rng.random() < 0.1:
            steps.append(("nmax", int(rng.choice(NMAX_VALUES))))
        elif rng.random() < 0.1:
            steps.append(("reject", -int(rng.integers(-255, 1 << 38))))
        else:
            steps.append(("beacon", sweep_interval(rng), sweep_residual(rng)))

    # Short intervals with residuals beyond 32 bits drive the drift to both limits.
    steps[count // 3:count // 3] = [("beacon", 1 << 8, 1 << 34), ("beacon", 3 << 8, 1 << 33)]
    steps[2 * count // 3:2 * count // 3] = [("beacon", 2 << 8, -(1 << 34)),
                                            ("beacon", 5 << 8, -(1 << 35))]
    steps.append(("nmax", 16))

    tracker = run.chip.tracker
    local = wrap40(FINAL_BEACON - sum(step[1] for step in steps if step[0] == "beacon"))
    run.beacon(local, int(rng.integers(0, 1 << 40)))
    seen = set()
    for step in steps:
        if step[0] == "nmax":
            run.write(0x0C, step[1])
            run.read(0x0C)
            continue
        if step[0] == "reject":
            run.beacon(wrap40(tracker.last_local + step[1]), int(rng.integers(0, 1 << 40)))
            run.read(0x03)
            run.write(0x03, 0x08)
            run.read(0x0C)
            continue
        _, interval, residual = step
        local = wrap40(local + interval)
        predicted = tracker.theta + ((tracker.drift * tracker.scaled_interval(local)) >> 24)
        if tracker.synchronized and tracker.drift:
            seen |= interval_groups(interval >> 8)
        run.beacon(local, wrap40(local + predicted + residual))
        run.read(0x0C)
        run.read(0x0D)
        run.read(0x0E)
        run.read(0x0F)

    # Every group of the drift product's interval operand is met with a drift in use.
    wanted = {(offset, group) for offset in range(16) for group in range(8)
              if (offset or group % 2 == 0) and (offset < 15 or group < 4)}
    if not wanted <= seen:
        raise RuntimeError(f"tracker sweep misses interval groups {sorted(wanted - seen)}")
    if local != FINAL_BEACON or not tracker.synchronized or not tracker.drift:
        raise RuntimeError("the tracker sweep does not end synchronized on its final beacon")

    # The stream has not started and will start from the host's own write, so the spread
    # that hundreds of SPI frames gave the host time is dropped rather than carried into it.
    if run.timeline.running:
        raise RuntimeError("the tracker sweep must come before the stream starts")
    run.timeline.earliest = run.timeline.latest


def wrap40(value):
    return value & MASK40


def rxreset():
    blinks = []
    for index, extra in enumerate((0, 0, 55000, 40000, 80000)):
        earliest = after(blinks[-1], 20, extra) if blinks else 20000
        blinks.append(blink_at(earliest, 90 + 71 * index, index, 20, "abcda"[index], seed=index))
    words = build_stream(blinks[-1].end // 5 + 2000, blinks, NOISE, 505)
    pd, sfd, full = thresholds(blinks, NOISE, 505)
    run = Scenario("rxreset", words, blinks)
    run.comment(f"receive-path reset and receiver disable in mid-traffic, 16 S / E {full:.1f}")
    run.configure(RxConfig(pd_threshold=pd, sfd_threshold=sfd))
    run.start()
    run.wait_queue(1)
    run.report()
    frame = run.chip.reports[-1]
    run.beacon(frame.time, master_time(frame.time))

    run.wait_queue(1)
    run.comment("receive-path reset with adc_clk running and a report queued")
    idle = idle_word(blinks[1], blinks[2])
    run.wait_word(idle)
    run.write(0x01, 0x0F)
    run.read(0x02)
    run.report_empty()
    run.read(0x2B)
    run.read(0x2C)
    run.wait_word(idle + 3000)
    run.stop_adc()
    run.write(0x01, 0x0C)
    run.read(0x02)
    run.read(0x2B)
    run.enable()
    run.wait_queue(1)
    run.report()

    run.comment("receiver disabled early in a preamble, the first beat after enable a symbol tick")
    run.wait_word(tick_restart_word(run, blinks[3]))
    run.disable()
    run.wait_cycles(400)
    run.read(0x03)
    run.comment("TIME_LOST cleared while the beats stay stopped, once per stop")
    run.write(0x03, 0x04)
    run.wait_cycles(200)
    run.read(0x03)
    run.enable()
    run.read(0x0C)
    run.write(0x03, 0x04)
    run.wait_queue(1)
    run.report()

    run.comment("FIFO filled by bursts of 8 and 9 words, then receive-path resets with adc_clk stopped")
    # The bursts start at an odd and an even FIFO position, so that a full flag one entry
    # early or late shows whatever the Gray code of the position.
    idle = idle_word(blinks[3], blinks[4])
    burst_segment(run, idle + 1 - fifo_words(run, idle) % 2, FIFO_DEPTH)
    idle += 2000
    burst_segment(run, idle + fifo_words(run, idle) % 2, FIFO_DEPTH + 1)
    run.wait_queue(1)
    run.report()
    run.read(0x2B)
    run.check_blinks()
    return run


FIFO_DEPTH = 8
BURST_PERIOD = 1.0


def fifo_words(run, word):
    """Words written into the FIFO since its last reset when the stream stops at word."""
    return word - run.timeline.segments[-1].first_word


def read_overflow(run, value):
    run.timeline.wait(READ_TIME)
    run.lines.append(f"read_mask 0x03 0x{value:08X} 0x{FIFO_OVERFLOW:08X}")


def burst_segment(run, word, edges):
    """Stop, offer a burst of words faster than the FIFO is read, then reset the receive path.

    Up to eight words of a burst fill the empty FIFO, and a ninth overflows it.
    """
    run.wait_word(word)
    run.stop_adc()
    run.wait_cycles(30)
    run.lines.append(f"adc_burst {edges}")
    run.timeline.wait((CORE_PERIOD + edges * BURST_PERIOD, 2 * CORE_PERIOD + edges * BURST_PERIOD))
    overflow = FIFO_OVERFLOW if edges > FIFO_DEPTH else 0
    read_overflow(run, overflow)
    if overflow:
        run.write(0x03, FIFO_OVERFLOW)
        read_overflow(run, 0)
    run.write(0x01, 0x0E)
    run.read(0x02)
    run.write(0x01, 0x0C)
    run.read(0x2B)
    run.enable()


def tick_restart_word(run, blink):
    """Word at which a disable leaves samples in the gearbox and the next beat is a tick.

    The word lies in the first preamble symbols, before PD can rise, so the fold that starts
    at the first beat after enable carries the rest of the preamble to PD and SFD.
    """
    chip = run.chip
    first = max(chip.next_word, blink.start // 5 + 1)
    for word in range(first, first + 3 * SYMBOL_SAMPLES // 5):
        held = len(chip.leftover[0]) + 5 * (word - chip.next_word)
        beat = chip.receiver.beat + held // 4
        residue = unpack_words(chip.words[word - 1:word])[5 - held % 4:]
        if beat % 127 == TICK_BEAT and held % 4 and residue.any():
            return word
    raise RuntimeError("no word in the preamble puts the next beat on a tick")


def chipreset():
    blinks = []
    for index, extra in enumerate((0, 0, 40000)):
        earliest = after(blinks[-1], 20, extra) if blinks else 20000
        blinks.append(blink_at(earliest, 200 + 101 * index, index + 1, 20, "bcd"[index], seed=index))
    words = build_stream(blinks[-1].end // 5 + 2000, blinks, NOISE, 606)
    pd, sfd, full = thresholds(blinks, NOISE, 606)
    config = RxConfig(pd_threshold=pd, sfd_threshold=sfd)

    # Idle words, then the last-tap segment
    stop = blinks[-1].sfd_end // 5 + 12000
    last_samples = last_tap_segment()
    last_start = 5 * (stop + 1)
    idle = np.zeros(stop + 1 - len(words), dtype=np.int64)
    words = np.concatenate([words, idle, pack_samples(last_samples)])
    last = Burst(start=last_start, sfd_end=last_start + 4 * LAST_TAP_SFD_BEAT + 3)
    run = Scenario("chipreset", words, blinks + [last])
    run.comment(f"rst_n in mid-traffic with a report queued, 16 S / E {full:.1f}")
    run.configure(config)
    run.start()
    run.wait_queue(1)
    run.report()
    run.wait_queue(1)
    run.wait_word(idle_word(blinks[1], blinks[2]))
    run.chip_reset()
    run.read(0x28)
    run.read(0x02)
    run.read(0x2B)
    run.read(0x01)
    run.report_empty()
    run.comment("SEARCH_WINDOW 0 after the reset, with the tap before the peak over the threshold")
    run.configure(RxConfig(pd_threshold=pd, sfd_threshold=sfd, search_window=0))
    run.start()
    run.wait_queue(1)
    run.report()
    run.read(0x2B)
    check_tap_before_peak(run.chip.reports[-1])

    run.comment("a frame whose peak is tap 507, so that it takes the last step of the last lag pass")
    run.wait_word(stop)
    run.stop_adc()
    run.write(0x01, RX_RESET | IRQ_REPORT_EN | IRQ_ERROR_EN)
    run.configure(RxConfig(code=CLIP_CODE, pd_threshold=16, sfd_threshold=16, sfd_pattern=(1,) * 8))
    run.enable()
    run.wait_queue(1)
    run.report()
    run.check_blinks()
    check_last_tap(run.chip.reports[-1])
    return run


LAST_TAP_PASSES = 9

LAST_TAP_SFD_BEAT = 1046


def last_tap_segment():
    """Lane-3 samples from the first beat after a receive-path reset.

    Beat k holds 3 c[(k + 1) mod 127] in I and Q for LAST_TAP_PASSES symbols and zeros after
    them, so the fold correlates with the code at tap 507 alone. That tap is the last of the
    last lag pass, and with every chip of CLIP_CODE non-zero the last step of that pass adds
    c[126] F[125], a 127th of the peak.
    """
    chips = np.array(CLIP_CODE)
    lane = np.zeros(SYMBOL_BEATS * (LAST_TAP_PASSES + 3), dtype=np.int64)
    beats = np.arange(SYMBOL_BEATS * LAST_TAP_PASSES)
    lane[beats] = 3 * chips[(beats + 1) % SYMBOL_BEATS]
    samples = np.zeros((len(lane), 4, 2), dtype=np.int64)
    samples[:, 3, 0] = lane
    samples[:, 3, 1] = lane
    samples = samples.reshape(-1, 2)
    return samples[:len(samples) - len(samples) % 5]


def check_last_tap(frame):
    """The peak is tap 507, and c[126] F[125] is part of it."""
    if frame.peak != TAPS - 1 or CLIP_CODE[-1] == 0:
        raise RuntimeError(f"the last-tap frame peaks at tap {frame.peak}")


def check_tap_before_peak(frame):
    """The search reads only the tap before the peak, which is over the threshold, and the peak."""
    if frame.no_path or frame.magnitudes[(frame.peak - 1) % TAPS] <= frame.threshold:
        raise RuntimeError("the tap before the peak is not over the threshold")
    if frame.first_path != frame.peak or frame.fraction != 0:
        raise RuntimeError(f"first path {frame.first_path} and fraction {frame.fraction} at peak {frame.peak}")


def csabort():
    first = blink_at(20000, 140, 0, 20, "a", seed=0)
    blinks = [first, blink_at(after(first, 20, 40000), 230, 2, 20, "d", seed=1)]
    words = build_stream(blinks[-1].end // 5 + 2000, blinks, NOISE, 707)
    pd, sfd, full = thresholds(blinks, NOISE, 707)
    run = Scenario("csabort", words, blinks)
    run.comment("spi_cs_n raised in mid-frame, then full accesses")
    run.configure(RxConfig(pd_threshold=pd, sfd_threshold=sfd))
    run.start()
    run.wait_queue(1)
    run.cs_abort(0x90, 100)
    run.read(0x02)
    run.cs_abort(0x90, 143)
    run.wait_queue(2)
    run.report()

    # The pop request toggles, so cuts after an odd number of pops are checked as well.
    run.comment("REPORT reads cut in the command, turnaround and data after one pop")
    for bits in (8, 16, 17, 100, 143):
        run.cs_abort(0x90, bits)
        run.read(0x02)
    run.report()
    run.report_empty()
    run.read(0x02)
    run.cs_abort(0x28, 39)
    run.read(0x28)
    run.cs_abort(0x0C, 20)
    run.read(0x0C)
    run.cs_abort(0x80, 5)
    run.read(0x00)
    run.check_blinks()
    return run


# Frames come 8,781 core cycles apart, 529 over the measured frame time and 281 over the
# model's bound. The pops of the first frames sweep across the push of the next one.
QUEUE_SPACING_WORDS = 6400
PUSH_DELTAS = (-6, -5, -4, -3, -2, -1, 0, 1)


def queuefull():
    count = 260 + len(PUSH_DELTAS)
    preamble = 16
    blinks = [Blink(start=4000 + 5 * QUEUE_SPACING_WORDS * index + 3 * SYMBOL_SAMPLES,
                    preamble=preamble, full_scale=True, data=0, channel=Channel(delays=(0.0,)))
              for index in range(count)]
    drained = (blinks[-1].sfd_end + 4 * 16000) // 5
    drain = int((count + 8) * REPORT_TIME[1] / ADC_PERIOD)
    last = Blink(start=5 * (drained + drain) + 155, preamble=preamble, full_scale=True, data=0,
                 channel=Channel(delays=(0.0,)))
    blinks.append(last)
    words = build_stream(last.end // 5 + 2000, blinks, 0.0, 0)
    pd, sfd, full = thresholds(blinks[:1], 0.0, 0)
    run = Scenario("queuefull", words, blinks)
    run.comment(f"{count} frames, 16 S / E {full:.1f}")
    run.comment(f"the first {len(PUSH_DELTAS)} frames read as the next one is pushed, then no reads")
    run.configure(RxConfig(pd_threshold=pd, sfd_threshold=sfd, noise_factor=0x80))
    run.start()
    for number, delta in enumerate(PUSH_DELTAS, 2):
        run.report_at_push(number, delta)
    run.wait_word(drained)
    run.read(0x2B)
    run.read(0x03)
    run.read(0x02)
    run.read(0x2C)
    while run.chip.queue:
        run.report()
    run.report_empty()
    run.read(0x02)
    run.read(0x2B)
    run.write(0x03, 0x02)
    run.read(0x03)
    run.wait_queue(1)
    run.report()
    run.check_blinks(dropped={count - 2, count - 1})
    return run


def nosfd():
    timeout = 32
    first = blink_at(20000, 210, 1, 16, "a", seed=1, sfd_lost=True, data=0)
    second_start = first.start + (16 + timeout + 6) * SYMBOL_SAMPLES
    second = blink_at(second_start, 430, 3, 20, "c", seed=2)
    blinks = [first, second]
    noisy = build_stream(second.end // 5 + 2000, blinks, NOISE, 808)
    pd, sfd, full = thresholds(blinks, NOISE, 808)
    stop = second.sfd_end // 5 + 10000
    restart = stop + 1
    held_words, held_blinks = held_pd_segment(restart)
    words = np.zeros(restart + len(held_words), dtype=np.int64)
    words[:len(noisy)] = noisy
    words[restart:] = held_words
    run = Scenario("nosfd", words, blinks + held_blinks)
    run.comment(f"a blink whose SFD is lost, then a blink from another tag, 16 S / E {full:.1f}")
    run.configure(RxConfig(pd_threshold=pd, sfd_threshold=sfd, sfd_timeout=timeout))
    run.start()
    run.wait_queue(1)
    run.report()
    run.report_empty()
    run.read(0x2B)
    run.read(0x2C)

    run.comment(f"after a receive-path reset and noise-free, PD held for {HELD_SYMBOLS} symbols "
                f"at SFD_TIMEOUT 0, then SFD_TIMEOUT 0x{LATE_TIMEOUT:02X} written while it is held")
    run.wait_word(stop)
    run.stop_adc()
    run.write(0x01, RX_RESET | IRQ_REPORT_EN | IRQ_ERROR_EN)
    config = RxConfig(code=M_SEQUENCE, sfd_timeout=0)
    run.configure(config)

    # Drop the spread that host time has gathered up to here: enable restarts adc_clk from the
    # host's own write, so the stream shares it. This narrows the ticks that the DETECT_CONFIG
    # write below may reach.
    run.timeline.earliest = run.timeline.latest
    run.enable()
    run.wait_word(restart + HELD_SYMBOLS * SYMBOL_SAMPLES // 5)
    held = run.read(0x2C)

    # Timeout while PD is held
    config.sfd_timeout = LATE_TIMEOUT
    first_beat = 5 * (write_while_running(run, 0x28, config.detect_register) - restart) // 4
    ticks = (next_tick(first_beat), next_tick(run.chip.receiver.beat))
    read_beat = ticks[1] + 2 * SYMBOL_BEATS
    run.wait_word(restart + 4 * read_beat // 5)
    cleared = run.read(0x2C)

    run.comment("the next blink is folded from the restart at the timeout")
    run.wait_queue(1)
    run.report()
    run.read(0x2B)
    run.read(0x2C)
    run.check_blinks(lost={0, 2})
    check_pd_age(run, held, cleared, read_beat)
    check_timeout_restart(run, (held_blinks[1].start - 5 * restart) // 4, ticks)
    return run


# PD is held for HELD_SYMBOLS at SFD_TIMEOUT 0 from a preamble whose SFD is lost, an age above
# 255 whose value modulo 256 stays far under LATE_TIMEOUT.
HELD_SYMBOLS = 300
LATE_TIMEOUT = 0xB3


def held_pd_segment(first_word):
    """Noise-free words from first_word on, and their two blinks at stream positions.

    The first blink loses its SFD and the second starts HELD_SYMBOLS + 12 symbols after it.
    """
    clean = dict(channel=Channel(half_width=1.0), amplitude=3.0, data=0, code=M_SEQUENCE)
    held = Blink(start=2 * SYMBOL_SAMPLES, preamble=12, sfd_lost=True, **clean)
    later = Blink(start=(HELD_SYMBOLS + 14) * SYMBOL_SAMPLES, preamble=10, **clean)
    words = build_stream(later.end // 5 + 2000, [held, later], 0.0, 0)
    return words, [replace(blink, start=blink.start + 5 * first_word) for blink in (held, later)]


def next_tick(beat):
    return beat + (TICK_BEAT - beat) % SYMBOL_BEATS


def write_while_running(run, address, data):
    """Register write with the stream running, which Scenario.write refuses for the configuration.

    The model applies it after the latest word that the write may meet. Returns the last word
    sampled by the earliest time that the write may land, so that the case can check that the
    outcome is the same for any tick from that word on.
    """
    timeline = run.timeline
    timeline.spend(WRITE_TIME)
    first_word = timeline.word_at(timeline.earliest - EVENT_MARGIN, late=False)
    run.chip.feed_to(timeline.word_at(timeline.latest, late=True))
    run.chip.write(address, data)
    run.lines.append(f"write 0x{address:02X} 0x{data:08X}")
    return first_word


def beats_since_reset(run, kind):
    """Beats of the chip events of one kind since the last receive-path reset."""
    events = run.chip.events
    reset = max(index for index, event in enumerate(events) if event["kind"] == "rx_reset")
    return [event["beat"] for event in events[reset:] if event["kind"] == kind]


def check_pd_age(run, held, cleared, read_beat):
    """PD times out over 255 symbols after its raise, its age modulo 256 under SFD_TIMEOUT at the read."""
    raise_beat = beats_since_reset(run, "pd")[0]
    timeout_beat = beats_since_reset(run, "pd_timeout")[0]
    first_tick = next_tick(raise_beat)
    age = 1 + (timeout_beat - first_tick) // SYMBOL_BEATS
    wrapped = (1 + (read_beat - first_tick) // SYMBOL_BEATS) % 256
    if not held & 1 or cleared & 1 or age < 256 or wrapped >= LATE_TIMEOUT:
        raise RuntimeError(f"RX_STATUS 0x{held:X} then 0x{cleared:X}, PD timeout at age {age}, "
                           f"{wrapped} modulo 256 at the read")


def check_timeout_restart(run, start_beat, ticks):
    """The blink starts after the last tick the write may reach and raises PD within a fold window of the first."""
    raise_beat = beats_since_reset(run, "pd")[-1]
    window_end = ticks[0] + run.chip.receiver.config.fold_window * SYMBOL_BEATS
    if start_beat < ticks[1] or raise_beat >= window_end:
        raise RuntimeError(f"blink from beat {start_beat} with PD at beat {raise_beat} "
                           f"against restart ticks {ticks}")


def timelost():
    blinks = []
    for index, tag in enumerate("abcabcab"):
        extra = {4: 40000, 7: 60000}.get(index, 0)
        earliest = after(blinks[-1], 20, extra) if blinks else 20000
        blinks.append(blink_at(earliest, 77 + 53 * index, index % 5, 20, tag, seed=index))
    words = build_stream(blinks[-1].end // 5 + 2000, blinks, NOISE, 909)
    pd, sfd, full = thresholds(blinks, NOISE, 909)

    # Idle words, then the short-history segment
    stop = blinks[-1].sfd_end // 5 + 12000
    short_samples = short_history_segment()
    short_start = 5 * (stop + 1)
    idle = np.zeros(stop + 1 - len(words), dtype=np.int64)
    words = np.concatenate([words, idle, pack_samples(short_samples)])
    short_stop = short_start + 4 * SHORT_STOP_BEAT
    short = [Burst(start=short_start, sfd_end=short_stop, sfd_lost=True),
             Burst(start=short_stop, sfd_end=short_start + len(short_samples), sfd_lost=True)]
    run = Scenario("timelost", words, blinks + short)
    run.comment(f"tracker converged, receiver disabled for 1 ms, 16 S / E {full:.1f}")
    run.configure(RxConfig(pd_threshold=pd, sfd_threshold=sfd))
    run.start()
    gap = 0
    for index in range(len(blinks)):
        if index == 4:
            run.comment("receiver disabled for 137,000 core cycles")
            run.wait_word(idle_word(blinks[3], blinks[4]))
            run.disable()
            run.wait_cycles(137000)
            run.enable()
            gap += round(137000 * CORE_PERIOD / 1e9 * 499.2e6 * 128)
        if index == 7:
            run.comment("adc_clk paused without a reset")
            run.wait_word(idle_word(blinks[6], blinks[7], 3000))
            run.stop_adc()
            run.wait_cycles(200)
            run.run_adc()
            run.read(0x0C)
        run.wait_queue(1)
        frame = run.chip.reports[-1]
        if index == 5:
            run.comment("a queued report leaves irq low until IRQ_REPORT_EN is set")
            run.irq()
            run.write(0x01, RX_ENABLE | IRQ_REPORT_EN | IRQ_ERROR_EN)
            run.irq()
        run.report()
        if index in (0, 1, 2, 4, 5):
            run.beacon(frame.time, master_time(frame.time, gap))
        run.read(0x0C)
        run.read(0x02)
        if index == 4:
            run.read(0x03)
            run.comment("irq from TIME_LOST alone, then cleared by RW1C with IRQ_REPORT_EN off")
            run.irq()
            run.write(0x01, RX_ENABLE | IRQ_ERROR_EN)
            run.irq()
            run.write(0x01, RX_ENABLE)
            run.irq()
            run.write(0x01, RX_ENABLE | IRQ_ERROR_EN)
            run.irq()
            run.write(0x03, 0x04)
            run.irq()
        if index == 6:
            run.comment("a beacon older than the last one is rejected")
            last = run.chip.tracker.last_local
            run.beacon(last - 1000, master_time(last - 1000, gap))
            run.read(0x03)
            run.read(0x0C)
            run.write(0x03, 0x08)
    run.read(0x03)
    run.read(0x0D)
    run.read(0x0E)
    run.read(0x0F)

    run.comment("a time loss that leaves seven decisions before the SFD pattern, which must not match")
    run.wait_word(stop)
    run.stop_adc()
    run.write(0x01, RX_RESET | IRQ_REPORT_EN | IRQ_ERROR_EN)
    run.configure(RxConfig(pd_threshold=16, sfd_threshold=16))
    run.enable()
    run.wait_word((short_stop - 1) // 5)
    run.stop_adc()
    run.wait_cycles(40)
    run.run_adc()
    run.wait_word((short_start + len(short_samples)) // 5 + 3000)
    run.read(0x2B)
    run.read(0x02)
    run.check_blinks(lost={len(blinks), len(blinks) + 1})
    check_short_history(run)
    return run


SHORT_PASSES = (3,) * 13 + (3, -2, 3, 0, 0, -2, 0, 0)
SHORT_STOP_BEAT = TICK_BEAT + 12 * SYMBOL_BEATS + 37


def short_history_segment():
    """Samples in every lane from the first beat after a receive-path reset.

    One symbol of +1 and -1 is repeated, scaled by SHORT_PASSES for each pass from grid beat 8.
    The stream stops at grid beat 45 of pass 12 for a time loss, which clears PD and the sign
    histories and restarts the fold at the next tick. The windows cut by the stop raise PD
    again. Accumulator 0 decides +1 on its cut window, 0 on the first pass of the new fold, and
    -1, +1, 0, 0 and -1 on the passes scaled by -2, 3, 0, 0 and -2 against a fold of 3, 1,
    4, 4 and 4. Its seven entries match entries 1 to 7 of the default SFD_PATTERN behind the
    cleared entry 0, which must not count as an SFD.
    """
    rng = np.random.default_rng(45)
    symbol = rng.choice([-1, 1], size=(SYMBOL_BEATS, 4, 2))
    beats = TICK_BEAT + SYMBOL_BEATS * len(SHORT_PASSES)
    grid = np.arange(beats) % SYMBOL_BEATS
    scale = np.zeros(beats, dtype=np.int64)
    scale[TICK_BEAT:] = np.repeat(SHORT_PASSES, SYMBOL_BEATS)
    samples = (scale[:, None, None] * symbol[grid]).reshape(-1, 2)
    return samples[:len(samples) - len(samples) % 5]


def check_short_history(run):
    """Accumulator 0 holds exactly the seven entries that match the pattern behind a cleared entry."""
    pattern = tuple(run.chip.receiver.config.sfd_pattern)
    signs = [sign for end, accumulator, _, _, sign in run.chip.receiver.decisions
             if accumulator == 0 and end >= SHORT_STOP_BEAT and sign is not None]
    if tuple(signs[:7]) != pattern[1:] or pattern[0] != 0:
        raise RuntimeError(f"accumulator 0 decides {signs[:8]} after the time loss")


M_SEQUENCE = m_sequence()
# SFD end after the window end in samples, preamble symbols, chip amplitude, pulse half width
# and noise. The offset moves by up to four samples to put the SFD end on its word position.
LATE_BLINKS = (
    (64, 13, 2.4, 1.0, 0.3),
    (127, 6, 2.0, 1.5, 0.5),
    (71, 10, 2.2, 1.2, 0.4),
    (120, 8, 2.1, 1.4, 0.45),
    (78, 12, 2.3, 1.1, 0.35),
    (85, 7, 2.2, 1.3, 0.4),
    (92, 11, 2.0, 1.0, 0.3),
    (99, 9, 2.4, 1.5, 0.5),
    (106, 6, 2.3, 1.2, 0.45),
    (113, 13, 2.0, 1.3, 0.35),
)
FOLD_SYMBOLS = 16
GRID_STEP = 13

# A frame takes about 60 symbols, so with SFD ends 24 symbols apart two blinks in three are
# dropped and no SFD comes near the end of a frame.
CLOSE_SPACING = 24


def sfdalign():
    # Late SFD ends at the reset thresholds
    late = []
    noises = []
    detect_beat = TICK_BEAT - 9
    for index, (offset, preamble, amplitude, half_width, noise) in enumerate(LATE_BLINKS):
        earliest = after(late[-1], late[-1].preamble) if late else 20000
        blink, window_last = late_blink(earliest, detect_beat, index % 4, offset, index % 5,
                                        preamble=preamble, channel=Channel(half_width=half_width),
                                        amplitude=amplitude, seed=index, code=M_SEQUENCE)
        late.append(blink)
        noises.append(noise)
        detect_beat = (window_last - 3) // 4

    # Clean blinks on the grid that starts after the receive reset
    stop = late[-1].sfd_end // 5 + 12000
    origin = 5 * (stop + 1)
    grid = []
    first_end = origin + (3 + 10 + 8) * SYMBOL_SAMPLES
    for index in range(SYMBOL_SAMPLES // GRID_STEP):
        sfd_end = first_end + index * (CLOSE_SPACING * SYMBOL_SAMPLES + GRID_STEP)
        grid.append(Blink(start=sfd_end + 1 - 18 * SYMBOL_SAMPLES, preamble=10,
                          channel=Channel(half_width=1.0), amplitude=3.0, data=0,
                          code=M_SEQUENCE))
    words = late_and_clean_stream(late, noises, grid, stop, 1313)

    run = Scenario("sfdalign", words, late + grid)
    run.comment("m-sequence blinks whose SFD ends 64 to 127 samples after a window end, reset thresholds")
    run.configure(RxConfig(code=M_SEQUENCE))
    run.start()
    for _ in late:
        run.wait_queue(1)
        run.report()
    run.read(0x2B)

    run.comment(f"SFD_THRESHOLD 2, clean blinks with the SFD end on every {GRID_STEP}th grid sample")
    run.wait_word(stop)
    run.stop_adc()
    run.write(0x01, RX_RESET | IRQ_REPORT_EN | IRQ_ERROR_EN)
    run.configure(RxConfig(code=M_SEQUENCE, sfd_threshold=2))
    run.enable()
    dropped = {len(late) + index for index in range(len(grid)) if index % 3}
    run.wait_queue(len(grid) - len(dropped))
    while run.chip.queue:
        run.report()
    run.report_empty()
    run.read(0x2B)
    run.check_blinks(dropped=dropped)
    return run


def late_blink(earliest, detect_beat, accumulator, offset, word_position, **options):
    """Blink whose SFD ends offset samples after the accumulator's window end, and the window end.

    The preamble starts in the first symbol of a fold, counted from the restart after the
    previous SFD detect. A short preamble folded behind noise stays under the reset thresholds.
    """
    blink = Blink(start=0, **options)
    length = blink.sfd_end + 1
    window_last = 4 * ACCUMULATOR_ENDS[accumulator] + 3
    restart = 4 * (detect_beat + 9 + (TICK_BEAT - detect_beat - 9) % SYMBOL_BEATS)
    fold = FOLD_SYMBOLS * SYMBOL_SAMPLES
    restart += fold * max(0, -((restart - earliest) // fold))
    start = restart + (window_last + offset + 1 - restart) % SYMBOL_SAMPLES
    shift = (word_position - (start + length - 1)) % 5
    if offset + shift > 127:
        shift -= 5
    blink = Blink(start=start + shift, **options)
    return blink, blink.sfd_end - offset - shift


def late_and_clean_stream(late, noises, grid, stop, seed):
    """Noisy words up to the stop, each blink with its own noise, and clean words after it."""
    total = grid[-1].end // 5 + 2000
    samples = np.zeros(5 * total, dtype=complex)
    for blink in late + grid:
        blink.add_to(samples)
    edges = [0] + [blink.start - SYMBOL_SAMPLES for blink in late[1:]] + [5 * (stop + 1)]
    parts = [quantize(samples[begin:end], noise, seed + index)
             for index, (begin, end, noise) in enumerate(zip(edges, edges[1:], noises))]
    parts.append(quantize(samples[5 * (stop + 1):], 0.0, 0))
    return pack_samples(np.concatenate(parts))


RUNS = [workload, align, long, window, spi, rxreset, chipreset, csabort, queuefull, nosfd, timelost,
        sfdalign]
