from dataclasses import dataclass, field

import numpy as np

from .code import CODE, DEFAULT_SFD_PATTERN
from .receiver import SYMBOL_SAMPLES

CHIP_SPACING = 4
PULSE_WIDTH = 0.55
PULSE_SPAN = 4


@dataclass
class Channel:
    """Multipath channel: path delays in samples (first path first) and complex gains.

    A half width in samples gives triangular pulses in place of the Gaussian ones.
    """
    delays: tuple = (0.0,)
    gains: tuple = (1.0,)
    rotation: float = 0.0
    half_width: float = 0.0

    def impulse_response(self):
        length = int(np.ceil(max(self.delays))) + 2 * PULSE_SPAN + 1
        times = np.arange(length) - PULSE_SPAN
        response = np.zeros(length, dtype=complex)
        for delay, gain in zip(self.delays, self.gains):
            response += gain * self.pulse(times - delay)
        return response * np.exp(1j * self.rotation)

    def pulse(self, offsets):
        if self.half_width:
            return np.maximum(0.0, 1.0 - np.abs(offsets) / self.half_width)
        return np.exp(-0.5 * (offsets / PULSE_WIDTH) ** 2)


@dataclass
class Blink:
    """One transmitted frame. start is the stream sample of the first preamble chip."""
    start: int
    preamble: int
    channel: Channel = field(default_factory=Channel)
    amplitude: float = 2.6
    pattern: tuple = DEFAULT_SFD_PATTERN
    data: int = 4
    sfd_lost: bool = False
    full_scale: bool = False
    seed: int = 0
    code: tuple = CODE

    @property
    def symbols(self):
        return self.preamble + len(self.pattern) + self.data

    @property
    def sfd_end(self):
        """Last stream sample of the transmitted SFD."""
        return self.start + (self.preamble + len(self.pattern)) * SYMBOL_SAMPLES - 1

    @property
    def end(self):
        return self.start + self.symbols * SYMBOL_SAMPLES

    def symbol_scales(self):
        sfd = [0] * len(self.pattern) if self.sfd_lost else list(self.pattern)
        return [1] * self.preamble + sfd

    def chips(self):
        """Transmitted chip train, one value per sample (zeros between chips)."""
        symbol = np.zeros(SYMBOL_SAMPLES)
        symbol[::CHIP_SPACING] = self.code
        scales = np.repeat(np.array(self.symbol_scales(), dtype=float), SYMBOL_SAMPLES)
        train = np.concatenate([np.tile(symbol, self.preamble + len(self.pattern)) * scales,
                                self.data_chips()])
        return train

    def data_chips(self):
        generator = np.random.default_rng(self.seed + 7919)
        data = np.zeros(self.data * SYMBOL_SAMPLES)
        chips = generator.choice([-1.0, 0.0, 1.0], size=self.data * 127, p=[0.25, 0.5, 0.25])
        data[::CHIP_SPACING] = chips
        return data

    def add_to(self, stream):
        """Add the received blink to a complex float stream (noise-free part)."""
        if self.full_scale:
            train = self.chips()
            delay = int(round(self.channel.delays[0]))
            stop = min(len(stream), self.start + delay + len(train))
            values = np.where(train > 0, 3.0, np.where(train < 0, -4.0, 0.0))
            values = values[:stop - self.start - delay]
            stream[self.start + delay:stop] += values + 1j * values
            return
        received = np.convolve(self.chips(), self.channel.impulse_response())
        begin = self.start - PULSE_SPAN
        skip = max(0, -begin)
        stop = min(len(stream), begin + len(received))
        stream[begin + skip:stop] += self.amplitude * received[skip:stop - begin]


def quantize(stream, noise, seed):
    """Add white Gaussian noise (per component sigma in LSB), round and clip to 3 bits."""
    generator = np.random.default_rng(seed)
    values = np.stack([stream.real, stream.imag], axis=-1)
    if noise > 0:
        values = values + generator.normal(0.0, noise, size=values.shape)
    return np.clip(np.floor(values + 0.5), -4, 3).astype(np.int64)
