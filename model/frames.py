"""Channel and frame generator."""

import cmath
import math
import random

from dfe_model import COLUMNS, ROWS, encode_tap, pack_sample, sat

SAMPLE_SCALE = 256
GAIN_SCALE = 4096


def random_symbols(rng, qam16, guard):
    """Return symbol rows (1.0 per level step) with zeros in the guard rows."""
    levels = (-3, -1, 1, 3) if qam16 else (-1, 1)
    symbols = []
    for row in range(ROWS):
        if row < ROWS - guard:
            symbols.append([complex(rng.choice(levels), rng.choice(levels))
                            for _ in range(COLUMNS)])
        else:
            symbols.append([0j] * COLUMNS)
    return symbols


def channel_output(symbols, taps, noise_rms, rng):
    """Pass symbols through integer taps given as (delay, doppler, gain_i, gain_q)."""
    received = [[0j] * COLUMNS for _ in range(ROWS)]
    for delay, doppler, gain_i, gain_q in taps:
        gain = complex(gain_i, gain_q) / GAIN_SCALE
        for row in range(ROWS - delay):
            coef = gain * cmath.exp(2j * math.pi * doppler * row / 2048)
            target = received[row + delay]
            for column in range(COLUMNS):
                target[(column + doppler) % COLUMNS] += coef * symbols[row][column]

    # Add complex Gaussian noise, noise_rms per component
    if noise_rms > 0:
        for row in received:
            for column in range(COLUMNS):
                row[column] += complex(rng.gauss(0, noise_rms), rng.gauss(0, noise_rms))
    return received


def quantize(received):
    """Return sample words in stream order and the number of clipped components."""
    words = []
    clipped = 0
    for row in received:
        for value in row:
            parts = []
            for part in (value.real, value.imag):
                scaled = math.floor(part * SAMPLE_SCALE + 0.5)
                limited = sat(scaled, 12)
                clipped += limited != scaled
                parts.append(limited)
            words.append(pack_sample(*parts))
    return words, clipped


def make_frame(seed, taps, qam16, guard=0, noise_rms=0.0):
    """Build one frame from a seed and its channel taps."""
    rng = random.Random(seed)
    symbols = random_symbols(rng, qam16, guard)
    received = channel_output(symbols, taps, noise_rms, rng)
    samples, clipped = quantize(received)
    return symbols, samples, clipped


def tap_words(taps):
    return [encode_tap(*tap) for tap in taps]


def random_taps(rng, count, max_delay, max_doppler, first_delay=0, power=1.0, decay=1.0):
    """Draw distinct-delay taps with falling power; the first tap has the smallest delay."""
    delays = [first_delay] + rng.sample(range(first_delay + 1, max_delay + 1), count - 1)
    taps = []
    weights = [math.exp(-decay * i) for i in range(count)]
    total = sum(weights)
    for delay, weight in zip(delays, weights):
        amplitude = math.sqrt(power * weight / total)
        angle = rng.uniform(0, 2 * math.pi)
        taps.append((delay,
                     rng.randint(-max_doppler, max_doppler),
                     round(GAIN_SCALE * amplitude * math.cos(angle)),
                     round(GAIN_SCALE * amplitude * math.sin(angle))))
    return taps
