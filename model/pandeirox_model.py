#!/usr/bin/env python3
import argparse
import math
import os
import sys
from collections import namedtuple
from dataclasses import dataclass, field

import numpy as np

CHANNELS = 16
POINTS = 32
PERIODS = 64
BINS = 128
WORDS_PER_ROW = 64
DATA_BODY_BEATS = 256
CONFIG_BODY_BEATS = 11
PASSES = 13
ROW_PASSES = 7

TYPE_DATA = 1
TYPE_CONFIG = 2

ERROR_LIMIT = 255
RESULT_TAG = 0xA5


def rnd_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return np.clip(value, -32768, 32767)


def signed16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def bitrev(value, width):
    result = 0
    for bit in range(width):
        result |= ((value >> bit) & 1) << (width - 1 - bit)
    return result


def round_half_up(value):
    return math.floor(value + 0.5)


COS_TABLE = np.array([round_half_up(32767 * math.cos(2 * math.pi * n / 256)) for n in range(256)], dtype=np.int64)
SIN_TABLE = np.array([round_half_up(32767 * math.sin(2 * math.pi * n / 256)) for n in range(256)], dtype=np.int64)
TWIDDLE_I = np.array([round_half_up(32767 * math.cos(2 * math.pi * e / 128)) for e in range(64)], dtype=np.int64)
TWIDDLE_Q = np.array([-round_half_up(32767 * math.sin(2 * math.pi * e / 128)) for e in range(64)], dtype=np.int64)

BITREV6 = np.array([bitrev(n, 6) for n in range(64)], dtype=np.int64)
BITREV7 = np.array([bitrev(n, 7) for n in range(128)], dtype=np.int64)


def pack_complex(value_i, value_q):
    return ((int(value_i) & 0xFFFF) << 16) | (int(value_q) & 0xFFFF)


def unpack_complex(word):
    return signed16((word >> 16) & 0xFFFF), signed16(word & 0xFFFF)


# reset marks rst_n asserted alone before the beat is offered, once every result
# of the earlier beats has been taken
Beat = namedtuple("Beat", ["first", "last", "data", "reset"], defaults=[False])


@dataclass
class Configuration:
    slots: list = field(default_factory=lambda: [8 * c for c in range(CHANNELS)])
    phasors: list = field(default_factory=lambda: [(32767, 0)] * CHANNELS)
    slope: int = 0
    periods: int = 64

    def copy(self):
        return Configuration(list(self.slots), list(self.phasors), self.slope, self.periods)


@dataclass
class Dataset:
    half: int
    slots: list
    periods: int
    errors: int
    vis_i: np.ndarray
    vis_q: np.ndarray


@dataclass
class SearchTrace:
    grid_load: tuple
    grids: list
    shifts: list


# ingress arithmetic

def slope_phasors(slope):
    points = np.arange(POINTS, dtype=np.int64)
    theta = (slope * points) & 0xFFFF
    index = theta >> 8
    return COS_TABLE[index], -SIN_TABLE[index]


def channel_weights(phasor, slope):
    slope_i, slope_q = slope_phasors(slope)
    phasor_i, phasor_q = phasor
    weight_i = sat16(rnd_shift(phasor_i * slope_i - phasor_q * slope_q, 15))
    weight_q = sat16(rnd_shift(phasor_i * slope_q + phasor_q * slope_i, 15))
    return weight_i, weight_q


def rotate_point(x_i, x_q, weight_i, weight_q):
    y_i = sat16(rnd_shift(x_i * weight_i - x_q * weight_q, 15))
    y_q = sat16(rnd_shift(x_i * weight_q + x_q * weight_i, 15))
    return y_i, y_q


def body_points(body):
    words = np.array(body, dtype=np.uint64).reshape(CHANNELS, 16)
    low = (words & np.uint64(0xFFFFFFFF)).astype(np.int64)
    high = (words >> np.uint64(32)).astype(np.int64)
    point_words = np.stack([low, high], axis=-1).reshape(CHANNELS, POINTS)
    point_i = signed16((point_words >> 16) & 0xFFFF)
    point_q = signed16(point_words & 0xFFFF)
    return point_i, point_q


def period_visibilities(body, config):
    point_i, point_q = body_points(body)
    vis_i = np.zeros(CHANNELS, dtype=np.int64)
    vis_q = np.zeros(CHANNELS, dtype=np.int64)
    for channel in range(CHANNELS):
        weight_i, weight_q = channel_weights(config.phasors[channel], config.slope)
        y_i, y_q = rotate_point(point_i[channel], point_q[channel], weight_i, weight_q)
        vis_i[channel] = rnd_shift(int(y_i.sum()), 5)
        vis_q[channel] = rnd_shift(int(y_q.sum()), 5)
    return vis_i, vis_q


