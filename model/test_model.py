import filecmp
import math
import os
import subprocess
import sys

import numpy as np
import pytest

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIRECTORY)

import bank_schedule
import gen_cases
import pandeirox_model as model

CASES_DIRECTORY = os.path.join(os.path.dirname(MODEL_DIRECTORY), "tests", "cases")


def random_dataset(rng, scale, periods):
    slots = [int(slot) for slot in rng.choice(model.BINS, model.CHANNELS, replace=False)]
    slots[5] = slots[2]
    vis_i = np.zeros((model.CHANNELS, model.PERIODS), dtype=np.int64)
    vis_q = np.zeros((model.CHANNELS, model.PERIODS), dtype=np.int64)
    vis_i[:, :periods] = rng.integers(-scale, scale, (model.CHANNELS, periods))
    vis_q[:, :periods] = rng.integers(-scale, scale, (model.CHANNELS, periods))
    return model.Dataset(0, slots, periods, 0, vis_i, vis_q)


# transform

@pytest.mark.parametrize("scale", [32767, 12000, 3000, 200])
@pytest.mark.parametrize("periods", [64, 37, 1])
def test_transform_matches_fft(scale, periods):
    rng = np.random.default_rng(scale * 100 + periods)
    grid_i, grid_q = model.load_grid(random_dataset(rng, scale, periods))
    grids, shifts = model.transform(grid_i, grid_q)
    exponent = sum(shifts)
    out_i, out_q = grids[-1]

    reference = np.fft.fft2(grid_i + 1j * grid_q) / 2.0 ** exponent
    natural = (out_i + 1j * out_q)[np.ix_(model.BITREV6, model.BITREV7)]
    error = np.abs(natural - reference)

    # each pass adds about 1/6 LSB squared of rounding noise per complex value, which doubles in
    # energy through every later stage and shrinks by 4 per later bit of shift. the twiddles,
    # scaled by 32767, add a gain error of under 2^-14 per pass.
    partial = np.cumsum(shifts)
    variance = sum((1 / 6) * 2.0 ** (12 - index) * 4.0 ** (partial[index] - exponent) for index in range(13))
    gain_error = 13 * 2.0 ** -14 * np.sqrt(np.mean(np.abs(reference) ** 2))
    rms_limit = 2 * np.sqrt(variance) + gain_error
    assert np.sqrt(np.mean(error ** 2)) <= rms_limit

    # worst case: every pass off by its full rounding, doubled by each later stage
    worst = sum(4.0 * 2.0 ** (12 - index) * 2.0 ** (partial[index] - exponent) for index in range(13))
    assert error.max() <= worst + 13 * 2.0 ** -14 * np.abs(reference).max()


def test_block_shift_thresholds():
    zero = np.zeros((1, 1), dtype=np.int64)
    for value, shift in [(8191, 0), (-8192, 0), (8192, 1), (-8193, 1), (16383, 1), (-16384, 1), (16384, 2), (-16385, 2)]:
        assert model.block_shift(np.full((1, 1), value), zero) == shift
        assert model.block_shift(zero, np.full((1, 1), value)) == shift


def test_single_tone_lands_on_its_bin():
    delay = 37
    rate = 50
    rows = np.arange(model.PERIODS)[:, None]
    bins = np.arange(model.BINS)[None, :]
    tone = 3000 * np.exp(2j * np.pi * (delay * bins / model.BINS + rate * rows / model.PERIODS))
    grid_i = np.round(tone.real).astype(np.int64)
    grid_q = np.round(tone.imag).astype(np.int64)
    grids, shifts = model.transform(grid_i, grid_q)
    peak = model.find_peak(*grids[-1])
    assert (peak.rate, peak.delay) == (rate, delay)
    assert peak.delay_q8 == delay * 256
    assert peak.rate_q8 == (rate - 64) * 256


# rotation

