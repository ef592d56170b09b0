#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pandeirox_model as model

SEED = 20240611
CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# packet encoding

def packet(header, body, last_at=None):
    beats = [[0, header]]
    beats.extend([0, word] for word in body)
    if last_at is None:
        last_at = len(beats) - 1
    else:
        last_at += 1
    beats[last_at][0] = 1
    return [tuple(beat) for beat in beats[:last_at + 1]]


def data_header(period, extra=0):
    return (model.TYPE_DATA << 60) | extra | (period & 0x3F)


def config_header():
    return model.TYPE_CONFIG << 60


def config_body(slots, phasors, slope, periods, ignored=0):
    body = [ignored << 56, 0]
    for channel in range(8):
        body[0] |= (slots[channel] & 0x7F) << (7 * channel)
        body[1] |= (slots[8 + channel] & 0x7F) << (7 * channel)
    for pair in range(8):
        low = model.pack_complex(*phasors[2 * pair])
        high = model.pack_complex(*phasors[2 * pair + 1])
        body.append((high << 32) | low)
    body.append((ignored << 23) | ((periods & 0x7F) << 16) | (slope & 0xFFFF))
    return body


def config_packet(config):
    return packet(config_header(), config_body(config.slots, config.phasors, config.slope, config.periods))


def data_body(points_i, points_q):
    body = []
    for channel in range(model.CHANNELS):
        for beat in range(16):
            low = model.pack_complex(points_i[channel, 2 * beat], points_q[channel, 2 * beat])
            high = model.pack_complex(points_i[channel, 2 * beat + 1], points_q[channel, 2 * beat + 1])
            body.append((high << 32) | low)
    return body


def data_packet(period, points_i, points_q):
    return packet(data_header(period), data_body(points_i, points_q))


# synthetic spectra

def phasor_from_angle(magnitude, turns):
    angle = 2 * math.pi * turns
    value_i = model.round_half_up(32767 * magnitude * math.cos(angle))
    value_q = model.round_half_up(32767 * magnitude * math.sin(angle))
    return (value_i, value_q)


def random_configuration(rng, periods, slots=None):
    if slots is None:
        slots = sorted(rng.sample(range(model.BINS), model.CHANNELS))
        rng.shuffle(slots)
    phasors = [phasor_from_angle(rng.uniform(0.85, 1.0), rng.random()) for channel in range(model.CHANNELS)]
    slope = rng.randrange(1, 1 << 16)
    return model.Configuration(list(slots), phasors, slope, periods)


def fringe_spectra(rng, config, delay, rate, amplitude, noise):
    points = np.arange(model.POINTS)
    spectra = []
    for period in range(config.periods):
        points_i = np.zeros((model.CHANNELS, model.POINTS), dtype=np.int64)
        points_q = np.zeros((model.CHANNELS, model.POINTS), dtype=np.int64)
        for channel in range(model.CHANNELS):
            turns = delay * config.slots[channel] / model.BINS + rate * period / model.PERIODS
            phasor = complex(*config.phasors[channel]) / 32768
            slope_turns = config.slope * points / 65536
            values = amplitude * np.exp(2j * np.pi * (turns + slope_turns)) / phasor
            for point in range(model.POINTS):
                value = values[point] + complex(rng.gauss(0, noise), rng.gauss(0, noise))
                points_i[channel, point] = max(-32768, min(32767, round(value.real)))
                points_q[channel, point] = max(-32768, min(32767, round(value.imag)))
        spectra.append((points_i, points_q))
    return spectra


def dataset_packets(spectra, ignored=0):
    beats = []
    for period, (points_i, points_q) in enumerate(spectra):
        beats.extend(packet(data_header(period, ignored << 6), data_body(points_i, points_q)))
    return beats


def constant_spectra(values_i, values_q, periods):
    spectra = []
    for period in range(periods):
        points_i = np.repeat(np.asarray(values_i, dtype=np.int64)[:, period:period + 1], model.POINTS, axis=1)
        points_q = np.repeat(np.asarray(values_q, dtype=np.int64)[:, period:period + 1], model.POINTS, axis=1)
        spectra.append((points_i, points_q))
    return spectra


def search_only(config, spectra):
    beats = config_packet(config) + dataset_packets(spectra)
    ingress = model.Ingress()
    for last, data in beats:
        ingress.beat(last, data)
    return model.search(ingress.completed[-1])[0]


