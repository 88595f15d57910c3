# Reference model checks

import math
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import chukar_model as cm  # noqa: E402
import gen_cases  # noqa: E402


def log(*args):
    print(*args, flush=True)


def angle_error(value, reference):
    return (value - reference + 32768) % 65536 - 32768


def float_mmse(hs, noise):
    hs = np.asarray(hs)
    gram = hs.conj().T @ hs + (noise << 8) * np.eye(cm.LAYERS)
    return np.linalg.solve(gram, hs.conj().T) * 2.0 ** 25


def as_complex(entries):
    return np.array([[complex(*value) for value in row] for row in entries])


def quantize(values):
    return [(int(np.clip(np.round(v.real), -2048, 2047)), int(np.clip(np.round(v.imag), -2048, 2047)))
            for v in values]


# CORDIC

def test_cordic_vector_accuracy():
    rng = random.Random(1)
    worst_mag = 0.0
    worst_angle = 0
    for n in range(4000):
        x = rng.randint(-(1 << 17), (1 << 17) - 1)
        y = rng.randint(-(1 << 17), (1 << 17) - 1)
        mag, angle = cm.cordic_vector(x, y)
        worst_mag = max(worst_mag, abs(mag - math.hypot(x, y)))
        reference = round(math.atan2(y, x) / (2 * math.pi) * 65536) % 65536
        worst_angle = max(worst_angle, abs(angle_error(angle, reference)))
    log("vectoring: magnitude error %.2f LSB, angle error %d LSB" % (worst_mag, worst_angle))
    assert worst_mag < 8
    assert worst_angle <= 4
    assert cm.cordic_vector(0, 0) == (0, 0)
    assert cm.cordic_vector(-1000, 0)[1] == 0x8000 or abs(angle_error(cm.cordic_vector(-1000, 0)[1], 0x8000)) <= 2


def test_cordic_rotate_accuracy():
    rng = random.Random(2)
    worst = 0.0
    for n in range(4000):
        x = rng.randint(-(1 << 16), (1 << 16) - 1)
        y = rng.randint(-(1 << 16), (1 << 16) - 1)
        angle = rng.randint(0, 65535)
        turned = cm.cordic_rotate(x, y, angle)
        theta = angle / 65536 * 2 * math.pi
        expected = (x * math.cos(theta) - y * math.sin(theta), x * math.sin(theta) + y * math.cos(theta))
        worst = max(worst, abs(turned[0] - expected[0]), abs(turned[1] - expected[1]))
    log("rotation: worst error %.1f LSB on inputs up to 2^16" % worst)
    assert worst < 24
    assert cm.cordic_rotate(1000, 0, 0x4000)[1] > 990


def test_cordic_divide_accuracy():
    worst = max(abs(cm.cordic_divide(d) - 2 ** 32 / d) for d in range(1 << 16, 1 << 17, 3))
    log("division: worst error %.2f LSB" % worst)
    assert worst < 16


# detection, rebuild and tracking arithmetic

def random_channel(rng, spread=1.0):
    h = (rng.normal(size=(cm.BEAMS, cm.LAYERS)) + 1j * rng.normal(size=(cm.BEAMS, cm.LAYERS))) * 250 * spread
    return [[(int(np.round(h[b, l].real)), int(np.round(h[b, l].imag))) for l in range(cm.LAYERS)]
            for b in range(cm.BEAMS)]


def test_rebuild_matches_float_mmse():
    rng = np.random.default_rng(3)
    for trial in range(6):
        h12 = random_channel(rng, spread=0.5 + trial * 0.3)
        chan = [[(v[0] << 4, v[1] << 4) for v in row] for row in h12]
        avg, index_set = cm.reseed(chan)
        noise = [1, 256, 4096][trial % 3]
        result = cm.rebuild(chan, index_set, noise)
        reference = float_mmse(as_complex([chan[b] for b in index_set]), noise)
        weights = as_complex(result.weights)
        error = np.abs(weights - reference).max() / np.abs(reference).max()
        log("trial %d: E=%d nG=%d pivots %s, filter error %.2e of full scale"
            % (trial, result.exponent, result.n_g, result.p, error))
        assert error < 2e-3
        pd, exponent = cm.unpack_inverse_row(result.inverse_row)
        assert pd == result.pd and exponent == result.exponent
        symbols = np.array([complex(rng.choice([-1, 1]), rng.choice([-1, 1])) for _ in range(cm.LAYERS)])
        taps = cm.select_taps(quantize(as_complex(h12) @ symbols), index_set)
        detected = as_complex([cm.detect(result.weights, taps)])[0]
        expected = reference @ np.array([complex(*t) for t in taps]) / 4096
        assert np.abs(detected - expected).max() < 4
        clipped = any(abs(part) >= 2047 for tap in taps for part in tap)
        if noise == 1 and not clipped:
            assert np.abs(detected - 512 * symbols).max() < 8


