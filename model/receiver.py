from dataclasses import dataclass, field

import numpy as np

from .code import CODE, DEFAULT_SFD_PATTERN, code_from_registers, code_registers
from .code import pattern_from_register, pattern_register
from .fixed import ceil_log2, wrap

SYMBOL_BEATS = 127
SYMBOL_SAMPLES = 508
TAPS = 508
TICK_BEAT = 8
ACCUMULATOR_ENDS = (126, 30, 62, 94)
FREEZE_DELAY = 9
LOCKOUT_BEATS = 127
MIXED = 2
FRACTION_SYMBOL = 128 * SYMBOL_SAMPLES


@dataclass
class RxConfig:
    code: tuple = CODE
    pd_threshold: int = 0x10
    sfd_threshold: int = 0x10
    fold_window: int = 0x10
    sfd_timeout: int = 0x40
    sfd_pattern: tuple = DEFAULT_SFD_PATTERN
    noise_factor: int = 0x30
    search_window: int = 0x40

    @property
    def detect_register(self):
        return (self.pd_threshold | self.sfd_threshold << 8
                | self.fold_window << 16 | self.sfd_timeout << 24)

    @property
    def first_path_register(self):
        return self.noise_factor | self.search_window << 8

    def registers(self):
        values = {0x20 + index: word for index, word in enumerate(code_registers(self.code))}
        values[0x28] = self.detect_register
        values[0x29] = pattern_register(self.sfd_pattern)
        values[0x2A] = self.first_path_register
        return values

    @classmethod
    def from_registers(cls, values):
        detect = values[0x28]
        first_path = values[0x2A]
        return cls(code=code_from_registers([values[0x20 + index] for index in range(8)]),
                   pd_threshold=detect & 0x3F,
                   sfd_threshold=(detect >> 8) & 0x3F,
                   fold_window=(detect >> 16) & 0xFF,
                   sfd_timeout=(detect >> 24) & 0xFF,
                   sfd_pattern=pattern_from_register(values[0x29]),
                   noise_factor=first_path & 0xFF,
                   search_window=(first_path >> 8) & 0x7F)


@dataclass
class Frame:
    sequence: int
    window_end: int
    accumulator: int
    bank_set: int
    symbols: int
    accepted: bool
    shift: int = 0
    taps: np.ndarray = None
    magnitudes: np.ndarray = None
    peak: int = 0
    noise: int = 0
    threshold: int = 0
    first_path: int = 0
    fraction: int = 0
    tau: int = 0
    distance: int = 0
    no_path: bool = False
    time: int = 0
    quality: int = 0
    extra: dict = field(default_factory=dict)


def channel_estimate(folded, code, symbols):
    """Lag array output for one set: taps (508, 2) after shift and saturation."""
    shift = max(0, ceil_log2(symbols) - 6)
    chips = np.array(code, dtype=np.int64)
    index = (np.arange(SYMBOL_BEATS)[:, None] + np.arange(SYMBOL_BEATS)[None, :]) % SYMBOL_BEATS
    taps = np.zeros((TAPS, 2), dtype=np.int64)
    for lane in range(4):
        words = folded[:, lane, :][index]
        sums = np.einsum("mic,i->mc", words, chips)
        taps[lane::4] = np.clip(sums >> shift, -32768, 32767)
    return shift, taps


def tap_magnitudes(taps):
    absolute = np.abs(taps)
    larger = absolute.max(axis=1)
    smaller = absolute.min(axis=1)
    return larger + (smaller >> 1)


def first_path(magnitudes, noise_factor, search_window):
    peak = int(np.argmax(magnitudes))
    noise = int(magnitudes.sum()) >> 9
    threshold = (noise * noise_factor) >> 3
    reads = [(peak - search_window - 1 + i) % TAPS for i in range(search_window + 2)]

    if magnitudes[peak] <= threshold:
        return dict(peak=peak, noise=noise, threshold=threshold, first_path=peak,
                    fraction=0, no_path=True)

    for position in range(1, len(reads)):
        tap = reads[position]
        if magnitudes[tap] > threshold:
            break
    previous = int(magnitudes[reads[position - 1]])
    level = int(magnitudes[tap])
    fraction = 0
    if previous <= threshold:
        fraction = restoring_divide(threshold - previous, level - previous)
    return dict(peak=peak, noise=noise, threshold=threshold, first_path=tap,
                fraction=fraction, no_path=False)


def restoring_divide(numerator, denominator, steps=7):
    remainder = numerator
    quotient = 0
    for _ in range(steps):
        remainder <<= 1
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
    return quotient


