"""Preamble code and ternary register packing.

The code is not a perfect ternary sequence. It was found by a simulated
annealing search (Python random seeded with 0, 400,000 steps) over ternary
sequences of 127 chips with exactly 64 non-zero chips, minimizing the sum of
squared periodic autocorrelation sidelobes. Its periodic autocorrelation peak
is 64 and its largest sidelobe magnitude is 4.
"""

CODE_TEXT = (
    "+0+00000+-+000+-0+0-0+0000-0-00-0+0-+----+0+000---++00+0-+-000-000-00+"
    "----++--0+++000000+-+-+0-+0---00-0000+0+0000-+-00000+0++0"
)

CHIP_VALUE = {"+": 1, "-": -1, "0": 0}

CODE = tuple(CHIP_VALUE[chip] for chip in CODE_TEXT)

DEFAULT_SFD_PATTERN = (0, 1, 0, -1, 1, 0, 0, -1)


def ternary_field(value):
    return {0: 0, 1: 1, -1: 3}[value]


def ternary_from_field(field):
    return {0: 0, 1: 1, 2: 0, 3: -1}[field & 3]


def code_registers(code=CODE):
    words = []
    for word in range(8):
        value = 0
        for index in range(16):
            chip = 16 * word + index
            if chip < len(code):
                value |= ternary_field(code[chip]) << (2 * index)
        words.append(value)
    return words


def code_from_registers(words):
    return tuple(ternary_from_field(words[chip // 16] >> (2 * (chip % 16)))
                 for chip in range(127))


def pattern_register(pattern):
    value = 0
    for index, sign in enumerate(pattern):
        value |= ternary_field(sign) << (2 * index)
    return value


def pattern_from_register(value):
    return tuple(ternary_from_field(value >> (2 * index)) for index in range(8))


def m_sequence(taps=(7, 6)):
    """Binary maximal-length code of 127 chips from a seven-stage shift register."""
    stages = [1] * 7
    chips = []
    for _ in range(127):
        chips.append(1 - 2 * stages[-1])
        feedback = 0
        for tap in taps:
            feedback ^= stages[tap - 1]
        stages = [feedback] + stages[:-1]
    return tuple(chips)


def periodic_autocorrelation(code=CODE):
    length = len(code)
    return [sum(code[i] * code[(i + lag) % length] for i in range(length))
            for lag in range(length)]
