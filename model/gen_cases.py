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

def packet(header, body, last_at=None, first=True):
    words = [header] + list(body)
    if last_at is None:
        last_at = len(words) - 1
    else:
        last_at += 1
    return [model.Beat(first and index == 0, index == last_at, word) for index, word in enumerate(words[:last_at + 1])]


def unended(header, body):
    return [model.Beat(index == 0, False, word) for index, word in enumerate([header] + list(body))]


def after_reset(beats):
    return [beats[0]._replace(reset=True)] + beats[1:]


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
    ingress = model.receive(config_packet(config) + dataset_packets(spectra))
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
        ingress = model.receive(config_packet(config) + dataset_packets(spectra))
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
    beats = config_packet(config) + dataset_packets(spectra)
    return beats + lone_scale_datasets(rng)


# one visibility beyond 2^14 on each bin position of a loader group, in I and in Q
def lone_scale_datasets(rng):
    pairs = []
    for position in range(8):
        groups = rng.sample(range(model.BINS // 8), 2)
        pairs.append([8 * group + position for group in groups])
    slots = [slot for pair in pairs for slot in pair]
    rng.shuffle(slots)
    config = identity_configuration(slots, 1)

    beats = config_packet(config)
    for number in range(16):
        position = number % 8
        part = number // 8
        channel = slots.index(pairs[position][part])
        spectra = fringe_spectra(rng, config, rng.uniform(-60, 60), 0.0, 3000, 800)
        points = spectra[0][part]
        points[channel, :] = rng.choice((-1, 1)) * rng.randrange(17000, 30000)
        check_lone_scale(config, spectra, channel, part)
        beats += dataset_packets(spectra)
    return beats


def check_lone_scale(config, spectra, channel, part):
    ingress = model.receive(config_packet(config) + dataset_packets(spectra))
    grid = list(model.load_grid(ingress.completed[-1]))
    if model.block_shift(*grid) != 2:
        raise RuntimeError(f"lone value of channel {channel} does not give the shift of 2")
    grid[part] = grid[part].copy()
    grid[part][0, config.slots[channel]] = 0
    if model.block_shift(*grid) == 2:
        raise RuntimeError(f"channel {channel} is not the only visibility beyond 2^14")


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


def framing_case(rng):
    first = random_configuration(rng, 2)
    second = random_configuration(rng, 2)
    spectra_a = fringe_spectra(rng, first, 14.6, 8.3, 3000, 1500)
    spectra_b = fringe_spectra(rng, first, -33.1, -4.4, 3000, 1500)
    spectra_c = fringe_spectra(rng, second, 48.7, 12.9, 3000, 1500)
    second_body = config_body(second.slots, second.phasors, second.slope, second.periods)

    # the tail of a packet that began before reset, ended by in_last
    beats = packet(rng.getrandbits(64), [rng.getrandbits(64) for beat in range(29)], first=False)
    beats += config_packet(first)

    # headers without in_first, one with a body and one alone, leave the dataset open
    beats += data_packet(0, *spectra_a[0])
    beats += packet(data_header(1), data_body(*spectra_a[1]), first=False)
    beats += packet(data_header(1), [], first=False)
    beats += data_packet(1, *spectra_a[1])

    # in_first cuts a configuration body and then a period body
    beats += unended(config_header(), second_body[:6])
    beats += data_packet(0, *spectra_b[0])
    beats += unended(data_header(1), data_body(*spectra_b[1])[:100])
    beats += data_packet(0, *spectra_b[0])

    # an unknown packet with no in_last, discarded up to the next in_first
    beats += unended(0x6 << 60, [rng.getrandbits(64) for beat in range(7)])
    beats += data_packet(1, *spectra_b[1])

    # three errors on one beat: a body cut, a dataset abandoned and a header with in_last
    beats += data_packet(0, *spectra_c[0])
    beats += unended(config_header(), second_body[:4])
    beats += packet(data_header(0), [])

    # a body past its length, discarded up to the next in_first
    beats += unended(data_header(0), data_body(*spectra_c[0]) + data_body(*spectra_c[1])[:3])
    beats += config_packet(second)
    beats += dataset_packets(spectra_c)
    return beats


def reset_in_packet_case(rng):
    configs = [random_configuration(rng, 1) for number in range(4)]
    spectra = [fringe_spectra(rng, config, rng.uniform(-60, 60), 0.0, 3000, 1500) for config in configs]
    interrupted = data_packet(0, *fringe_spectra(rng, configs[0], 5.5, 0.0, 3000, 1500)[0])
    other = random_configuration(rng, 1)
    other_packet = config_packet(other)

    # rst_n after body beat 5 of a data packet
    beats = config_packet(configs[0]) + dataset_packets(spectra[0])
    beats += interrupted[:7]
    beats += after_reset(interrupted[7:])
    beats += config_packet(configs[1]) + dataset_packets(spectra[1])

    # rst_n between packets, before a configuration
    beats += after_reset(config_packet(configs[2])) + dataset_packets(spectra[2])

    # rst_n after body beat 4 of a configuration
    beats += other_packet[:6]
    beats += after_reset(other_packet[6:])
    beats += config_packet(configs[3]) + dataset_packets(spectra[3])
    return beats


def config_copy_case(rng):
    # dataset 2 refills half 0 and its description while dataset 0 is still searched
    first = random_configuration(rng, 32)
    second = random_configuration(rng, 24)
    third = random_configuration(rng, 20)

    beats = config_packet(first)
    beats += dataset_packets(fringe_spectra(rng, first, 21.7, 4.35, 3000, 1500))

    beats += config_packet(second)
    beats += packet(0x5 << 60, [rng.getrandbits(64) for beat in range(3)])
    beats += packet(data_header(0), [])
    beats += dataset_packets(fringe_spectra(rng, second, -37.45, -7.8, 3000, 1500))

    beats += config_packet(third)
    beats += packet(0x9 << 60, [])
    beats += packet(data_header(4), data_body(*fringe_spectra(rng, third, 0.0, 0.0, 3000, 1500)[0]))
    beats += packet(config_header(), config_body(first.slots, first.phasors, first.slope, 0))
    beats += dataset_packets(fringe_spectra(rng, third, 44.2, 11.6, 3000, 1500))
    return beats


CASES = [
    ("workload", workload_case),
    ("config_change", config_change_case),
    ("malformed", malformed_case),
    ("edges", edges_case),
    ("full_scale", full_scale_case),
    ("error_saturation", error_saturation_case),
    ("queue", queue_case),
    ("framing", framing_case),
    ("reset_in_packet", reset_in_packet_case),
    ("config_copy", config_copy_case),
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
