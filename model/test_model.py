#!/usr/bin/env python3
"""Reference model self-test."""

import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frames
import gen_cases
from dfe_model import (COLUMNS, ROWS, Config, FrameResult, Tap, cancel_tap, damp, decode_tap,
                       detect_frame, detect_held_frame, encode_tap, phase_table, phasor, reciprocal,
                       row_beats, select_taps)

TABLE = phase_table()
CASES_DIR = os.path.join(gen_cases.REPO, "tests", "cases")


def sent_levels(symbols, row, column):
    value = symbols[row][column]
    return round(32 * value.real), round(32 * value.imag)


def test_quarter_wave_folding():
    for phase in range(2048):
        angle = 2 * math.pi * phase / 2048
        cosine, sine = phasor(TABLE, phase)
        assert abs(cosine - 16384 * math.cos(angle)) <= 1, "cosine at phase %d" % phase
        assert abs(sine - 16384 * math.sin(angle)) <= 1, "sine at phase %d" % phase


def test_reciprocal_precision():
    largest = 12 * 2 * 32768 ** 2
    energies = [1, 2, 3, 2 ** 15 - 1, 2 ** 15, 2 ** 16 - 1, 2 ** 24, largest]
    rng = random.Random(7)
    energies += [rng.randint(1, largest) for _ in range(2000)]
    for energy in energies:
        inv, shift = reciprocal(energy)
        assert 32768 <= inv <= 65535, "inv %d out of range for E %d" % (inv, energy)
        error = inv * energy / 2 ** (shift + 7) - 1
        assert abs(error) < 2 ** -14, "E %d: relative error %.3g" % (energy, error)


def test_tap_decoding_and_order():
    sent = [(3, 1, 100, -200), (9, -16, -32768, 32767), (3, -1, 5, 6), (0, 15, 1, 1),
            (9, 0, 7, 8)]
    taps = select_taps([encode_tap(*tap) for tap in sent])
    assert [(t.delay, t.doppler) for t in taps] == [(9, -16), (9, 0), (3, 1), (3, -1), (0, 15)]
    assert decode_tap(encode_tap(*sent[1])) == Tap(9, -16, -32768, 32767)

    long_list = [encode_tap(i, 0, 4096, 0) for i in range(14)]
    assert [t.delay for t in select_taps(long_list)] == list(range(11, -1, -1))


def test_beat_packing():
    row = [(column, -column) for column in range(COLUMNS)]
    beats = row_beats(row)
    assert len(beats) == 16
    assert beats[0] == ((0xFFF & -1) << 36) | (1 << 24)
    assert beats[1] == ((0xFFF & -3) << 36) | (3 << 24) | ((0xFFF & -2) << 12) | 2


def check_one_tap(tap, qam16, soft):
    config = Config(soft=soft, qam16=qam16)
    sent, samples, _ = frames.make_frame(42, [tap], qam16)
    result = detect_frame(TABLE, samples, frames.tap_words([tap]), config)
    assert result.sweeps == 2
    for row in range(ROWS - tap[0]):
        for column in range(COLUMNS):
            expected = sent_levels(sent, row, column)
            assert result.symbols[row][column] == expected, \
                "row %d column %d: %s, sent %s" % (row, column,
                                                   result.symbols[row][column], expected)
    return result, sent


def test_noiseless_one_tap():
    result, sent = check_one_tap((0, 0, 4096, 0), qam16=False, soft=False)
    for row in range(ROWS):
        for column in range(COLUMNS):
            assert result.soft_values[row][column] == sent_levels(sent, row, column)
    check_one_tap((0, 0, 4096, 0), qam16=True, soft=False)
    check_one_tap((0, 5, 2896, -2896), qam16=True, soft=False)
    check_one_tap((0, -7, -3000, 1000), qam16=False, soft=True)