def test_rotation_against_floating_point():
    rng = np.random.default_rng(7)
    for trial in range(200):
        phasor = (int(rng.integers(-23000, 23000)), int(rng.integers(-23000, 23000)))
        slope = int(rng.integers(0, 1 << 16))
        x_i = rng.integers(-23000, 23000, model.POINTS)
        x_q = rng.integers(-23000, 23000, model.POINTS)
        weight_i, weight_q = model.channel_weights(phasor, slope)
        y_i, y_q = model.rotate_point(x_i, x_q, weight_i, weight_q)

        index = ((slope * np.arange(model.POINTS)) & 0xFFFF) >> 8
        table = 32767 / 32768 * np.exp(-2j * np.pi * index / 256)
        expected = (x_i + 1j * x_q) * complex(*phasor) / 32768 * table
        error = np.abs((y_i + 1j * y_q) - expected)
        assert error.max() <= 3.0

        summed = model.rnd_shift(int(y_i.sum()), 5) + 1j * model.rnd_shift(int(y_q.sum()), 5)
        assert abs(summed - expected.sum() / 32) <= 3.5


def test_rotation_saturates():
    weight_i, weight_q = model.channel_weights((23170, 23170), 0)
    y_i, y_q = model.rotate_point(np.array([32767]), np.array([-32768]), weight_i[:1], weight_q[:1])
    assert int(y_i[0]) == 32767
    assert abs(int(y_q[0])) < 8


# interpolation

@pytest.mark.parametrize("offset", [0.3, -0.3, 0.0, 0.45, -0.1])
def test_fraction_on_parabola(offset):
    curvature = 4000
    top = 10 ** 7
    values = [round(top - curvature * 256 * (x - offset) ** 2) for x in (-1, 0, 1)]
    fraction = model.fraction_q8(values[1], values[0], values[2])
    assert fraction == int(math.copysign(math.floor(abs(offset) * 256 + 1e-9), offset))


@pytest.mark.parametrize("rate, delay", [(5, 23), (0, 127), (63, 0), (40, 64)])
def test_interpolation_on_synthetic_peak(rate, delay):
    delay_offset = 0.3
    rate_offset = -0.2
    top = 3 * 10 ** 8
    curvature = 5 * 10 ** 7
    natural = np.zeros((model.PERIODS, model.BINS), dtype=np.int64)
    for delay_step, rate_step in [(0, 0), (-1, 0), (1, 0), (0, -1), (0, 1)]:
        power = top - curvature * ((delay_step - delay_offset) ** 2 + (rate_step - rate_offset) ** 2)
        natural[(rate + rate_step) % model.PERIODS, (delay + delay_step) % model.BINS] = round(math.sqrt(power))
    grid_i = np.zeros_like(natural)
    grid_i[np.ix_(model.BITREV6, model.BITREV7)] = natural

    peak = model.find_peak(grid_i, np.zeros_like(grid_i))
    delay_signed = delay if delay < 64 else delay - 128
    rate_signed = rate if rate < 32 else rate - 64
    assert (peak.rate, peak.delay) == (rate, delay)
    assert abs(peak.delay_q8 - (delay_signed + delay_offset) * 256) <= 1
    assert abs(peak.rate_q8 - (rate_signed + rate_offset) * 256) <= 1


def test_peak_tie_takes_lowest_index():
    grid_i = np.zeros((model.PERIODS, model.BINS), dtype=np.int64)
    grid_i[model.BITREV6[9], model.BITREV7[100]] = 5000
    grid_i[model.BITREV6[9], model.BITREV7[30]] = -5000
    grid_i[model.BITREV6[20], model.BITREV7[1]] = 4000
    peak = model.find_peak(grid_i, np.zeros_like(grid_i))
    assert (peak.rate, peak.delay) == (9, 30)


def test_zero_grid_result():
    grid = np.zeros((model.PERIODS, model.BINS), dtype=np.int64)
    peak = model.find_peak(grid, grid)
    words = model.result_words(peak, 3, 7, 0)
    assert words == [0xA5030700, 0, 0x0000FFFF, 0]


# ingress error counting

def run_errors(beats):
    return model.receive(beats)


def period_packet(period):
    zeros = np.zeros((model.CHANNELS, model.POINTS), dtype=np.int64)
    return gen_cases.data_packet(period, zeros, zeros)


def period_body():
    zeros = np.zeros((model.CHANNELS, model.POINTS), dtype=np.int64)
    return gen_cases.data_body(zeros, zeros)


def one_period_config():
    return model.Configuration([3] * 16, [(100, 200)] * 16, 77, 1)