def identity_configuration(slots, periods):
    return model.Configuration(list(slots), [(32767, 0)] * model.CHANNELS, 0, periods)


# cases

def workload_case(rng):
    config = random_configuration(rng, 64)
    beats = config_packet(config)
    beats += dataset_packets(fringe_spectra(rng, config, 23.3, 5.4, 1000, 9000))
    beats += dataset_packets(fringe_spectra(rng, config, -40.7, -12.25, 1200, 9000))
    return beats


def config_change_case(rng):
    first = random_configuration(rng, 16)
    second = random_configuration(rng, 16, first.slots)
    second.slots[3] = (first.slots[3] + 1) % model.BINS
    third = random_configuration(rng, 16)

    spectra_a = fringe_spectra(rng, first, 17.35, 3.3, 3000, 1500)
    spectra_b = fringe_spectra(rng, second, -9.6, -6.7, 3000, 1500)
    spectra_c = fringe_spectra(rng, third, 51.2, 10.45, 3000, 1500)

    beats = config_packet(first) + dataset_packets(spectra_a)
    beats += config_packet(second)
    for period, (points_i, points_q) in enumerate(spectra_b):
        beats += data_packet(period, points_i, points_q)
        if period == 5:
            beats += config_packet(third)
    beats += dataset_packets(spectra_c)
    return beats


def malformed_case(rng):
    good = random_configuration(rng, 8)
    other = random_configuration(rng, 4)
    spectra = fringe_spectra(rng, good, 30.25, -2.6, 3000, 1500)
    period_zero = spectra[0]
    body_zero = data_body(*period_zero)
    other_body = config_body(other.slots, other.phasors, other.slope, other.periods)

    # set bits that the ingress must ignore
    beats = packet(config_header() | 0x0ABCDEF012345678, config_body(good.slots, good.phasors, good.slope, good.periods, 0xA5))

    # unknown types, one with a body and one header only
    beats += packet(0x3 << 60, [rng.getrandbits(64) for beat in range(5)])
    beats += packet(0xF << 60, [])

    # headers with in_last
    beats += packet(data_header(0), [])
    beats += packet(config_header(), [])

    # data bodies short and long
    beats += packet(data_header(0), body_zero[:100])
    beats += packet(data_header(0), body_zero + body_zero[:3])

    # configuration bodies with P out of range, short and long
    beats += packet(config_header(), config_body(other.slots, other.phasors, other.slope, 0))
    beats += packet(config_header(), config_body(other.slots, other.phasors, other.slope, 65))
    beats += packet(config_header(), other_body[:6])
    beats += packet(config_header(), other_body + [other_body[0], other_body[1]])
    beats += packet(config_header(), other_body, last_at=9)

    # period index out of order, and a dataset abandoned by a new period 0
    beats += data_packet(5, *period_zero)
    beats += data_packet(0, *spectra[0])
    beats += data_packet(1, *spectra[1])
    beats += data_packet(3, *spectra[3])
    beats += data_packet(0, *spectra[0])
    beats += data_packet(1, *spectra[1])
    beats += data_packet(2, *spectra[2])
    beats += dataset_packets(spectra, 0x3C0FFEE)

    # count restarts after a completed dataset
    beats += packet(0x7 << 60, [rng.getrandbits(64)])
    follow = fringe_spectra(rng, good, -20.5, 1.3, 3000, 1500)
    beats += dataset_packets(follow)
    return beats


def tied_spectra(rng):
    slots = sorted(rng.sample(range(model.BINS), model.CHANNELS))
    config = identity_configuration(slots, 4)
    for attempt in range(200):
        delay = rng.randrange(1, 64)
        rate = rng.randrange(1, 32)
        amplitude = rng.randrange(120, 200)
        values = np.zeros((model.CHANNELS, 4), dtype=np.int64)
        for channel in range(model.CHANNELS):
            for period in range(4):
                turns = delay * slots[channel] / model.BINS + rate * period / model.PERIODS
                values[channel, period] = round(amplitude * math.cos(2 * math.pi * turns))
        spectra = constant_spectra(values, np.zeros_like(values), 4)
        beats = config_packet(config) + dataset_packets(spectra)
        ingress = model.Ingress()
        for last, data in beats:
            ingress.beat(last, data)
        grid_i, grid_q = model.transform(*model.load_grid(ingress.completed[-1]))[0][-1]
        power = model.natural_power(grid_i, grid_q)
        if np.count_nonzero(power == power.max()) == 2:
            return config, spectra
    raise RuntimeError("no exactly tied peak found")