def test_sweep_selection():
    _, samples, _ = frames.make_frame(3, [(0, 0, 4096, 0)], False)
    for count, limit, sweeps in ((1, 8, 2), (8, 8, 2), (9, 8, 1), (12, 15, 2),
                                 (1, 0, 1), (5, 4, 1), (14, 12, 2)):
        words = [encode_tap(i % 4, 0, 1000, 0) for i in range(count)]
        result = detect_frame(TABLE, samples, words, Config(two_sweep_max=limit))
        assert result.sweeps == sweeps, "P %d limit %d" % (count, limit)
        assert len(result.beats()) == ROWS * 16


def test_sweeps_change_result():
    rng = random.Random(11)
    taps = frames.random_taps(rng, 4, max_delay=10, max_doppler=6)
    _, samples, _ = frames.make_frame(5, taps, True, noise_rms=0.1)
    words = frames.tap_words(taps)
    two = detect_frame(TABLE, samples, words, Config(two_sweep_max=8))
    one = detect_frame(TABLE, samples, words, Config(two_sweep_max=3))
    assert (two.sweeps, one.sweeps) == (2, 1)
    assert two.beats() != one.beats()


def test_zero_energy_row():
    taps = [(1, 1, 3400, 1000), (4, 2, 1200, -900)]
    _, samples, _ = frames.make_frame(9, taps, False, noise_rms=0.1)
    result = detect_frame(TABLE, samples, frames.tap_words(taps), Config(soft=True, qam16=False))
    assert result.soft_values[63] == [(0, 0)] * COLUMNS
    assert result.symbols[63] == [(0, 0)] * COLUMNS
    assert any(value != (0, 0) for value in result.soft_values[62])

    # A tap of zero gain inside the frame also leaves E at zero
    taps = [(0, 0, 0, 0), (10, 0, 4096, 0)]
    _, samples, _ = frames.make_frame(9, taps, False)
    result = detect_frame(TABLE, samples, frames.tap_words(taps), Config())
    assert all(result.soft_values[row] == [(0, 0)] * COLUMNS for row in range(54, 64))


def test_saturation_count():
    residual = [[[0, 0] for _ in range(COLUMNS)] for _ in range(ROWS)]
    residual[2][5] = [-32000, 32000]
    residual[2][6] = [32767, -32768]
    changes = [(0, 0)] * COLUMNS
    changes[3] = (32, 32)
    changes[4] = (-32, -32)
    result = FrameResult(taps=[], list_too_long=False, sweeps=1)
    cancel_tap(residual, Tap(2, 2, 4096, 0), (4096, 0), 0, changes, result)
    assert residual[2][5] == [-32768, 30976]
    assert residual[2][6] == [32767, -31744]
    assert (result.saturations, result.saturated_entries) == (2, 2)

    case = gen_cases.saturate()
    spec = case.frames[0]
    _, samples, _ = frames.make_frame(spec.seed, spec.taps, True, noise_rms=spec.noise_rms)
    result = detect_frame(TABLE, samples, frames.tap_words(spec.taps), case.config)
    assert result.saturations > 0


def case_results(case, revision=None):
    config = case.config
    if revision is not None:
        config = Config(soft=config.soft, qam16=config.qam16, guard=config.guard,
                        two_sweep_max=config.two_sweep_max, revision=revision)
    results = []
    for spec in case.frames:
        _, samples, _ = frames.make_frame(spec.seed, spec.taps[:12], config.qam16, config.guard,
                                          spec.noise_rms)
        results.append(detect_frame(TABLE, samples, frames.tap_words(spec.taps), config))
    return results