def timestamp(tau, window_end):
    reference = 4 * (window_end + 1)
    offset = (tau - 128 * (reference % SYMBOL_SAMPLES)) % FRACTION_SYMBOL
    if offset >= FRACTION_SYMBOL // 2:
        offset -= FRACTION_SYMBOL
    return wrap(128 * reference + offset, 40)


def process_frame(frame, folded, config):
    frame.shift, frame.taps = channel_estimate(folded, config.code, frame.symbols)
    frame.magnitudes = tap_magnitudes(frame.taps)
    found = first_path(frame.magnitudes, config.noise_factor, config.search_window)
    for name, value in found.items():
        setattr(frame, name, value)
    frame.tau = (128 * (frame.first_path - 1) + frame.fraction) % FRACTION_SYMBOL
    frame.distance = (frame.peak - frame.first_path) % TAPS
    frame.time = timestamp(frame.tau, frame.window_end)
    frame.quality = (frame.shift << 28 | int(frame.no_path) << 27
                     | frame.distance << 16 | int(frame.magnitudes[frame.peak]))


class Receiver:
    """rx_core at beat level: sequencer, fold lanes, detector and frame results."""

    def __init__(self, config, host):
        self.config = config
        self.host = host
        self.reset()

    # STATE
    def reset(self):
        self.beat = 0
        self.banks = np.zeros((2, SYMBOL_BEATS, 4, 2), dtype=np.int64)
        self.fold_set = 0
        self.busy = [None, None]
        self.mode = "none"
        self.fold_start_pending = True
        self.symbols = 0
        self.window_count = 0
        self.pd_held = False
        self.pd_age = 0
        self.sums = [[0, 0] for _ in ACCUMULATOR_ENDS]
        self.histories = [[] for _ in ACCUMULATOR_ENDS]
        self.lockout_last = -1
        self.freeze_beat = None
        self.freeze_frame = None
        self.next_fold_set = 0
        self.frame_count = 0
        self.drop_count = 0
        self.pending = []
        self.beats_started = False
        self.sample_map = []
        self.decisions = []

    def push(self, samples, first_sample):
        if len(samples):
            self.sample_map.append((self.beat + sum(len(chunk) for chunk in self.pending),
                                    np.asarray(first_sample, dtype=np.int64)))
            self.pending.append(samples)
            self.beats_started = True

    def stream_sample(self, beat):
        for start, indices in reversed(self.sample_map):
            if start <= beat < start + len(indices):
                return int(indices[beat - start])
        raise KeyError(f"beat {beat} was never received")

    # BEAT PROCESSING
    def advance(self):
        if not self.pending:
            return
        beats = np.concatenate(self.pending)
        self.pending = []
        index = 0
        while index < len(beats):
            if self.freeze_beat == self.beat:
                self._freeze()
            if self.beat % SYMBOL_BEATS == TICK_BEAT:
                self._tick()
            to_tick = (TICK_BEAT - self.beat) % SYMBOL_BEATS or SYMBOL_BEATS
            end = index + min(to_tick, len(beats) - index)
            if self.freeze_beat is not None and self.freeze_beat > self.beat:
                end = min(end, index + self.freeze_beat - self.beat)
            self._region(beats[index:end])
            index = end

    def _region(self, samples):
        count = len(samples)
        first = self.beat
        addresses = (first + np.arange(count)) % SYMBOL_BEATS
        bank = self.banks[self.fold_set]
        if self.mode == "add":
            history = bank[addresses]
        else:
            history = np.zeros_like(samples)
        products = (samples * history).sum(axis=(1, 2))
        energies = np.abs(history).sum(axis=(1, 2))

        running_products = np.cumsum(products)
        running_energies = np.cumsum(energies)
        base = [[0, 0] for _ in ACCUMULATOR_ENDS]
        freeze_at = count
        for offset in range(count):
            grid = (first + offset) % SYMBOL_BEATS
            if grid not in ACCUMULATOR_ENDS:
                continue
            accumulator = ACCUMULATOR_ENDS.index(grid)
            total = self.sums[accumulator]
            value = total[0] + int(running_products[offset]) - base[accumulator][0]
            energy = total[1] + int(running_energies[offset]) - base[accumulator][1]
            late = self._running(accumulator + 1, base, running_products, running_energies, offset)
            half = self._running(accumulator + 2, base, running_products, running_energies, offset)
            quarter = (late[0] - half[0], late[1] - half[1])
            self.sums[accumulator] = [0, 0]
            base[accumulator] = [int(running_products[offset]), int(running_energies[offset])]
            detected = self._decide(accumulator, first + offset, value, energy, late, quarter)
            if detected:
                freeze_at = min(count, offset + FREEZE_DELAY)
                products[freeze_at:] = 0
                energies[freeze_at:] = 0
                running_products = np.cumsum(products)
                running_energies = np.cumsum(energies)

        for accumulator in range(len(ACCUMULATOR_ENDS)):
            self.sums[accumulator][0] += int(running_products[-1]) - base[accumulator][0]
            self.sums[accumulator][1] += int(running_energies[-1]) - base[accumulator][1]

        written = addresses[:freeze_at]
        if self.mode == "first":
            bank[written] = samples[:freeze_at]
        elif self.mode == "add":
            bank[written] = np.clip(history[:freeze_at] + samples[:freeze_at], -32768, 32767)
        if freeze_at < count:
            self.beat = first + freeze_at
            self._freeze()
        self.beat = first + count

    def _running(self, accumulator, base, running_products, running_energies, offset):
        accumulator %= len(ACCUMULATOR_ENDS)
        return (self.sums[accumulator][0] + int(running_products[offset]) - base[accumulator][0],
                self.sums[accumulator][1] + int(running_energies[offset]) - base[accumulator][1])

    # SEQUENCER
    def _restart(self):
        self.mode = "first"
        self.symbols = 1
        self.window_count = 1

    def _clear_histories(self):
        self.histories = [[] for _ in ACCUMULATOR_ENDS]

    def _tick(self):
        if self.freeze_beat is not None and self.freeze_beat > self.beat:
            raise AssertionError("tick between an SFD detect and its freeze")
        config = self.config
        if self.fold_start_pending:
            self.fold_start_pending = False
            self._restart()
        elif self.pd_held:
            self.pd_age += 1
            if config.sfd_timeout and self.pd_age >= config.sfd_timeout:
                self._restart()
                self.pd_held = False
                self._clear_histories()
                self.host.on_pd_timeout(self.beat)
            else:
                self.mode = "add"
                self.symbols = min(self.symbols + 1, 0xFFFF)
        elif self.window_count >= config.fold_window:
            self._restart()
        else:
            self.mode = "add"
            self.symbols = min(self.symbols + 1, 0xFFFF)
            self.window_count += 1

    def _sign(self, value, energy):
        if 16 * value > self.config.sfd_threshold * energy:
            return 1
        if 16 * value < -self.config.sfd_threshold * energy:
            return -1
        return 0

    def _decide(self, accumulator, window_end, value, energy, late, quarter):
        config = self.config
        if window_end <= self.lockout_last:
            self.decisions.append((window_end, accumulator, value, energy, None))
            return False
        pd_hit = value > 0 and 16 * value >= config.pd_threshold * energy
        sign = self._sign(*late)
        quarter_sign = self._sign(*quarter)
        if quarter_sign != 0 and quarter_sign != sign:
            sign = MIXED
        self.decisions.append((window_end, accumulator, value, energy, sign))
        history = self.histories[accumulator]
        history.append(sign)
        del history[:-8]
        if self.pd_held and len(history) == 8 and tuple(history) == tuple(config.sfd_pattern):
            self._detect(accumulator, window_end)
            return True
        if not self.pd_held and pd_hit:
            self.pd_held = True
            self.pd_age = 0
            self.host.on_pd(window_end)
        return False

    def _detect(self, accumulator, window_end):
        other = 1 - self.fold_set
        accepted = self.host.set_free(other, window_end)
        frame = Frame(sequence=self.frame_count, window_end=window_end,
                      accumulator=accumulator, bank_set=self.fold_set,
                      symbols=self.symbols, accepted=accepted)
        self.frame_count = min(self.frame_count + 1, 0xFFFF)
        self.pd_held = False
        self._clear_histories()
        self.lockout_last = window_end + LOCKOUT_BEATS
        self.freeze_beat = window_end + FREEZE_DELAY
        self.freeze_frame = frame
        self.fold_start_pending = True
        if accepted:
            self.busy[self.fold_set] = frame
            self.next_fold_set = other
        else:
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
            self.next_fold_set = self.fold_set
        self.host.on_sfd(frame)

    def _freeze(self):
        frame = self.freeze_frame
        self.mode = "none"
        self.freeze_beat = None
        self.freeze_frame = None
        if frame is None:
            return
        if frame.accepted:
            process_frame(frame, self.banks[frame.bank_set].copy(), self.config)
            frame.extra["folded"] = self.banks[frame.bank_set].copy()
        self.fold_set = self.next_fold_set
        self.host.on_frame(frame)

    def lose_time(self):
        self.advance()
        if self.freeze_frame is not None:
            self._freeze()
        self.pd_held = False
        self._clear_histories()
        self.lockout_last = -1
        self.mode = "none"
        self.fold_start_pending = True

    def release(self, bank_set):
        self.busy[bank_set] = None

    @property
    def status(self):
        return (int(self.pd_held) | int(self.busy[0] is not None) << 1
                | int(self.busy[1] is not None) << 2 | self.fold_set << 3)