def parse_configuration(body):
    slots = []
    for channel in range(8):
        slots.append((body[0] >> (7 * channel)) & 0x7F)
    for channel in range(8):
        slots.append((body[1] >> (7 * channel)) & 0x7F)
    phasors = []
    for pair in range(8):
        phasors.append(unpack_complex(body[2 + pair] & 0xFFFFFFFF))
        phasors.append(unpack_complex(body[2 + pair] >> 32))
    slope = body[10] & 0xFFFF
    periods = (body[10] >> 16) & 0x7F
    return Configuration(slots, phasors, slope, periods)


class Ingress:

    def __init__(self):
        self.pending = Configuration()
        self.active = Configuration()
        self.expected = 0
        self.errors = 0
        self.fill_half = 0
        self.in_dataset = False
        # reset can fall in mid-packet, so the first beats are dropped up to in_last or in_first
        self.state = "discard"
        self.body = []
        self.period = 0
        self.vis_i = None
        self.vis_q = None
        self.completed = []

    def count_error(self):
        self.errors = min(ERROR_LIMIT, self.errors + 1)

    def abandon(self):
        self.in_dataset = False
        self.expected = 0

    def beat(self, first, last, data):
        if first:
            self.cut_body()
            self.state = "header"
            self.header(last, data)
        elif self.state == "header":
            self.count_error()
            if not last:
                self.state = "discard"
        elif self.state == "data":
            self.data_body(last, data)
        elif self.state == "config":
            self.config_body(last, data)
        elif last:
            self.state = "header"

    # a header inside a body ends that body early
    def cut_body(self):
        if self.state == "data":
            self.count_error()
            self.abandon()
        elif self.state == "config":
            self.count_error()

    def header(self, last, data):
        packet_type = data >> 60
        if packet_type == TYPE_DATA:
            self.data_header(last, data & 0x3F)
        elif packet_type == TYPE_CONFIG:
            if last:
                self.count_error()
            else:
                self.body = []
                self.state = "config"
        else:
            self.count_error()
            if not last:
                self.state = "discard"

    def data_header(self, last, period):
        if period == 0:
            if self.expected != 0:
                self.count_error()
            self.active = self.pending.copy()
            self.in_dataset = True
            self.expected = 0
            self.vis_i = np.zeros((CHANNELS, PERIODS), dtype=np.int64)
            self.vis_q = np.zeros((CHANNELS, PERIODS), dtype=np.int64)
        elif period != self.expected:
            self.count_error()
            self.abandon()
            if not last:
                self.state = "discard"
            return
        if last:
            self.count_error()
            self.abandon()
            return
        self.period = period
        self.body = []
        self.state = "data"

    def data_body(self, last, data):
        self.body.append(data)
        count = len(self.body)
        if last and count < DATA_BODY_BEATS:
            self.count_error()
            self.abandon()
            self.state = "header"
            return
        if count < DATA_BODY_BEATS:
            return
        if not last:
            self.count_error()
            self.abandon()
            self.state = "discard"
            return
        self.state = "header"
        vis_i, vis_q = period_visibilities(self.body, self.active)
        self.vis_i[:, self.period] = vis_i
        self.vis_q[:, self.period] = vis_q
        self.expected += 1
        if self.expected == self.active.periods:
            self.complete()

    def complete(self):
        dataset = Dataset(self.fill_half, list(self.active.slots), self.active.periods, self.errors, self.vis_i, self.vis_q)
        self.completed.append(dataset)
        self.errors = 0
        self.fill_half ^= 1
        self.abandon()

    def config_body(self, last, data):
        self.body.append(data)
        count = len(self.body)
        if last and count < CONFIG_BODY_BEATS:
            self.count_error()
            self.state = "header"
            return
        if count < CONFIG_BODY_BEATS:
            return
        if not last:
            self.count_error()
            self.state = "discard"
            return
        self.state = "header"
        config = parse_configuration(self.body)
        if config.periods == 0 or config.periods > PERIODS:
            self.count_error()
            return
        self.pending = config


def receive(beats):
    ingress = Ingress()
    for beat in beats:
        ingress.beat(beat.first, beat.last, beat.data)
    return ingress


# grid and passes

def load_grid(dataset):
    grid_i = np.zeros((PERIODS, BINS), dtype=np.int64)
    grid_q = np.zeros((PERIODS, BINS), dtype=np.int64)
    rows = dataset.periods
    for channel in range(CHANNELS):
        slot = dataset.slots[channel]
        grid_i[:rows, slot] = dataset.vis_i[channel, :rows]
        grid_q[:rows, slot] = dataset.vis_q[channel, :rows]
    return grid_i, grid_q


