"""Iapetus-DFE reference model."""

import math
from dataclasses import dataclass, field

ROWS = 64
COLUMNS = 32
FRAME_SAMPLES = ROWS * COLUMNS
BEATS_PER_ROW = COLUMNS // 2
MAX_TAPS = 12
TABLE_SIZE = 512
PHASE_MODULUS = 2048


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, limit):
    return max(-limit, min(limit, value))


# Phase table

def phase_table():
    """Return the 512 (C, S) pairs that software loads."""
    table = []
    for n in range(TABLE_SIZE):
        angle = 2 * math.pi * n / PHASE_MODULUS
        cosine = math.floor(16384 * math.cos(angle) + 0.5)
        sine = math.floor(16384 * math.sin(angle) + 0.5)
        table.append((cosine, sine))
    return table


def pack_phase_entry(cosine, sine):
    return ((sine & 0xFFFF) << 16) | (cosine & 0xFFFF)


def phasor(table, phase):
    """Fold a phase index in 0..2047 onto the quarter-wave table."""
    quadrant = (phase >> 9) & 3
    cosine, sine = table[phase & 0x1FF]
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


# Tap list

@dataclass(frozen=True)
class Tap:
    delay: int
    doppler: int
    gain_i: int
    gain_q: int


def decode_tap(word):
    return Tap(delay=word & 0x3F,
               doppler=to_signed(word >> 6, 5),
               gain_i=to_signed(word >> 16, 16),
               gain_q=to_signed(word >> 32, 16))


def encode_tap(delay, doppler, gain_i, gain_q):
    return ((delay & 0x3F)
            | ((doppler & 0x1F) << 6)
            | ((gain_i & 0xFFFF) << 16)
            | ((gain_q & 0xFFFF) << 32))


def select_taps(words):
    """Keep the first 12 words and sort them by descending delay.

    Python's sort is stable, so taps of equal delay keep their list order.
    """
    taps = [decode_tap(word) for word in words[:MAX_TAPS]]
    return sorted(taps, key=lambda tap: -tap.delay)


# Frame loader

def unpack_sample(word):
    return to_signed(word, 12), to_signed(word >> 12, 12)


def pack_sample(value_i, value_q):
    return (value_i & 0xFFF) | ((value_q & 0xFFF) << 12)