def edges_case(rng):
    beats = []

    # all zeros
    zero_config = random_configuration(rng, 2)
    zeros = np.zeros((model.CHANNELS, model.POINTS), dtype=np.int64)
    beats += config_packet(zero_config)
    beats += dataset_packets([(zeros, zeros), (zeros, zeros)])

    # one period, bins 0 and 127, channels 3 and 9 on one slot
    single = random_configuration(rng, 1)
    single.slots = [0, 12, 19, 50, 27, 33, 41, 58, 66, 50, 80, 91, 99, 108, 115, 127]
    spectra = fringe_spectra(rng, single, 30.4, 0.0, 3000, 800)
    decoy = fringe_spectra(rng, single, 0.0, 0.0, 9000, 800)
    spectra[0][0][3] = decoy[0][0][3]
    spectra[0][1][3] = decoy[0][1][3]
    beats += config_packet(single)
    beats += dataset_packets(spectra)

    # two positions with exactly the same peak power
    tie_config, tie_spectra = tied_spectra(rng)
    beats += config_packet(tie_config)
    beats += dataset_packets(tie_spectra)

    # peak on delay 0 and rate 63, both neighbours wrap
    wrap = random_configuration(rng, 16)
    wrap_spectra = fringe_spectra(rng, wrap, 0.2, -0.9, 3000, 1000)
    peak = search_only(wrap, wrap_spectra)
    if peak.delay not in (0, 127) or peak.rate not in (0, 63):
        raise RuntimeError(f"wrap case peak at delay {peak.delay} rate {peak.rate}")
    beats += config_packet(wrap)
    beats += dataset_packets(wrap_spectra)
    return beats


def full_scale_case(rng):
    config = random_configuration(rng, 4)
    config.phasors = [phasor_from_angle(1.0, 0.125 + 0.25 * (channel % 4)) for channel in range(model.CHANNELS)]
    spectra = fringe_spectra(rng, config, 45.5, 7.5, 30000, 6000)
    for points_i, points_q in spectra:
        points_i[0, :] = 32767
        points_q[0, :] = 32767
        points_i[1, :] = -32768
        points_q[1, :] = -32768
    return config_packet(config) + dataset_packets(spectra)


def error_saturation_case(rng):
    beats = []
    for packet_number in range(300):
        beats += packet(0xE << 60, [])
    config = random_configuration(rng, 1)
    beats += config_packet(config)
    beats += dataset_packets(fringe_spectra(rng, config, 12.0, 0.0, 3000, 1000))
    return beats


def queue_case(rng):
    config = random_configuration(rng, 1)
    beats = config_packet(config)
    for dataset in range(5):
        delay = rng.uniform(-60, 60)
        beats += dataset_packets(fringe_spectra(rng, config, delay, 0.0, 3000, 1000))
    return beats


CASES = [
    ("workload", workload_case),
    ("config_change", config_change_case),
    ("malformed", malformed_case),
    ("edges", edges_case),
    ("full_scale", full_scale_case),
    ("error_saturation", error_saturation_case),
    ("queue", queue_case),
]


def generate(directory, names=None):
    os.makedirs(directory, exist_ok=True)
    written = []
    for index, (name, builder) in enumerate(CASES):
        if names and name not in names:
            continue
        rng = random.Random(SEED + index)
        beats = builder(rng)
        words = model.run(beats)
        model.write_beats(os.path.join(directory, f"{name}.in.hex"), beats)
        model.write_words(os.path.join(directory, f"{name}.out.hex"), words)
        written.append((name, len(beats), len(words) // 4))
    return written


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the block's test cases and their expected results")
    parser.add_argument("-d", "--directory", default=CASES_DIRECTORY, help="output folder (default tests/cases)")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args(argv)

    for name, beats, results in generate(arguments.directory, arguments.names):
        print(f"{name}: {beats} beats, {results} results")
    return 0


if __name__ == "__main__":
    sys.exit(main())