def test_restart_with_short_body_counts_twice():
    beats = period_packet(0) + period_packet(1)
    beats += gen_cases.packet(gen_cases.data_header(0), [0] * 10)
    ingress = run_errors(beats)
    assert ingress.errors == 2
    assert ingress.expected == 0


def test_malformed_configuration_keeps_pending_set():
    config = model.Configuration([3] * 16, [(100, 200)] * 16, 77, 0)
    body = gen_cases.config_body(config.slots, config.phasors, config.slope, config.periods)
    ingress = run_errors(gen_cases.packet(gen_cases.config_header(), body))
    assert ingress.errors == 1
    assert ingress.pending == model.Configuration()


def test_configuration_applies_at_next_period_zero():
    config = model.Configuration([3] * 16, [(100, 200)] * 16, 77, 2)
    beats = period_packet(0) + gen_cases.config_packet(config) + period_packet(1)
    ingress = run_errors(beats)
    assert len(ingress.completed) == 0
    assert ingress.expected == 2
    header = period_packet(0)[0]
    ingress.beat(header.first, header.last, header.data)
    assert ingress.active == config


# packet framing

def test_reset_discards_up_to_in_last_without_error():
    tail = gen_cases.packet(gen_cases.data_header(0), [0] * 30, first=False)
    ingress = run_errors(tail + period_packet(0))
    assert ingress.errors == 0
    assert ingress.expected == 1


def test_reset_discarding_ends_at_in_first():
    tail = [model.Beat(False, False, gen_cases.data_header(0))] * 12
    ingress = run_errors(tail + gen_cases.config_packet(one_period_config()))
    assert ingress.errors == 0
    assert ingress.pending == one_period_config()


def test_discarding_after_error_ends_at_in_first():
    unknown = gen_cases.unended(0x5 << 60, [0] * 4)
    long_body = gen_cases.unended(gen_cases.data_header(2), period_body() + [0] * 3)
    ingress = run_errors(period_packet(0) + unknown + period_packet(1) + long_body + period_packet(0))
    assert ingress.errors == 2
    assert ingress.expected == 1
    assert ingress.state == "header"


def test_header_without_in_first_keeps_dataset_open():
    stray = gen_cases.packet(gen_cases.data_header(1), period_body(), first=False)
    ingress = run_errors(period_packet(0) + stray)
    assert ingress.errors == 1
    assert ingress.expected == 1
    assert ingress.state == "header"
    ingress = run_errors(period_packet(0) + stray + period_packet(1))
    assert ingress.expected == 2


def test_header_without_in_first_discards_to_in_last():
    stray = gen_cases.unended(gen_cases.data_header(0), [0] * 3)
    stray[0] = stray[0]._replace(first=False)
    ingress = run_errors(period_packet(0) + stray)
    assert ingress.errors == 1
    assert ingress.state == "discard"
    ingress.beat(False, True, 0)
    assert ingress.state == "header"
    assert ingress.errors == 1


def test_single_beat_without_in_first():
    ingress = run_errors(period_packet(0) + [model.Beat(False, True, gen_cases.data_header(1))] + period_packet(1))
    assert ingress.errors == 1
    assert ingress.expected == 2


def test_in_first_cuts_data_body():
    cut = gen_cases.unended(gen_cases.data_header(1), period_body()[:40])
    ingress = run_errors(period_packet(0) + cut + period_packet(0))
    assert ingress.errors == 1
    assert ingress.expected == 1
    assert ingress.state == "header"


def test_in_first_cut_abandons_before_header_is_checked():
    cut = gen_cases.unended(gen_cases.data_header(1), period_body()[:40])
    ingress = run_errors(period_packet(0) + cut + period_packet(1)[:5])
    assert ingress.errors == 2
    assert ingress.expected == 0
    assert ingress.state == "discard"


def test_in_first_cuts_configuration_body():
    body = gen_cases.config_body([3] * 16, [(100, 200)] * 16, 77, 1)
    cut = gen_cases.unended(gen_cases.config_header(), body[:10])
    ingress = run_errors(period_packet(0) + cut + period_packet(1))
    assert ingress.errors == 1
    assert ingress.pending == model.Configuration()
    assert ingress.expected == 2


