# Reference model self-test

import math
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chlorite_model as model

TARGET_NORM = 1024 * math.sqrt(32)


def steering_snapshots(beam_phase, amplitude, count, calibration=None):
    calibration = calibration or [0] * model.ELEMENTS
    snapshots = []
    for n in range(count):
        symbol = 2 * math.pi * n / count
        x = []
        for j in range(model.ELEMENTS):
            phase = beam_phase * j + 2 * math.pi * calibration[j] / 4096 + symbol
            x.append((round(amplitude * math.cos(phase)), round(amplitude * math.sin(phase))))
        snapshots.append(x)
    return snapshots


def scaled(snapshots):
    ri, rq = model.covariance(snapshots)
    e = model.block_exponent(model.diagonal_maximum(ri))
    return model.scale_covariance(ri, rq, e), e


def vector_norm(v):
    return math.sqrt(sum(a * a + b * b for a, b in v))


def check_sine_table(table):
    faults = []
    if len(table) != 256:
        faults.append(f"{len(table)} entries")
    if table[0] != 6:
        faults.append(f"T[0] = {table[0]}, expected 6")
    if table[255] != 2047:
        faults.append(f"T[255] = {table[255]}, expected 2047")
    if table[127] != 1443:
        faults.append(f"T[127] = {table[127]}, expected 1443")
    if any(b < a for a, b in zip(table, table[1:])):
        faults.append("decreasing somewhere")
    return faults


# Tables

def test_sine_table():
    assert check_sine_table(model.SINE_TABLE) == []
    assert model.sinT(0) == 6
    assert model.cosT(0) == 2047
    assert model.sinT(1024) == 2047
    assert model.sinT(2048) == -6
    assert model.cosT(2048) == -2047
    assert model.sinT(3072 + 3) == -2047
    print(f"  T[0] {model.SINE_TABLE[0]}, T[127] {model.SINE_TABLE[127]}, T[255] {model.SINE_TABLE[255]}")


def test_sine_check_rejects_wrong_table():
    wrong = list(model.SINE_TABLE)
    wrong[255] = 2046
    faults = check_sine_table(wrong)
    print(f"  check on a table with T[255] = 2046 fails as it must: {faults}")
    assert faults


def test_cordic_angles():
    for k, angle in enumerate(model.CORDIC_ANGLES):
        assert angle == round(math.atan(2.0 ** -k) * 65536 / (2 * math.pi)), k
    assert model.cordic(10 ** 7, 0) == 0
    assert model.cordic(-10 ** 7, 0) == 32768
    assert model.cordic(0, 10 ** 7) == 16384
    assert model.cordic(0, -10 ** 7) == -16384
    assert model.cordic(0, 0) == sum(model.CORDIC_ANGLES)

    # Sweep the circle at a gradient magnitude typical of a normalized vector
    worst = 0
    for angle in range(0, 65536, 97):
        g_i = round(1e7 * math.cos(2 * math.pi * angle / 65536))
        g_q = round(1e7 * math.sin(2 * math.pi * angle / 65536))
        worst = max(worst, abs((model.cordic(g_i, g_q) - angle + 32768) % 65536 - 32768))
    print(f"  worst CORDIC error {worst} units around the circle, angle of (0, 0) {model.cordic(0, 0)} units")
    assert worst <= 4


def test_seed_and_inverse_sqrt():
    assert model.SEED_TABLE[16] == 32268
    assert model.SEED_TABLE[63] == 16448
    worst = 0.0
    for M in range(1 << 14, 1 << 16):
        r, _ = model.inverse_sqrt(M << 16)
        exact = 2 ** 14 / math.sqrt(M / 2 ** 16)
        worst = max(worst, abs(r - exact) / exact)
    print(f"  worst relative error of R over every m >> 16: {worst:.2e}")
    assert worst < 1e-4


def test_exponent():
    assert model.round_shift(5, 1) == 3
    assert model.round_shift(-5, 1) == -2
    assert model.round_shift(-6, 2) == -1
    assert model.block_exponent(0) == 0
    assert model.block_exponent(2047) == 0
    assert model.block_exponent(2048) == 1
    assert model.block_exponent(4094) == 1
    assert model.block_exponent(4095) == 2
    assert model.block_exponent(128 * 2 * 128 * 128) == 12


def test_norm_exponent():
    assert model.norm_exponent(1 << 24) == (-3, 1 << 30)
    assert model.norm_exponent((1 << 32) - 1) == (0, (1 << 32) - 1)
    assert model.norm_exponent(1 << 32) == (1, 1 << 30)
    assert model.norm_exponent((1 << 62) - 1)[0] == 15


# Words

def test_word_fields():
    assert model.beam_word(65, 3, -1) == (1 << 56) | (3 << 48) | ((1 << 48) - 1)
    assert model.peak_word(0, 255, 5) >> 62 == 1
    word = model.track_word(63, 200, 8, 31, -128)
    assert word >> 62 == 2
    assert (word >> 56) & 63 == 63
    assert (word >> 48) & 255 == 200
    assert (word >> 40) & 255 == 8
    assert (word >> 32) & 255 == 31
    assert word & 0xFFFF == 0xFF80
    assert (word >> 16) & 0xFFFF == 0
    status = model.status_word(1, 2, 0, 300, tracking_dropped=True)
    assert status == (3 << 62) | (1 << 56) | (2 << 48) | (255 << 8) | 4
    x = [(j - 16, 127 - 8 * j) for j in range(32)]
    assert model.unpack_snapshot(model.pack_snapshot(x)) == x


