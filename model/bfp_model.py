import os
import re
from collections import Counter

import hash_rows

TILES = 8
BANKS = 8
BANK_WORDS = 256
WORD_BITS = 64
PARTITIONS = 16
LINE_TUPLES = 4
LANES = 4
QUEUE_DEPTH = 8
FILTER_HASHES = 3

BUILD = 0x1
PROBE = 0x2
CLEAR = 0x3
FLUSH = 0x4

KIND_BUILD = 0
KIND_PROBE = 1
KIND_CONTROL = 2

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
LANE_KEEP = 0xFFFF

STATUS_USER = 0x10
MARKER_USER = 0x80

MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
REVISION_STATEMENT = os.path.normpath(os.path.join(MODEL_FOLDER, "..", "release", "revision.svh"))


def read_revision(path=REVISION_STATEMENT):
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"^\s*`define\s+BFP_RELEASE_REVISION\s+16'h([0-9a-fA-F][0-9a-fA-F_]*)\s*(?://.*)?$", text,
                       re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} definitions of BFP_RELEASE_REVISION as 16'h..., expected one")
    value = int(found[0].replace("_", ""), 16)
    if value > 0xFFFF:
        raise ValueError(f"{path}: BFP_RELEASE_REVISION 16'h{found[0]} does not fit 16 bits")
    return value


# major in [15:8] and minor in [7:0] of status word 6
REVISION = read_revision()


def make_tuple(key, payload):
    return (key & MASK64) | ((payload & MASK64) << 64)


def tuple_key(value):
    return value & MASK64


def split_index(index):
    return (index >> 14) & 0x7, (index >> 6) & 0xFF, index & 0x3F


def filter_positions(key):
    return [split_index(hash_rows.filter_index(key, k)) for k in range(FILTER_HASHES)]


def key_partition(key):
    return hash_rows.partition(key)


class BloomFilter:
    def __init__(self):
        self.clear()

    def clear(self):
        self.words = [[0] * BANK_WORDS for _ in range(BANKS)]

    def insert(self, key):
        for bank, word, bit in filter_positions(key):
            self.words[bank][word] |= 1 << bit

    def contains(self, key):
        return all((self.words[bank][word] >> bit) & 1 for bank, word, bit in filter_positions(key))

    def bits_set(self):
        return sum(bin(word).count("1") for bank in self.words for word in bank)


class Line:
    def __init__(self, partition, tuples):
        self.partition = partition
        self.tuples = list(tuples)

    def __repr__(self):
        return "Line(%d, %d tuples)" % (self.partition, len(self.tuples))


