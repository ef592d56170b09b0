#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

WORDS = 4096
PASSES = 13
ROW_PASSES = 7
LOAD_CYCLES = 1024

# w0..w5 are address bits 0..5 and r0..r5 bits 6..11
ROW_BIT = 6


def bank_of(word):
    w = word & 0x3F
    r = word >> 6
    return (w & 7) ^ (w >> 3) ^ (r & 7) ^ (r >> 3)


def bit_reverse(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def image_of(bit):
    return bit % 3


def stage_bits(index):
    if index < ROW_PASSES - 1:
        own = 5 - index
        image = image_of(own)
        partners = [ROW_BIT + (image + 1) % 3]
        zero = ROW_BIT + (image + 2) % 3
    elif index == ROW_PASSES - 1:
        own = None
        partners = [ROW_BIT, ROW_BIT + 1]
        zero = ROW_BIT + 2
    else:
        own = ROW_BIT + 5 - (index - ROW_PASSES)
        image = image_of(own)
        partners = [(image + 1) % 3]
        zero = (image + 2) % 3
    return own, partners, zero


def group_vectors(index, counter):
    own, partners, zero = stage_bits(index)
    taken = set(partners) | {zero}
    if own is not None:
        taken.add(own)
    vectors = [1 << zero]
    for bit in range(12):
        if bit in taken:
            continue
        vector = 1 << bit
        if counter == "skewed" and image_of(bit) == image_of(zero):
            vector ^= 1 << zero
        vectors.append(vector)
    return vectors


def group_base(vectors, group):
    base = 0
    for position, vector in enumerate(vectors):
        if (group >> position) & 1:
            base ^= vector
    return base


def group_pairs(index, base):
    own, partners, zero = stage_bits(index)
    if own is None:
        first = (base, base ^ (1 << partners[0]))
        second = (base ^ (1 << partners[1]), base ^ (1 << partners[0]) ^ (1 << partners[1]))
    else:
        partner = 1 << partners[0]
        first = (base, base ^ (1 << own))
        second = (base ^ partner, base ^ partner ^ (1 << own))
    return first, second


def issue_order(index, lanes, counter, pairing):
    vectors = group_vectors(index, counter)
    groups = [group_pairs(index, group_base(vectors, group)) for group in range(1024)]
    cycles = []
    if lanes == 4:
        for group in range(1024):
            first, second = groups[group]
            cycles.append((group, list(first) + list(second)))
    elif pairing == "consecutive":
        for group in range(1024):
            cycles.append((group, list(groups[group][0])))
            cycles.append((group, list(groups[group][1])))
    else:
        for pair_of_groups in range(512):
            even = 2 * pair_of_groups
            odd = even + 1
            cycles.append((even, list(groups[even][0])))
            cycles.append((odd, list(groups[odd][0])))
            cycles.append((even, list(groups[even][1])))
            cycles.append((odd, list(groups[odd][1])))
    return cycles


class Schedule:

    def __init__(self):
        self.accesses = defaultdict(list)
        self.failures = []

    def add(self, edge, kind, word, window):
        self.accesses[edge].append((bank_of(word), kind, word, window))

    def fail(self, edge, window, text):
        self.failures.append((edge, window, text))


def build(lanes, distance, counter, drain, pairing):
    schedule = Schedule()
    issue_cycles = 4096 // lanes
    pass_cycles = issue_cycles + drain
    last_write = {}

    # loader, four words per cycle
    for cycle in range(LOAD_CYCLES):
        row = cycle >> 4
        group = cycle & 15
        words = [row * 64 + 4 * group + offset for offset in range(4)]
        for word in words:
            if word in last_write:
                schedule.fail(cycle, "load", f"word {word:03x} written twice by the loader")
            last_write[word] = cycle
            schedule.add(cycle, "load write", word, "load")
    if len(last_write) != WORDS:
        schedule.fail(LOAD_CYCLES - 1, "load", f"loader wrote {len(last_write)} of {WORDS} words")

    start = LOAD_CYCLES
    for index in range(PASSES):
        window = f"pass {index}"
        own, partners, zero = stage_bits(index)
        reads = defaultdict(int)
        writes = defaultdict(int)
        group_banks = defaultdict(set)
        group_words = defaultdict(list)
        pass_writes = {}
        for cycle, (group, words) in enumerate(issue_order(index, lanes, counter, pairing)):
            read_edge = start + cycle
            write_edge = read_edge + distance
            for position in range(0, len(words), 2):
                lower = words[position]
                upper = words[position + 1]
                if own is not None and lower ^ upper != 1 << own:
                    schedule.fail(read_edge, window, f"words {lower:03x} and {upper:03x} are not a butterfly pair")
            for word in words:
                reads[word] += 1
                writes[word] += 1
                group_banks[group].add(bank_of(word))
                group_words[group].append(word)
                if last_write.get(word, -1) >= read_edge:
                    schedule.fail(read_edge, window, f"word {word:03x} read before its previous write at edge {last_write[word]}")
                schedule.add(read_edge, "read", word, window)
                schedule.add(write_edge, "write", word, window)
                pass_writes[word] = write_edge
        for group, banks in group_banks.items():
            if len(banks) != 4:
                schedule.fail(start, window, f"group {group} words {[f'{w:03x}' for w in group_words[group]]} use banks {sorted(banks)}")
        for word in range(WORDS):
            if reads[word] != 1 or writes[word] != 1:
                schedule.fail(start, window, f"word {word:03x} read {reads[word]} and written {writes[word]} times")
        last_write.update(pass_writes)
        start += pass_cycles

    # neighbours of a peak at rate 0 and delay 0, read back after the last pass
    for offset, (rate, delay) in enumerate([(0, 127), (0, 1), (63, 0), (1, 0)]):
        word = (bit_reverse(rate, 6) << 6) | (bit_reverse(delay, 7) >> 1)
        if last_write[word] >= start + offset:
            schedule.fail(start + offset, "read-back", f"word {word:03x} read back before its last write")
        schedule.add(start + offset, "read", word, "read-back")
    return schedule


def bank_conflicts(schedule):
    conflicts = defaultdict(int)
    first = None
    for edge in sorted(schedule.accesses):
        seen = {}
        clash = None
        for access in schedule.accesses[edge]:
            bank = access[0]
            if bank in seen:
                clash = (seen[bank], access)
                break
            seen[bank] = access
        if clash is None:
            continue
        window = clash[1][3]
        conflicts[window] += 1
        if first is None:
            first = (edge, clash)
    return conflicts, first


def describe(access):
    bank, kind, word, window = access
    return f"{kind} of word {word:03x} (row {word >> 6}, word {word & 63}) in bank {bank}, {window}"


def check(lanes, distance, counter, drain, pairing="interleaved", verbose=True):
    schedule = build(lanes, distance, counter, drain, pairing)
    conflicts, first = bank_conflicts(schedule)
    failed = bool(schedule.failures) or first is not None
    label = f"lanes {lanes}, distance {distance}, {counter} counter, drain {drain}"
    if lanes == 2:
        label += f", {pairing} pairs"
    if not verbose:
        return failed, conflicts, schedule.failures
    if not failed:
        print(f"{label}: pass, no bank conflict, every word read and written once per pass")
        return failed, conflicts, schedule.failures

    print(f"{label}: FAIL")
    if first is not None:
        edge, (one, other) = first
        print(f"  first conflict at edge {edge}: {describe(one)} and {describe(other)}")
    if schedule.failures:
        edge, window, text = min(schedule.failures)
        print(f"  first ordering fault at edge {edge}, {window}: {text}")
        print(f"  ordering faults: {len(schedule.failures)}")
    total = 0
    for window in ["load"] + [f"pass {index}" for index in range(PASSES)] + ["read-back"]:
        if conflicts.get(window):
            print(f"  {window}: {conflicts[window]} edges with a bank conflict")
            total += conflicts[window]
    print(f"  total: {total} edges with a bank conflict")
    return failed, conflicts, schedule.failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Exhaustive check of the grid bank schedule")
    parser.add_argument("--lanes", type=int, choices=[2, 4], action="append", help="lane count (default both)")
    parser.add_argument("--distance", type=int, default=9, help="clock edges from a read to the write of the same word")
    parser.add_argument("--counter", choices=["skewed", "binary"], default="skewed", help="group counter mapping")
    parser.add_argument("--drain", type=int, default=10, help="cycles without a read issue at the end of each pass")
    parser.add_argument("--pairing", choices=["interleaved", "consecutive"], default="interleaved", help="issue order of word pairs at two lanes")
    arguments = parser.parse_args(argv)

    failed = False
    for lanes in arguments.lanes or [4, 2]:
        result, conflicts, failures = check(lanes, arguments.distance, arguments.counter, arguments.drain, arguments.pairing)
        failed = failed or result
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
