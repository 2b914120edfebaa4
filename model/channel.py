"""Two-branch 1024-QAM channel simulation for the diveq test cases."""

import math
import random


def qam_symbols(rng, count):
    return [(2 * rng.getrandbits(5) - 31, 2 * rng.getrandbits(5) - 31) for _ in range(count)]


def gaussian_pair(rng, sigma):
    # Box-Muller on random(), so the stream does not depend on the library's gauss()
    radius = sigma * math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    angle = 2.0 * math.pi * rng.random()
    return radius * math.cos(angle), radius * math.sin(angle)


def quantise(value):
    return max(-512, min(511, math.floor(value + 0.5)))


class Branch:
    """One antenna branch: T/2-spaced taps {offset: complex}, point spacing, carrier phase and noise."""

    def __init__(self, taps, spacing, phase_deg, snr_db):
        self.taps = taps
        self.spacing = spacing
        self.phase = math.radians(phase_deg)
        main = abs(taps[0])
        symbol_energy = 2 * 341 * (spacing / 2 * main) ** 2
        self.sigma = math.sqrt(symbol_energy / 10 ** (snr_db / 10) / 2)
        self.snr_db = snr_db


def branch_samples(branch, symbols, carrier, gain, rng):
    """Samples x(m) of one branch. carrier(m) is the common carrier phase in radians, gain(m) a power factor."""
    count = 2 * len(symbols)
    samples = []
    clipped = 0
    for m in range(count):
        value = 0j
        for offset, tap in branch.taps.items():
            source = m - offset
            if source >= 0 and source % 2 == 0 and source // 2 < len(symbols):
                s = symbols[source // 2]
                value += tap * complex(s[0], s[1])
        rotation = complex(math.cos(branch.phase + carrier(m)), math.sin(branch.phase + carrier(m)))
        value *= branch.spacing / 2 * math.sqrt(gain(m)) * rotation
        noise = gaussian_pair(rng, branch.sigma)
        x_i, x_q = value.real + noise[0], value.imag + noise[1]
        q_i, q_q = quantise(x_i), quantise(x_q)
        clipped += (q_i != math.floor(x_i + 0.5)) + (q_q != math.floor(x_q + 0.5))
        samples.append((q_i, q_q))
    return samples, clipped


def carrier_phase(offset_cycles_per_symbol, step_deg=0.0, step_symbol=None):
    step = math.radians(step_deg)

    def phase(m):
        value = 2 * math.pi * offset_cycles_per_symbol * m / 2
        if step_symbol is not None and m >= 2 * step_symbol:
            value += step
        return value
    return phase


def power_profile(fade_db=0.0, fade_symbol=None, ramp_symbols=1):
    def gain(m):
        if fade_symbol is None or m < 2 * fade_symbol:
            return 1.0
        progress = min(1.0, (m - 2 * fade_symbol) / (2 * ramp_symbols))
        return 10 ** (-fade_db * progress / 10)
    return gain


def toggle_samples(rng, count):
    """Power-virus samples: each part complements its upper seven bits and draws its lower three."""
    parts = [0x1FF, 0x200, 0x200, 0x1FF]
    samples = []
    for _ in range(count):
        parts = [((~part) & 0x3F8) | rng.getrandbits(3) for part in parts]
        signed = [part - 1024 if part & 0x200 else part for part in parts]
        samples.append(((signed[0], signed[1]), (signed[2], signed[3])))
    return samples


def rail_samples(count):
    """Pulses that drive taps 12, 14, 16 and 18 of both branches to about -3.8, then three probes that take branch
    a's FIR output past +8191 and branch b's past -8192, so that the sum stays near zero.

    Each pulse puts (511, 511) on both branches at a sample that tap 11 takes in an odd symbol, when only lane 1
    adapts, and (131, 131) at the sample that tap t takes in the same symbol. The sum is then outside the outer
    ring, the radius error saturates and tap t grows by about 0.016 a pulse, while no other tap that adapts then
    sees a sample. Pulses are 16 samples apart, so a window never holds two of them."""
    pulses_per_tap, spacing, first = 236, 16, 40
    big, small = (511, 511), (131, 131)
    samples = [((0, 0), (0, 0))] * count

    def put(m, a, b):
        samples[m] = (a, b)

    m = first
    for tap in (12, 14, 16, 18):
        for _ in range(pulses_per_tap):
            put(m, big, big)
            put(m + 11 - tap, small, small)
            m += spacing

    # probe symbols are odd, so the lane that adapts three symbols before holds none of the grown taps
    probe = (m + 40) // 2 | 1
    for _ in range(3):
        put(2 * probe - 10, (0, 511), (0, -512))
        for tap in (12, 14, 16, 18):
            put(2 * probe + 1 - tap, (0, -512), (0, 511))
        probe += 16
    if 2 * probe > count:
        raise ValueError("rail_samples needs more than %d samples" % count)
    return samples