def test_reseed_selects_strongest_beams():
    rng = np.random.default_rng(4)
    chan = [[(v[0] << 4, v[1] << 4) for v in row] for row in random_channel(rng)]
    avg, index_set = cm.reseed(chan)
    power = [sum(abs(complex(*chan[b][l])) for l in range(cm.LAYERS)) / 16 for b in range(cm.BEAMS)]
    expected = sorted(sorted(range(cm.BEAMS), key=lambda b: -power[b])[:cm.TAPS])
    log("reseed set", index_set, "float set", expected)
    assert index_set == expected
    assert all(abs(a - p) < 4 for a, p in zip(avg, power))


def test_tracker_reduces_channel_error():
    rng = np.random.default_rng(5)
    true = as_complex(random_channel(rng)) * 16
    error = (rng.normal(size=true.shape) + 1j * rng.normal(size=true.shape)) * 300
    chan = [[(int(round(v.real)), int(round(v.imag))) for v in row] for row in true + error]
    start = np.linalg.norm(as_complex(chan) - true)
    for step in range(24):
        symbols = rng.choice([-1, 1], cm.LAYERS) + 1j * rng.choice([-1, 1], cm.LAYERS)
        samples = quantize(true @ symbols / 16)
        detected = [(int(512 * s.real), int(512 * s.imag)) for s in symbols]
        chan, sliced, increment = cm.track(detected, samples, chan, [4] * cm.LAYERS)
        if step % 8 == 7:
            log("step %2d: channel error %.0f of %.0f" % (step + 1, np.linalg.norm(as_complex(chan) - true), start))
    assert np.linalg.norm(as_complex(chan) - true) < 0.25 * start


def test_swap_rule():
    avg = [10] * cm.BEAMS
    active = [1, 2, 3, 4, 9, 10, 11, 12]
    avg[5] = 200
    avg[13] = 200
    avg[3] = 5
    new, swapped = cm.swap(avg, active, 64)
    log("swap", active, "->", new)
    assert swapped and new == [1, 2, 4, 5, 9, 10, 11, 12]
    new, swapped = cm.swap(avg, active, 195)
    assert not swapped and new == active


# closed tracking loop on one group, floating-point channel

def loop_channel(weak):
    h = np.zeros((cm.BEAMS, cm.LAYERS), dtype=complex)
    for layer, beam in enumerate((2, 6, 10, 14)):
        h[beam, layer] = 420 * np.exp(1j * (0.7 + layer))
        h[beam + 1, layer] = 200 * np.exp(1j * (2.1 + layer))
        h[beam - 1, layer] = 60 * np.exp(1j * (1.3 - layer))
    h[:, 0] *= weak
    return h


def run_loop(gain, weak=1.0, noise_sigma=4.0, step_degrees=10.0, symbols=7, seed=6):
    rng = np.random.default_rng(seed)
    true = loop_channel(weak)
    core = cm.Core()
    core.dmrs_group(0, [quantize(row) for row in true])
    core.commit_reseed(core.reseed_group(0))
    pd, exponent = core.inverse[0]
    core.write_config("trk_offset", exponent - cm.msb(pd[0]) - gain)
    errors = []
    absorbed = []
    for symbol in range(symbols):
        core.start_symbol()
        rotation = np.ones(cm.LAYERS, dtype=complex)
        if symbol >= 1:
            rotation[0] = np.exp(1j * np.radians(step_degrees))
        correlation = 0
        for s in range(cm.GROUP_SIZE):
            sent = rng.choice([-1, 1], cm.LAYERS) + 1j * rng.choice([-1, 1], cm.LAYERS)
            noise = (rng.normal(size=cm.BEAMS) + 1j * rng.normal(size=cm.BEAMS)) * noise_sigma
            detected, info = core.data_subcarrier(s, quantize(true @ (rotation * sent) + noise))
            correlation += complex(*detected[0]) * np.conj(sent[0])
            if info is not None:
                gains = info["gains"]
        errors.append(np.degrees(np.angle(correlation)))
        absorbed.append(core.last_rebuild.theta[0] * 360.0 / 65536)
        absorbed[-1] -= 360.0 if absorbed[-1] > 180 else 0.0
        log("symbol %d: layer 0 phase error %6.2f deg, tracker absorbed %6.2f deg, gains %s"
            % (symbol, errors[-1], absorbed[-1], gains))
    return errors, absorbed, gains


