"""Tests of the reference model and of the committed test cases."""

import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import merak_model as model  # noqa: E402

CODE = 0x9E3779B97F4A7C15
START = 300


def noise(rng, length, sigma=gen_cases.NOISE_SIGMA):
    return rng.normal(0.0, sigma, length) + 1j * rng.normal(0.0, sigma, length)


def burst_stream(symbols, freq, phase=0.3, sigma=gen_cases.NOISE_SIGMA, seed=1, code=CODE):
    rng = np.random.RandomState(seed)
    length = START + model.PREAMBLE + model.SYMBOL * len(symbols) + 400
    signal = noise(rng, length, sigma)
    waveform = gen_cases.burst_signal(code, symbols, freq, phase, START)
    signal[START:START + len(waveform)] += waveform
    return gen_cases.quantize(signal)


def direct_energy(stream, window_start, code, correlators, b, p):
    """One energy straight from the pass plan, sample by sample."""
    first = (p // correlators) * correlators
    j = p - first
    acc_i = acc_q = 0
    for n in range(model.PASS_LENGTH):
        sample_i, sample_q = (int(v) for v in stream[window_start + first + n])
        t = ((n * model.BIN_INC[b]) % 65536) >> 12
        cs = model.SEARCH_COS[t]
        sn = model.SEARCH_SIN[t]
        rot_i = (sample_i * cs + sample_q * sn) >> 5
        rot_q = (sample_q * cs - sample_i * sn) >> 5
        c = model.chip(code, (n - j) % 128)
        acc_i += c * rot_i
        acc_q += c * rot_q
    return min((acc_i * acc_i + acc_q * acc_q) >> 16, 65535)


# tables

def test_tables():
    assert model.BIN_INC == [-224, -160, -96, -32, 32, 96, 160, 224]
    assert model.NCO_COS[:9] == [127, 126, 125, 122, 117, 112, 106, 98, 90]
    assert model.NCO_SIN[16] == 127 and model.NCO_COS[16] == 0
    assert model.NCO_COS[32] == -127 and model.NCO_SIN[48] == -127
    for t in range(64):
        assert model.NCO_SIN[t] == model.NCO_COS[(t - 16) % 64]


# search

@pytest.mark.parametrize("correlators", [16, 12])
def test_energies_match_pass_plan(correlators):
    plan = model.passes(correlators)
    assert len(plan) == math.ceil(128 / correlators)
    assert sum(count for _, count in plan) == 128
    assert plan[-1][1] == 128 - (len(plan) - 1) * correlators

    stream = burst_stream([0, 1], 70.0)
    window_start = START + 3 - model.WINDOW_LEAD
    energies = model.search_energies(stream, window_start, CODE, correlators)
    assert len(energies) == 1024
    assert all(0 <= e <= 65535 for e in energies)

    # every phase of the two bins beside the burst, and a spread of the rest
    checked = [(b, p) for b in (4, 5) for p in range(128)]
    checked += [(b, p) for b in (0, 3, 7) for p in range(0, 128, 9)]
    for b, p in checked:
        assert energies[128 * b + p] == direct_energy(stream, window_start, CODE, correlators, b, p), (b, p)

    peak = max(range(1024), key=lambda e: energies[e])
    assert peak == 128 * 5 + 61


def test_grid_words():
    energies = [(7 * e) % 65536 for e in range(1024)]
    words = model.grid_words(energies)
    assert len(words) == 512
    assert words[0] == energies[1] << 16 | energies[0]
    assert words[64 * 3 + 10] == energies[128 * 3 + 21] << 16 | energies[128 * 3 + 20]


# detection

def test_pick_first_wins_and_seeds():
    energies = [1] * 1024
    energies[128 * 2 + 40] = 500
    energies[128 * 6 + 10] = 500
    energies[128 * 3 + 40] = 30
    energies[128 * 2 + 39] = 20
    found = model.pick(energies, 64)
    assert (found["bin"], found["phase"]) == (2, 40)
    assert found["freq_seed"] == model.BIN_INC[2] + 16
    assert found["tau_seed"] == 2048
    assert found["detected"]

    edge = [0] * 1024
    edge[128 * 7 + 127] = 9
    edge[128 * 6 + 127] = 3
    found = model.pick(edge, 64)
    assert found["freq_seed"] == model.BIN_INC[7] - 16
    assert found["tau_seed"] == 0
    assert found["mean"] == 0


def test_detection_rule():
    # M = S >> 6 keeps four fraction bits: 2,009 >> 6 is 31, where S / 64 would round to 32
    energies = [2] * 984 + [1] * 39 + [2]
    assert model.pick(energies, 255)["mean"] == 31

    # Emax x 128 must exceed M x threshold
    energies = [2] * 1023 + [32]
    assert model.pick(energies, 128)["mean"] == 32
    assert not model.pick(energies, 128)["detected"]
    assert model.pick(energies, 127)["detected"]


def test_detects_burst_without_noise():
    stream = burst_stream([2], -150.0, sigma=0.0)
    for offset in (-8, 0, 8):
        found = model.pick(model.search_energies(stream, START + offset - 64, CODE, 12), 64)
        assert found["detected"]
        assert found["phase"] == 64 - offset
        assert found["bin"] == 1


def test_detects_burst_in_noise():
    stream = burst_stream([2], 205.0)
    for offset in (-8, 0, 8):
        found = model.pick(model.search_energies(stream, START + offset - 64, CODE, 12), 64)
        assert found["detected"]
        assert (found["bin"], found["phase"]) == (7, 64 - offset)


def test_noise_not_detected_at_default_threshold():
    rng = np.random.RandomState(5)
    for trial in range(20):
        stream = gen_cases.quantize(noise(rng, 700))
        found = model.pick(model.search_energies(stream, 20, CODE, 12), model.DEFAULT_DETECT)
        assert not found["detected"], trial


# tracking

def test_symbols_at_generator_snr():
    rng = np.random.RandomState(9)
    config = model.make_config([CODE] * 8)
    for trial in range(6):
        symbols = [int(v) for v in rng.randint(0, 4, size=12)]
        stream = burst_stream(symbols, rng.uniform(-224, 224), rng.uniform(0, 2 * math.pi), seed=trial)
        for offset in (-8, -3, 0, 5, 8):
            beats = model.burst_beats(stream, START + offset, 0, len(symbols), config, 12)
            soft = [(gen_cases.signed(d >> 8, 8), gen_cases.signed(d & 0xFF, 8)) for _, _, d in beats[6:]]
            assert [model.hard_decision(s) for s in soft] == symbols, (trial, offset)


def test_lock_between_bins():
    freq = 64.0
    stream = burst_stream([], freq, phase=2.0)
    found = model.pick(model.search_energies(stream, START - 64, CODE, 12), 64)
    assert found["freq_seed"] in (48, 80)
    result = model.track(stream, START - 64 + found["phase"], CODE, 0,
                         found["freq_seed"], found["tau_seed"], 2, 8, 4, 7)
    assert abs(result["freq_header"] - freq) < 16
    for update in result["updates"][-4:]:
        prompt_i, prompt_q = update["prompt"]
        assert abs(math.degrees(math.atan2(prompt_q, prompt_i))) < 15, update


def test_loop_update_lands_at_step_k_plus_8():
    symbols = [1, 3, 0]
    stream = burst_stream(symbols, -100.0)
    result = model.track(stream, START, CODE, len(symbols), -80, 0, 2, 8, 4, 7)
    trace = result["trace"]
    landing = {}
    for update in result["updates"]:
        landing[update["step"] + model.LOOP_DELAY] = update
    assert len(result["updates"]) == (512 + 128 * len(symbols)) // 32

    for k in range(1, len(trace)):
        theta, freq, adj = trace[k]
        previous_theta, previous_freq, previous_adj = trace[k - 1]
        if k in landing:
            update = landing[k]
            assert (freq, adj) == (update["freq"], update["adj"])
            assert theta == (previous_theta + update["freq"] + update["dtheta"]) % 65536
        else:
            assert (freq, adj) == (previous_freq, previous_adj)
            assert theta == (previous_theta + freq) % 65536
    assert any(landing[k]["dtheta"] != 0 for k in landing)
    assert result["freq_header"] == result["updates"][15]["freq"]


def test_timing_loop_takes_back_a_late_start():
    symbols = [0, 1, 2, 3]
    stream = burst_stream(symbols, 10.0, sigma=4.0)
    result = model.track(stream, START + 1, CODE, len(symbols), 10, 0, 2, 8, 0, 7)
    changes = [k for k in range(1, len(result["trace"])) if result["trace"][k][2] != result["trace"][k - 1][2]]
    assert changes and result["trace"][changes[0]][2] == -1
    assert all(k % 32 == 7 for k in changes)
    assert result["trace"][-1][2] == -1
    assert [model.hard_decision(s) for s in result["symbols"]] == symbols


def test_symbol_saturation():
    symbols = [0, 1, 2, 3]
    stream = burst_stream(symbols, -20.0, phase=0.0, sigma=0.0)
    found = model.pick(model.search_energies(stream, START - 64, CODE, 12), 64)
    result = model.track(stream, START, CODE, len(symbols), found["freq_seed"], 0, 2, 8, 4, 3)
    assert [model.hard_decision(s) for s in result["symbols"]] == symbols
    assert {max(abs(s_i), abs(s_q)) for s_i, s_q in result["symbols"]} <= {127, 128}


def test_timing_update_limits():
    assert model.timing_update(4000, 0, 1600, 4) == (4000 + 100 - 4096, -1)
    assert model.timing_update(5000, -16, 0, 4) == (5000 - 4096, -16)
    assert model.timing_update(-5000, 15, 0, 4) == (-5000 + 4096, 15)
    assert model.timing_update(-5000, 14, 0, 4) == (-5000 + 4096, 15)
    assert model.timing_update(131000, 0, 4000, 0) == (131071 - 4096, -1)
    assert model.timing_update(0, 0, -17, 4) == (-2, 0)


def test_carrier_error():
    assert model.carrier_error(100, 7, True) == 7
    assert model.carrier_error(-100, 7, True) == 107
    assert model.carrier_error(-100, -7, True) == -107
    assert model.carrier_error(100, 7, False) == 7
    assert model.carrier_error(-100, 7, False) == -7
    assert model.carrier_error(7, 100, False) == -7
    assert model.carrier_error(7, -100, False) == 7


# decoder link

def test_header_beats():
    symbols = [3, 0]
    stream = burst_stream(symbols, 40.0)
    codes = [0] * 8
    codes[5] = CODE
    config = model.make_config(codes)
    beats = model.burst_beats(stream, START - 2, 5, 2, config, 12)
    assert len(beats) == 8
    assert [header for header, _, _ in beats] == [1] * 6 + [0] * 2
    assert [last for _, last, _ in beats] == [False] * 7 + [True]
    assert beats[0][2] == model.DETECTED | 5 << 9 | 2
    assert beats[1][2] == 0 and beats[2][2] == 0
    assert beats[4][2] >> 13 == 4
    assert beats[4][2] & 0xFF == 2
    assert beats[5][2] == START - 2

    codes[4] = CODE ^ 0x0F0F00FF00F0F0FF
    strict = model.make_config(codes, detect=0xFF)
    missed = model.burst_beats(stream, START - 2, 4, 2, strict, 12)
    assert len(missed) == 6 and missed[5][1]
    assert missed[0][2] == 4 << 9 | 2
    assert missed[3][2] == 0 and (missed[4][2] >> 8) & 0x1F == 0

    lost = model.burst_beats(stream, 70000, 5, 2, config, 12, lost=True)
    assert [word for _, _, word in lost] == [model.LOST | 5 << 9 | 2, 0, 0, 0, 0, 70000 - 65536]
    assert lost[5][1]

    empty = model.burst_beats(stream, START, 5, 0, config, 12)
    assert len(empty) == 6 and empty[5][1] and empty[0][2] & model.DETECTED


# generator

def test_burst_cycles_match_the_plan():
    assert gen_cases.burst_cycles(True, 28, 8) == 16476 + 529 + 4364 == 21369
    assert gen_cases.burst_cycles(True, 2, 8) == 16476 + 529 + 828 == 17833
    assert gen_cases.burst_cycles(False, 28, 8) == 17002
    assert gen_cases.cycles_shortfall(True, 2) == 0
    assert gen_cases.cycles_shortfall(True, 28) == 256


def test_delayed_burst_signal():
    symbols = [1, 2]
    plain = gen_cases.burst_signal(CODE, symbols, 0.0, 0.0, START)
    moved = gen_cases.burst_signal(CODE, symbols, 0.0, 0.0, START, delay=3.0)
    assert len(moved) == len(plain) + 4
    assert np.array_equal(moved[3:3 + len(plain)], plain)
    assert not moved[:3].any() and not moved[-1]

    half = gen_cases.burst_signal(CODE, symbols, 0.0, 0.0, START, delay=0.5)
    assert np.allclose(half[1:len(plain)], (plain[:-1] + plain[1:]) / 2)


def test_faded_symbols_are_silent():
    symbols = [0, 1, 2, 3]
    faded = gen_cases.burst_signal(CODE, symbols, 0.0, 0.0, START, fade=range(1, 3))
    first = model.PREAMBLE + model.SYMBOL
    assert not faded[first:first + 2 * model.SYMBOL].any()
    assert np.abs(faded[first + 2 * model.SYMBOL:]).min() > 0


# committed cases

def test_cases_match_generator(tmp_path):
    assert gen_cases.main(["--out", str(tmp_path)]) == 0
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert generated
    # unit-test vectors in the same folder come from their own generators
    committed = sorted(path.name for path in gen_cases.CASES.glob("*.hex") if not path.name.startswith("unit_"))
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_text() == (gen_cases.CASES / name).read_text(), name