def load_residuals(samples):
    """Return residual rows of [I, Q] pairs, r = 4 * y."""
    if len(samples) != FRAME_SAMPLES:
        raise ValueError("a frame holds %d samples, got %d" % (FRAME_SAMPLES, len(samples)))
    residual = [[None] * COLUMNS for _ in range(ROWS)]
    for n, word in enumerate(samples):
        value_i, value_q = unpack_sample(word)
        residual[n // COLUMNS][n % COLUMNS] = [4 * value_i, 4 * value_q]
    return residual


# Coefficients and path energy

def coefficient(table, tap, row):
    phase = (tap.doppler * row) % PHASE_MODULUS
    cosine, sine = phasor(table, phase)
    coef_i = sat(round_shift(tap.gain_i * cosine - tap.gain_q * sine, 14), 16)
    coef_q = sat(round_shift(tap.gain_i * sine + tap.gain_q * cosine, 14), 16)
    return coef_i, coef_q


def taps_inside(taps, row):
    return [tap for tap in taps if row + tap.delay <= ROWS - 1]


def path_energy(taps):
    return sum(tap.gain_i ** 2 + tap.gain_q ** 2 for tap in taps)


def reciprocal(energy):
    """Return (inv, s) so that 1/E is inv * 2^-(s + 7)."""
    lead = energy.bit_length() - 1
    if lead >= 15:
        mantissa = energy >> (lead - 15)
    else:
        mantissa = energy << (15 - lead)
    inv = ((1 << 31) - 1) // mantissa
    return inv, lead + 9


# Refresh

def refresh(value, soft, qam16):
    if soft:
        return clamp(value, 96 if qam16 else 32)
    if not qam16:
        return 32 if value >= 0 else -32
    if value < -64:
        return -96
    if value < 0:
        return -32
    if value < 64:
        return 32
    return 96


def damp(old, soft):
    """Move half-way from old toward soft, the half rounded toward old."""
    change = soft - old
    half = abs(change) // 2
    return old + half if change >= 0 else old - half


# Frame detection

# Revisions: base, eco1 (damped soft refresh), eco2 (eco1 and the saturation flag)
REVISIONS = ("base", "eco1", "eco2")


@dataclass
class Config:
    soft: bool = True
    qam16: bool = True
    guard: int = 0
    two_sweep_max: int = 8
    revision: str = "base"

    def damped(self):
        return self.revision in ("eco1", "eco2")


@dataclass
class FrameResult:
    taps: list
    list_too_long: bool
    sweeps: int
    soft_values: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    saturations: int = 0
    saturated_entries: int = 0
    saturations_i: int = 0
    saturations_q: int = 0
    sweep_saturations: list = field(default_factory=lambda: [0, 0])
    damped_changes: dict = field(default_factory=dict)
    largest_change: int = 0

    def beats(self):
        return [beat for row in self.soft_values for beat in row_beats(row)]


def pack_symbol(value_i, value_q):
    return (value_i & 0xFFF) | ((value_q & 0xFFF) << 12)


def row_beats(row):
    beats = []
    for b in range(BEATS_PER_ROW):
        lower = pack_symbol(*row[2 * b])
        upper = pack_symbol(*row[2 * b + 1])
        beats.append(lower | (upper << 24))
    return beats


def combine_row(residual, taps, coefs, row, column):
    acc_i = 0
    acc_q = 0
    for tap, (coef_i, coef_q) in zip(taps, coefs):
        r_i, r_q = residual[row + tap.delay][(column + tap.doppler) % COLUMNS]
        acc_i += coef_i * r_i + coef_q * r_q
        acc_q += coef_i * r_q - coef_q * r_i
    return acc_i, acc_q


def cancel_tap(residual, tap, coef, row, changes, result, sweep=0):
    coef_i, coef_q = coef
    target_row = residual[row + tap.delay]
    for column, (dx_i, dx_q) in enumerate(changes):
        entry = target_row[(column + tap.doppler) % COLUMNS]
        term_i = coef_i * dx_i - coef_q * dx_q
        term_q = coef_i * dx_q + coef_q * dx_i
        clamped = 0
        for part, term in ((0, term_i), (1, term_q)):
            exact = entry[part] - round_shift(term, 7)
            entry[part] = sat(exact, 16)
            if entry[part] != exact:
                clamped += 1
                if part == 0:
                    result.saturations_i += 1
                else:
                    result.saturations_q += 1
        result.saturations += clamped
        result.sweep_saturations[sweep] += clamped
        result.saturated_entries += clamped > 0


def count_damped(result, change, limit):
    """Sort an undamped change into the classes that the ECO 1 tests need."""
    result.largest_change = max(result.largest_change, abs(change))
    if change == 0:
        kind = "zero"
    elif abs(change) == 2 * limit:
        kind = "full swing"
    elif change == -1:
        kind = "minus one"
    elif change % 2:
        kind = "odd negative" if change < 0 else "odd positive"
    else:
        kind = "even"
    result.damped_changes[kind] = result.damped_changes.get(kind, 0) + 1


def detect_row(table, taps, residual, symbols, row, first_sweep, config, result):
    """Detect one row in place and return its 32 soft values."""
    inside = taps_inside(taps, row)
    energy = path_energy(inside)

    # Skip refresh and cancellation of a row without energy
    if energy == 0:
        if first_sweep:
            symbols[row] = [(0, 0)] * COLUMNS
        return [(0, 0)] * COLUMNS

    coefs = [coefficient(table, tap, row) for tap in inside]
    inv, shift = reciprocal(energy)

    # Combine, scale and refresh every column
    soft_values = []
    changes = []
    for column in range(COLUMNS):
        acc = combine_row(residual, inside, coefs, row, column)
        old = (0, 0) if first_sweep else symbols[row][column]
        z = tuple(sat(x_old + sat(round_shift(a * inv, shift), 12), 12)
                  for x_old, a in zip(old, acc))
        new = tuple(refresh(part, config.soft, config.qam16) for part in z)

        # Apply half the change of a soft refresh after the first sweep
        if config.damped() and config.soft and not first_sweep:
            for old_part, new_part in zip(old, new):
                count_damped(result, new_part - old_part, 96 if config.qam16 else 32)
            new = tuple(damp(old_part, new_part) for old_part, new_part in zip(old, new))
        symbols[row][column] = new
        soft_values.append(z)
        changes.append((new[0] - old[0], new[1] - old[1]))

    # Cancel tap by tap in descending delay
    for tap, coef in zip(inside, coefs):
        cancel_tap(residual, tap, coef, row, changes, result, 0 if first_sweep else 1)
    return soft_values


def detect_frame(table, samples, tap_words, config):
    """Detect one frame from its samples and the tap words as sent."""
    if config.revision not in REVISIONS:
        raise ValueError("unknown revision %s" % config.revision)
    taps = select_taps(tap_words)
    if not taps:
        raise ValueError("a tap list holds at least one word")
    sweeps = 2 if len(taps) <= config.two_sweep_max else 1
    result = FrameResult(taps=taps, list_too_long=len(tap_words) > MAX_TAPS, sweeps=sweeps)
    residual = load_residuals(samples)
    symbols = [[(0, 0)] * COLUMNS for _ in range(ROWS)]
    last_row = ROWS - 1 - config.guard

    for sweep in range(sweeps):
        for row in range(last_row + 1):
            soft_values = detect_row(table, taps, residual, symbols, row,
                                     sweep == 0, config, result)
            if sweep == sweeps - 1:
                result.soft_values.append(soft_values)

    result.symbols = symbols
    return result


def detect_held_frame(tap_words, config, banks):
    """Detect a frame with test_mode held high through its first sweep, after a frame that left banks.

    While test_mode is high every macro enable is held low (specification, section Test): the copy writes no
    residual and the first sweep writes no symbol, so the banks keep the previous frame's symbols. Only a frame
    whose taps all have zero gain has a result that follows from that: no row has energy, so each row's soft
    value in the second sweep is the symbol that the banks hold (section "Scaling and refresh"), and the row
    writes it back unchanged. test_mode must fall after the first sweep's last row and before the second
    sweep's first row."""
    if config.revision not in REVISIONS:
        raise ValueError("unknown revision %s" % config.revision)
    taps = select_taps(tap_words)
    if not taps:
        raise ValueError("a tap list holds at least one word")
    if any(tap.gain_i or tap.gain_q for tap in taps):
        raise ValueError("a held frame's result is defined only when every tap has zero gain")
    sweeps = 2 if len(taps) <= config.two_sweep_max else 1
    if sweeps != 2:
        raise ValueError("a held frame needs a second sweep, so at most %d taps" % config.two_sweep_max)
    result = FrameResult(taps=taps, list_too_long=len(tap_words) > MAX_TAPS, sweeps=sweeps)
    last_row = ROWS - 1 - config.guard
    result.soft_values = [list(banks[row]) for row in range(last_row + 1)]
    result.symbols = [list(row) for row in banks]
    return result