def test_phase_step_small_gain_converges():
    errors, absorbed, gains = run_loop(gain=9)
    assert gains == [9] * cm.LAYERS
    assert abs(errors[0]) < 0.5
    assert abs(errors[1]) > 8.0
    for symbol in range(2, len(errors)):
        previous = abs(errors[symbol - 1])
        assert abs(errors[symbol]) <= max(previous, 0.5) + 0.3, "phase error grows"
        assert not (errors[symbol] * errors[symbol - 1] < 0 and previous > 1.0), "phase error alternates"
    assert abs(errors[-1]) < 1.0


def test_phase_step_half_gain_no_double_correction():
    # Layer 0 is the weak one, so its gain is 1/2 while the others stay small and the loop stable.
    errors, absorbed, gains = run_loop(gain=2, weak=0.35, noise_sigma=1.0)
    log("layer 0 removes %.2f of its channel error per tracked subcarrier, gains %s" % (2.0 ** (1 - gains[0]), gains))
    assert gains[0] == 2 and min(gains[1:]) >= 4
    assert absorbed[1] > 5.0
    assert abs(errors[1]) > 8.0
    assert abs(errors[2]) < 1.0


# stream level

def test_interrupted_dmrs_unseeds_every_group():
    sc = gen_cases.Scenario("unseed", 7)
    sc.idle(64)
    sc.dmrs()
    sc.idle(cm.DMRS_GAP_CYCLES)
    sc.data_symbol()
    sc.idle(600)
    sc.dmrs(stop=150)
    sc.idle(200)
    broken_at = sc.cycle
    sc.data_symbol()
    sc.idle(100)
    stream = cm.run_stream([tuple(line) for line in sc.stim], [])
    before = [line for line in stream.expect if line[0] < broken_at]
    after = [line for line in stream.expect if line[0] >= broken_at]
    log("before the cut DMRS block: %d outputs, %d non-zero" % (len(before), sum(1 for l in before if l[2])))
    log("after: %d outputs, %d non-zero, seeded %s" % (len(after), sum(1 for l in after if l[2]), stream.core.seeded))
    assert sum(1 for line in before if line[2]) > 700
    assert len(after) == cm.SUBCARRIERS
    assert all(line[1] & 1 and line[2] == 0 for line in after)
    assert stream.core.seeded == [0] * cm.GROUPS
    status, mask = stream.traces["STATUS"].read(sc.cycle - 10, sc.cycle)
    assert mask & 4 and status & 4


def test_stream_rejects_beats_outside_a_symbol():
    stim = [(0, 1, 0, 0, 0, 0)] * 8 + [(0, 1, 1, 0, 0, 0)]
    with pytest.raises(cm.StimulusError):
        cm.run_stream(stim, [])


def test_word_packing_round_trip():
    rng = random.Random(8)
    chan = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(cm.LAYERS)]
            for _ in range(cm.BEAMS)]
    for layer in range(cm.LAYERS):
        assert cm.unpack_chan_row(cm.pack_chan_row(chan, layer)) == [row[layer] for row in chan]
    avg = [rng.randint(0, 4095) for _ in range(cm.BEAMS)]
    sets = [sorted(rng.sample(range(cm.BEAMS), cm.TAPS)) for _ in range(2)]
    assert cm.unpack_mag_row(cm.pack_mag_row(avg, sets)) == (avg, sets)
    pair = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(2)]
    assert cm.unpack_beat(cm.pack_beat(pair)) == pair
    assert cm.weight_address(1, 10, 7) == 0xD7
    log("channel, magnitude and beat words round-trip")


@pytest.mark.parametrize("run", ["broken", "dmrs_close", "cut", "short", "settings"])
def test_committed_cases_match_generator(run, tmp_path):
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", run)
    gen_cases.generate(run, str(tmp_path), 1000 + gen_cases.RUNS.index(run))
    for name in ("stim.hex", "expect.hex", "apb.hex"):
        with open(os.path.join(committed, name)) as handle:
            expected = handle.read()
        with open(os.path.join(tmp_path, run, name)) as handle:
            fresh = handle.read()
        log("%s/%s: %d lines" % (run, name, fresh.count("\n")))
        assert fresh == expected, "tests/cases/%s/%s is stale, rerun model/gen_cases.py" % (run, name)