def test_three_errors_on_one_beat():
    cut = gen_cases.unended(gen_cases.config_header(), [0] * 4)
    ingress = run_errors(period_packet(0) + cut + gen_cases.packet(gen_cases.data_header(0), []))
    assert ingress.errors == 3
    assert ingress.state == "header"


def test_reset_restarts_sequence_and_drops_packet_tail():
    config = model.Configuration([5 * c for c in range(16)], [(32767, 0)] * 16, 0, 1)
    rng = np.random.default_rng(11)
    points = rng.integers(-3000, 3000, (model.CHANNELS, model.POINTS))
    period = gen_cases.data_packet(0, points, points)
    dataset = gen_cases.config_packet(config) + period
    beats = dataset + period[:7] + gen_cases.after_reset(period[7:]) + dataset
    words = model.run(beats)
    assert len(words) == 8
    assert words[0] == words[4]
    assert words[0] >> 8 & 0xFFFF == 0


def test_beat_flags_round_trip(tmp_path):
    beats = [model.Beat(1, 0, 0x2 << 60), model.Beat(0, 1, 5), model.Beat(1, 1, 7, 1), model.Beat(0, 0, 0xFFFFFFFFFFFFFFFF, 1)]
    path = str(tmp_path / "flags.in.hex")
    model.write_beats(path, beats)
    assert open(path).read().splitlines()[1:] == ["22000000000000000", "10000000000000005", "70000000000000007", "4ffffffffffffffff"]
    assert model.read_beats(path) == beats


# bank schedule

@pytest.mark.parametrize("lanes", [2, 4])
def test_bank_schedule_passes(lanes):
    failed, conflicts, failures = bank_schedule.check(lanes, 9, "skewed", 10, verbose=False)
    assert not failed
    assert not conflicts
    assert not failures


@pytest.mark.parametrize("lanes", [2, 4])
def test_bank_schedule_fails_at_even_distance(lanes):
    failed, conflicts, failures = bank_schedule.check(lanes, 8, "skewed", 10, verbose=False)
    assert failed
    assert sum(conflicts.values()) > 0
    if lanes == 4:
        assert all(conflicts[f"pass {index}"] == 1016 for index in range(13))


def test_bank_schedule_fails_with_consecutive_pairs():
    failed, conflicts, failures = bank_schedule.check(2, 9, "skewed", 10, "consecutive", verbose=False)
    assert failed
    assert all(conflicts[f"pass {index}"] > 0 for index in range(13))


@pytest.mark.parametrize("lanes", [2, 4])
def test_bank_schedule_fails_with_binary_counter(lanes):
    failed, conflicts, failures = bank_schedule.check(lanes, 9, "binary", 10, verbose=False)
    assert failed
    assert sum(conflicts.values()) > 0


def test_bank_schedule_exit_codes():
    script = os.path.join(MODEL_DIRECTORY, "bank_schedule.py")
    assert subprocess.run([sys.executable, script], capture_output=True).returncode == 0
    for option in (["--distance", "8"], ["--counter", "binary"]):
        result = subprocess.run([sys.executable, script] + option, capture_output=True, text=True)
        assert result.returncode == 1
        assert "first conflict" in result.stdout


# generated cases

def test_cases_reproduce(tmp_path):
    gen_cases.generate(str(tmp_path))
    names = sorted(name for name in os.listdir(tmp_path))
    committed = sorted(name for name in os.listdir(CASES_DIRECTORY) if name.endswith(".hex"))
    assert names == committed
    for name in names:
        assert filecmp.cmp(tmp_path / name, os.path.join(CASES_DIRECTORY, name), shallow=False), name


def test_case_file_format():
    for name in os.listdir(CASES_DIRECTORY):
        path = os.path.join(CASES_DIRECTORY, name)
        if name.endswith(".in.hex"):
            lines = open(path).read().splitlines()
            assert int(lines[0], 16) == len(lines) - 1
            assert all(len(line) == 17 and line[0] in "01234567" for line in lines[1:])
        elif name.endswith(".out.hex"):
            lines = open(path).read().splitlines()
            assert int(lines[0], 16) == len(lines) - 1
            assert (len(lines) - 1) % 4 == 0
            assert all(len(line) == 8 for line in lines[1:])