# Normalize unit and angle estimator

def test_steering_source():
    beam = 37
    s, e = scaled(steering_snapshots(2 * math.pi * beam / 256, 100, 8))
    powers = model.grid(s, [0] * model.ELEMENTS)
    best = model.peak(powers)
    runner_up = max(p for n, p in enumerate(powers) if abs((n - best + 128) % 256 - 128) > 8)
    record = model.sweep(s, model.steering_weights(beam, [0] * model.ELEMENTS), [0] * model.ELEMENTS, beam, 1)
    print(f"  exponent {e}, peak {best}, largest power outside the main lobe {runner_up / powers[best]:.3f} of the peak, "
          f"angle error {record['error']}, norm {vector_norm(record['v']):.1f} against {TARGET_NORM:.1f}")
    assert e > 0
    assert best == beam
    assert runner_up < 0.1 * powers[best]
    assert abs(record["error"]) <= 4
    assert abs(vector_norm(record["v"]) - TARGET_NORM) < 0.01 * TARGET_NORM


def test_normalized_norm_between_beams():
    s, _ = scaled(steering_snapshots(2 * math.pi * 80.5 / 256, 30, 8))
    v = model.steering_weights(80, [0] * model.ELEMENTS)
    norms = []
    for number in range(4):
        record = model.sweep(s, v, [0] * model.ELEMENTS, 80, 1)
        norms.append(vector_norm(record["v"]))
        v = record["v"]
    print(f"  norms {[round(n, 1) for n in norms]}, angle error {record['error']} (128 expected)")
    assert all(abs(n - TARGET_NORM) < 0.01 * TARGET_NORM for n in norms)
    assert abs(record["error"] - 128) <= 4


def test_calibration_removal():
    calibration = [1024 * (j % 2) for j in range(model.ELEMENTS)]
    beam = 100
    s, _ = scaled(steering_snapshots(2 * math.pi * beam / 256, 100, 8, calibration))
    powers = model.grid(s, calibration)
    record = model.sweep(s, model.steering_weights(beam, calibration), calibration, beam, 1)
    without = model.angle_estimate(record["v"], [0] * model.ELEMENTS, beam)
    print(f"  peak {model.peak(powers)}, angle error {record['error']} with removal, "
          f"{without['error']} ({without['error'] * 360 / 65536:.1f} degrees) without")
    assert model.peak(powers) == beam
    assert abs(record["error"]) <= 4
    assert abs(without["error"] - 16384) <= 200


# Sequencing

def block_with(beams, writes):
    block = model.Block(beams)
    for index, data in writes:
        block.write(index, data)
    return block


def test_zero_dwell():
    block = block_with(4, [(model.DWELL_LEN, 8), (model.ITERATIONS, 4)])
    result = block.run([[(0, 0)] * model.ELEMENTS] * 8, continuous=False)
    types = [model.word_type(w) for w in result["words"]]
    print(f"  {types.count(0)} beam words, {types.count(1)} peak, {types.count(2)} track words, "
          f"status {[hex(w) for w in result['status']]}")
    assert types == [0] * 256 + [1]
    assert result["words"][-1] == model.peak_word(0, 0, 0)
    assert result["status"] == [model.status_word(0, 0, 1, low_norm=True)]


def test_span_drops_tracking_run():
    snapshots = steering_snapshots(2 * math.pi * 64 / 256, 50, 128)
    block = block_with(4, [(model.DWELL_LEN, 64), (model.ITERATIONS, 2), (model.TRACK_BEAM, 64)])
    result = block.run(snapshots, continuous=True)
    types = [model.word_type(w) for w in result["words"]]
    print(f"  {len(result['words'])} words, status {[hex(w) for w in result['status']]}")
    assert types == [0] * 256 + [1] + [0] * 256 + [1, 2, 2]
    assert [(w >> 56) & 63 for w in result["words"]] == [0] * 257 + [1] * 259
    assert result["status"] == [model.status_word(0, 64, 0, 1, tracking_dropped=True)]


def test_short_dwell_drops_last_group():
    snapshots = steering_snapshots(2 * math.pi * 64 / 256, 50, 126)
    block = block_with(4, [(model.DWELL_LEN, 63), (model.ITERATIONS, 1), (model.TRACK_BEAM, 64)])
    result = block.run(snapshots, continuous=True)
    types = [model.word_type(w) for w in result["words"]]
    print(f"  {types[:252].count(0)} beam words of dwell 0, status {[hex(w) for w in result['status']]}")
    assert types == [0] * 252 + [0] * 256 + [1, 2]
    assert result["status"] == [model.status_word(0, 64, 0, 1, tracking_dropped=True, grid_dropped=True)]


def test_unresolved_timing_is_refused():
    snapshots = steering_snapshots(2 * math.pi * 64 / 256, 50, 8)
    block = block_with(4, [(model.CTRL, 2), (model.DWELL_LEN, 4), (model.ITERATIONS, 8)])
    try:
        block.run(snapshots, continuous=True)
    except model.TimingAmbiguity as error:
        print(f"  refused: {error}")
        return
    raise AssertionError("a sweep that can start on either side of a swap was given one outcome")


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        print(f"{name}")
        try:
            function()
        except Exception:
            failed += 1
            print(f"  FAIL\n{traceback.format_exc()}")
        else:
            passed += 1
            print("  pass")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