def test_damp_worked_numbers():
    # (x_old, soft estimate, x_new) as the specification's table gives them
    cases = [(10, 13, 11), (10, 7, 9), (5, 4, 5), (-96, 96, 0), (96, -96, 0), (95, -96, 0),
             (32, -32, 0), (-31, 32, 0), (31, -32, 0), (0, -3, -1), (0, 3, 1), (-5, -6, -5)]
    for old, soft, expected in cases:
        assert damp(old, soft) == expected, "damp(%d, %d) = %d" % (old, soft, damp(old, soft))
    for old in range(-96, 97):
        for soft in range(-96, 97):
            new = damp(old, soft)
            assert min(old, soft) <= new <= max(old, soft)
            assert abs(new - old) == abs(soft - old) // 2


def test_revisions_leave_other_cases():
    changed = []
    for make in gen_cases.CASES:
        case = make()
        if case.config.revision != "base":
            continue
        base = [result.beats() for result in case_results(case)]
        for revision in ("eco1", "eco2"):
            revised = [result.beats() for result in case_results(case, revision)]
            if revised != base:
                changed.append((case.name, revision))
        soft_two_sweeps = case.config.soft and any(result.sweeps == 2 for result in case_results(case))
        assert soft_two_sweeps == ((case.name, "eco1") in changed), case.name
    assert changed == [("guard32", "eco1"), ("guard32", "eco2")], changed


def test_damped_cases_exercise_rounding():
    for make in (gen_cases.damp_qam16, gen_cases.damp_qam4, gen_cases.guard32_eco1):
        case = make()
        damped = case_results(case)
        undamped = case_results(case, "base")
        assert [r.beats() for r in damped] != [r.beats() for r in undamped], case.name
        for result in damped:
            for kind in ("odd negative", "odd positive", "even", "zero", "minus one"):
                assert result.damped_changes.get(kind, 0) > 0, "%s lacks %s changes" % (case.name, kind)
    for result in case_results(gen_cases.damp_qam4()):
        assert result.soft_values[63] == [(0, 0)] * COLUMNS


def test_clamp_parts():
    results = case_results(gen_cases.clamp_parts())
    counts = [(r.saturations_i, r.saturations_q, r.sweep_saturations[0], r.sweep_saturations[1])
              for r in results]
    assert counts == [(1, 0, 1, 0), (0, 1, 1, 0), (1, 0, 0, 1), (0, 1, 0, 1), (0, 0, 0, 0)], counts


def test_held_frame():
    case = gen_cases.held_banks()
    first, held = case.frames
    assert held.held and not first.held
    before = case_results(case_of(case, [first]))[0]
    undamped = case_results(case_of(case, [first]), "base")[0]
    assert before.sweeps == 2 and before.symbols != undamped.symbols
    result = detect_held_frame(frames.tap_words(held.taps), case.config, before.symbols)
    assert result.sweeps == 2
    assert result.soft_values == before.symbols[:ROWS - case.config.guard]
    assert result.symbols == before.symbols

    # Refused: a tap with gain, and a frame of one sweep
    for taps in ([(0, 0, 0, 0), (3, 1, 1, 0)], [(delay, 0, 0, 0) for delay in range(5)]):
        try:
            detect_held_frame(frames.tap_words(taps), case.config, before.symbols)
        except ValueError:
            continue
        raise AssertionError("a held frame with taps %s was accepted" % taps)


def case_of(case, specs):
    return gen_cases.Case(case.name, case.config, specs, case.purpose)


def test_committed_cases_current():
    expected = {"phase_table.hex": gen_cases.table_lines(TABLE)}
    for make in gen_cases.CASES:
        expected.update(gen_cases.case_files(make(), TABLE))
    for name, lines in sorted(expected.items()):
        path = os.path.join(CASES_DIR, name)
        assert os.path.exists(path), "missing %s" % path
        with open(path) as handle:
            assert handle.read() == gen_cases.file_text(lines), "%s differs from the generator" % name


def main():
    tests = [(name, test) for name, test in globals().items()
             if name.startswith("test_") and callable(test)]
    passed = 0
    failed = 0
    for name, test in tests:
        print("RUN  %s" % name, flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, str(error) or type(error).__name__))
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