class Batch:
    def __init__(self, number, tiles, start_build=False):
        self.number = number
        self.tiles = tiles
        self.probes = 0
        self.builds = 0
        self.mismatch = False
        self.start_build = start_build
        self.build_phase = False
        self.closed = False
        self.survivors = {p: [] for p in range(PARTITIONS)}
        self.lines = []
        self.open_lines = {p: [] for p in range(PARTITIONS)}

    def add_survivor(self, value):
        partition = key_partition(tuple_key(value))
        self.survivors[partition].append(value)
        self.open_lines[partition].append(value)
        if len(self.open_lines[partition]) == LINE_TUPLES:
            self.lines.append(Line(partition, self.open_lines[partition]))
            self.open_lines[partition] = []

    def close(self, build_phase):
        for partition in range(PARTITIONS):
            if self.open_lines[partition]:
                self.lines.append(Line(partition, self.open_lines[partition]))
                self.open_lines[partition] = []
        self.build_phase = build_phase
        self.closed = True

    def survivor_count(self):
        return sum(len(values) for values in self.survivors.values())

    def line_bounds(self):
        low = 0
        high = 0
        for values in self.survivors.values():
            count = len(values)
            low += -(-count // LINE_TUPLES)
            high += (count + (LINE_TUPLES - 1) * min(self.tiles, count)) // LINE_TUPLES
        return low, high

    def marker(self):
        return (self.survivor_count() & MASK32) | ((self.probes & MASK32) << 32)

    def status_words(self, lines_sent=None):
        if lines_sent is None and self.tiles == 1:
            lines_sent = len(self.lines)
        flags = int(self.build_phase) | (int(self.mismatch) << 1) | (int(self.start_build) << 2)
        return [
            self.number & MASK32,
            self.probes & MASK32,
            self.survivor_count() & MASK32,
            None if lines_sent is None else lines_sent & MASK32,
            self.builds & MASK32,
            flags,
            REVISION,
            0,
        ]

    def check(self, observed_lines, status_words=None):
        errors = []

        # line shape
        partials = Counter()
        seen = Counter()
        for line in observed_lines:
            if not 1 <= len(line.tuples) <= LINE_TUPLES:
                errors.append("line of partition %d holds %d tuples" % (line.partition, len(line.tuples)))
            if len(line.tuples) < LINE_TUPLES:
                partials[line.partition] += 1
            for value in line.tuples:
                if key_partition(tuple_key(value)) != line.partition:
                    errors.append("tuple %032x in a line of partition %d" % (value, line.partition))
                seen[value] += 1

        # every survivor exactly once
        expected = Counter(value for values in self.survivors.values() for value in values)
        for value in sorted((expected - seen).keys()):
            errors.append("survivor %032x missing" % value)
        for value in sorted((seen - expected).keys()):
            errors.append("tuple %032x not expected" % value)
        for partition, count in partials.items():
            if count > self.tiles:
                errors.append("partition %d has %d partial lines" % (partition, count))

        # status against the lines counted at the port
        if status_words is not None:
            want = self.status_words(len(observed_lines))
            for index, (got, value) in enumerate(zip(status_words, want)):
                if got != value:
                    errors.append("status word %d is %d, expected %d" % (index, got, value))
            low, high = self.line_bounds()
            if not low <= len(observed_lines) <= high:
                errors.append("%d lines, expected %d to %d" % (len(observed_lines), low, high))
        return errors


class _Engine:
    def __init__(self, tiles):
        self.tiles = tiles
        self.reset()

    def reset(self):
        self.filter = BloomFilter()
        self.batches = []
        self.batch = Batch(0, self.tiles)

    def build(self, value):
        self.filter.insert(tuple_key(value))
        self.batch.builds += 1

    def probe(self, value):
        self.batch.probes += 1
        if self.filter.contains(tuple_key(value)):
            self.batch.add_survivor(value)

    def control(self, opcode, build_phase=False):
        if opcode == CLEAR:
            self.filter.clear()
        elif opcode == FLUSH:
            self.batch.close(build_phase)
            self.batches.append(self.batch)
            # the next batch begins in the phase that the flush found
            self.batch = Batch(self.batch.number + 1, self.tiles, build_phase)


class TileModel(_Engine):
    def __init__(self):
        super().__init__(1)

    def push(self, kind, data):
        if kind == KIND_BUILD:
            self.build(data & MASK128)
        elif kind == KIND_PROBE:
            self.probe(data & MASK128)
        else:
            self.control(data & 0xF)


class BlockModel(_Engine):
    def __init__(self, tiles=TILES):
        super().__init__(tiles)

    def reset(self):
        super().reset()
        self.build_phase = False
        self.pending = ([], [])

    def push(self, stream, tdata, tkeep, tuser):
        self.pending[stream].append((tdata, tkeep, tuser & 1))
        self._drain()

    def _drain(self):
        while True:
            for queue in self.pending:
                while queue and not queue[0][2]:
                    tdata, tkeep, _ = queue.pop(0)
                    for value in valid_lanes(tdata, tkeep):
                        if self.build_phase:
                            self.build(value)
                        else:
                            self.probe(value)
            if not (self.pending[0] and self.pending[1]):
                return

            # control pair, acting with stream 0's opcode
            opcode = self.pending[0].pop(0)[0] & 0xF
            other = self.pending[1].pop(0)[0] & 0xF
            if other != opcode:
                self.batch.mismatch = True
            if opcode == BUILD:
                self.build_phase = True
            elif opcode == PROBE:
                self.build_phase = False
            self.control(opcode, self.build_phase)


def valid_lanes(tdata, tkeep):
    values = []
    for lane in range(LANES):
        if (tkeep >> (16 * lane)) & LANE_KEEP == LANE_KEEP:
            values.append((tdata >> (128 * lane)) & MASK128)
    return values


def data_beat(values):
    tdata = 0
    tkeep = 0
    for lane, value in enumerate(values):
        if value is None:
            continue
        tdata |= (value & MASK128) << (128 * lane)
        tkeep |= LANE_KEEP << (16 * lane)
    return tdata, tkeep


def control_beat(opcode):
    return opcode & 0xF, (1 << 64) - 1


def line_beat(line):
    tdata, tkeep = data_beat(line.tuples)
    return tdata, tkeep, line.partition, 0


def status_beat(words):
    tdata = 0
    for index, word in enumerate(words):
        tdata |= (word & MASK64) << (64 * index)
    return tdata, (1 << 64) - 1, STATUS_USER, 1


def parse_line_beat(tdata, tkeep, tuser):
    if tuser & STATUS_USER:
        return [(tdata >> (64 * index)) & MASK64 for index in range(8)]
    return Line(tuser & 0xF, valid_lanes(tdata, tkeep))


def line_halves(line):
    beats = []
    for half in range(2):
        data = 0
        user = line.partition | (half << 6)
        for side in range(2):
            slot = 2 * half + side
            if slot < len(line.tuples):
                data |= line.tuples[slot] << (128 * side)
                user |= 1 << (4 + side)
        beats.append((data, user))
    return beats


def marker_beat(survivors, probes):
    return (survivors & MASK32) | ((probes & MASK32) << 32), MARKER_USER


def join_halves(first, second):
    values = []
    for data, user in (first, second):
        for side in range(2):
            if (user >> (4 + side)) & 1:
                values.append((data >> (128 * side)) & MASK128)
    return Line(first[1] & 0xF, values)