def block_shift(grid_i, grid_q):
    big2 = False
    big1 = False
    for values in (grid_i, grid_q):
        big2 = big2 or bool(np.any((values >= 16384) | (values < -16384)))
        big1 = big1 or bool(np.any((values >= 8192) | (values < -8192)))
    if big2:
        return 2
    if big1:
        return 1
    return 0


def stage_pairs(length, stage):
    bits = length.bit_length() - 1
    half = (length // 2) >> stage
    lower = np.array([x for x in range(length) if not (x >> (bits - 1 - stage)) & 1], dtype=np.int64)
    block = lower >> (bits - stage)
    exponent = np.array([half * bitrev(int(k), stage) * (BINS // length) for k in block], dtype=np.int64)
    return lower, lower + half, exponent


def run_pass(grid_i, grid_q, index, shift):
    if index < ROW_PASSES:
        work_i = grid_i.copy()
        work_q = grid_q.copy()
        lower, upper, exponent = stage_pairs(BINS, index)
    else:
        work_i = grid_i.T.copy()
        work_q = grid_q.T.copy()
        lower, upper, exponent = stage_pairs(PERIODS, index - ROW_PASSES)

    twiddle_i = TWIDDLE_I[exponent]
    twiddle_q = TWIDDLE_Q[exponent]
    a_i = work_i[:, lower]
    a_q = work_q[:, lower]
    b_i = work_i[:, upper]
    b_q = work_q[:, upper]
    m_i = rnd_shift(b_i * twiddle_i - b_q * twiddle_q, 15)
    m_q = rnd_shift(b_i * twiddle_q + b_q * twiddle_i, 15)
    work_i[:, lower] = sat16(rnd_shift(a_i + m_i, shift))
    work_q[:, lower] = sat16(rnd_shift(a_q + m_q, shift))
    work_i[:, upper] = sat16(rnd_shift(a_i - m_i, shift))
    work_q[:, upper] = sat16(rnd_shift(a_q - m_q, shift))

    if index < ROW_PASSES:
        return work_i, work_q
    return work_i.T.copy(), work_q.T.copy()


def transform(grid_i, grid_q):
    shifts = [block_shift(grid_i, grid_q)]
    grids = []
    for index in range(PASSES):
        grid_i, grid_q = run_pass(grid_i, grid_q, index, shifts[index])
        grids.append((grid_i, grid_q))
        if index < PASSES - 1:
            shifts.append(block_shift(grid_i, grid_q))
    return grids, shifts


# peak and result

def fraction_q8(centre, minus, plus):
    numerator = plus - minus
    denominator = 2 * (2 * centre - minus - plus)
    if denominator == 0:
        return 0
    magnitude = (abs(numerator) * 256) // denominator
    if numerator < 0:
        return -magnitude
    return magnitude


def natural_power(grid_i, grid_q):
    power = grid_i * grid_i + grid_q * grid_q
    return power[np.ix_(BITREV6, BITREV7)]


@dataclass
class Peak:
    rate: int
    delay: int
    power: int
    mean: int
    neighbours: tuple
    delay_q8: int
    rate_q8: int
    amplitude: int
    snr: int


def find_peak(grid_i, grid_q):
    power = natural_power(grid_i, grid_q)
    index = int(np.argmax(power))
    rate = index // BINS
    delay = index % BINS
    centre = int(power[rate, delay])
    mean = int(power.sum()) >> 13

    delay_minus = int(power[rate, (delay - 1) % BINS])
    delay_plus = int(power[rate, (delay + 1) % BINS])
    rate_minus = int(power[(rate - 1) % PERIODS, delay])
    rate_plus = int(power[(rate + 1) % PERIODS, delay])

    delay_signed = delay if delay < 64 else delay - 128
    rate_signed = rate if rate < 32 else rate - 64
    delay_q8 = delay_signed * 256 + fraction_q8(centre, delay_minus, delay_plus)
    rate_q8 = rate_signed * 256 + fraction_q8(centre, rate_minus, rate_plus)

    amplitude = math.isqrt(centre)
    if mean == 0:
        snr = 0xFFFF
    else:
        snr = min(0xFFFF, (centre * 256) // mean)
    neighbours = (delay_minus, delay_plus, rate_minus, rate_plus)
    return Peak(rate, delay, centre, mean, neighbours, delay_q8, rate_q8, amplitude, snr)


def result_words(peak, sequence, errors, exponent):
    word0 = (RESULT_TAG << 24) | ((sequence & 0xFF) << 16) | ((errors & 0xFF) << 8) | (exponent & 0xFF)
    word1 = ((peak.delay_q8 & 0xFFFF) << 16) | (peak.rate_q8 & 0xFFFF)
    word2 = ((peak.amplitude & 0xFFFF) << 16) | (peak.snr & 0xFFFF)
    word3 = peak.mean & 0xFFFFFFFF
    return [word0, word1, word2, word3]


def search(dataset):
    grid_load = load_grid(dataset)
    grids, shifts = transform(*grid_load)
    peak = find_peak(*grids[-1])
    trace = SearchTrace(grid_load, grids, shifts)
    return peak, sum(shifts), trace


# hex dumps

def grid_lines(grid_i, grid_q):
    lines = []
    for row in range(PERIODS):
        for word in range(WORDS_PER_ROW):
            low = pack_complex(grid_i[row, 2 * word], grid_q[row, 2 * word])
            high = pack_complex(grid_i[row, 2 * word + 1], grid_q[row, 2 * word + 1])
            lines.append(f"{(high << 32) | low:016x}")
    return lines


def store_lines(dataset, lane):
    lines = []
    for address in range(256):
        channel = ((address >> 6) << 2) | lane
        period = address & 0x3F
        if period < dataset.periods:
            word = pack_complex(dataset.vis_i[channel, period], dataset.vis_q[channel, period])
            lines.append(f"{word:08x}")
        else:
            lines.append("xxxxxxxx")
    return lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def dump_search(directory, number, dataset, peak, trace):
    prefix = os.path.join(directory, f"ds{number}")
    for lane in range(4):
        macro = 4 * dataset.half + lane
        write_lines(f"{prefix}_store_macro{macro}.hex", store_lines(dataset, lane))
    write_lines(f"{prefix}_grid_load.hex", grid_lines(*trace.grid_load))
    for index, grid in enumerate(trace.grids):
        write_lines(f"{prefix}_grid_pass{index:02d}.hex", grid_lines(*grid))
    write_lines(f"{prefix}_shifts.hex", [f"{shift:x}" for shift in trace.shifts])
    summary = [
        f"half {dataset.half}",
        f"periods {dataset.periods}",
        f"errors {dataset.errors}",
        f"exponent {sum(trace.shifts)}",
        f"peak rate {peak.rate} delay {peak.delay} power {peak.power}",
        f"neighbours delay-1 {peak.neighbours[0]} delay+1 {peak.neighbours[1]} rate-1 {peak.neighbours[2]} rate+1 {peak.neighbours[3]}",
        f"mean {peak.mean}",
    ]
    write_lines(f"{prefix}_summary.txt", summary)


# top level

def run(beats, dump_directory=None):
    ingress = Ingress()
    sequences = []
    for beat in beats:
        if beat.reset:
            sequences.append(ingress.completed)
            ingress = Ingress()
        ingress.beat(beat.first, beat.last, beat.data)
    sequences.append(ingress.completed)

    words = []
    number = 0
    for completed in sequences:
        for sequence, dataset in enumerate(completed):
            peak, exponent, trace = search(dataset)
            words.extend(result_words(peak, sequence, dataset.errors, exponent))
            if dump_directory is not None:
                dump_search(dump_directory, number, dataset, peak, trace)
            number += 1
    return words


def read_beats(path):
    with open(path) as handle:
        lines = handle.read().split()
    count = int(lines[0], 16)
    beats = []
    for line in lines[1:count + 1]:
        flags = int(line[0], 16)
        beats.append(Beat(flags >> 1 & 1, flags & 1, int(line[1:], 16), flags >> 2 & 1))
    if len(beats) != count:
        raise ValueError(f"{path}: {count} beats announced, {len(beats)} found")
    return beats


def write_beats(path, beats):
    lines = [f"{len(beats):x}"]
    for beat in beats:
        flags = (int(beat.reset) << 2) | (int(beat.first) << 1) | int(beat.last)
        lines.append(f"{flags:x}{beat.data:016x}")
    write_lines(path, lines)


def read_words(path):
    with open(path) as handle:
        lines = handle.read().split()
    count = int(lines[0], 16)
    return [int(line, 16) for line in lines[1:count + 1]]


def write_words(path, words):
    lines = [f"{len(words):x}"]
    for word in words:
        lines.append(f"{word:08x}")
    write_lines(path, lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bit-accurate model of the fringe search block")
    parser.add_argument("beats", help="input case (NAME.in.hex)")
    parser.add_argument("-o", "--output", help="write the result words here instead of standard output")
    parser.add_argument("--dump", metavar="DIR", help="write, for every search, the four store macros of its half, the grid after the load and after each pass (one 64-bit word per line, row by row), the shift applied in each pass and a summary")
    arguments = parser.parse_args(argv)

    if arguments.dump:
        os.makedirs(arguments.dump, exist_ok=True)
    words = run(read_beats(arguments.beats), arguments.dump)
    if arguments.output:
        write_words(arguments.output, words)
    else:
        for word in words:
            print(f"{word:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
