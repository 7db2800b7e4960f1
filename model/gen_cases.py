#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py    Testbench case files from the reference model
# ----------------------------------------------------------------------
#
# Every run of tb/sd_top_tb.sv reads one file, tests/cases/tb_NAME.hex
# (tb_random_SEED.hex for the random runs), with $readmemh. A file is a
# list of 128-bit records, one a line in 32 hex digits, laid out as below.
#
#   bits       field
#   [127:124]  code
#   [123:108]  count
#   [107:98]   flags
#   [97:96]    tuser
#   [95:0]     tdata
#
# The codes are as follows.
#
#   code  record   use
#   0     end      last record
#   1     header   first record; tdata[31:0] watchdog in cycles, flags[0]
#                  every decision must have its cap-hit flag set
#   2     beat     offer tuser and tdata on s_axis after count idle
#                  cycles; flags[0] marks a vector that gives a decision
#   3     expect   tdata[47:0] is the next decision of the segment
#   4     reset    rst_n low for count rising edges; flags[0] lets the
#                  segment end before all its decisions are out, flags[1]
#                  holds the next beat through the reset, and it must be
#                  taken at the first edge that the reset timing allows;
#                  flags[2] holds m_axis_tready low through the reset and
#                  offers the next beat with m_axis_tready high from the
#                  first edge with rst_n high, and the beat must again be
#                  taken at the first edge that the timing allows
#   5     idle     count cycles with s_axis_tvalid low
#   6     drain    wait for the first count decisions of the segment
#   7     ready    m_axis_tready mode in flags[1:0] (0 high, 1 low,
#                  2 random with tdata[7:0]/256 of cycles low, seeded by
#                  tdata[63:32]); high again after count cycles if not 0
#   8     measure  mean interval between the decisions tdata[15:0] and
#                  tdata[31:16] (indices over the whole file), at most 8
#                  cycles; flags[0] prints it as FIGURE vector_interval_cycles
#   9     latency  print FIGURE latency_cycles, the largest number of
#                  cycles from a vector's beat to its decision (at most 150)
#   10    test     test_mode from flags[0], scan_en stays low
#
# A reset record starts a segment. Expect records belong to the segment
# in which they stand and are compared in order. A bench run can take
# several files in turn (+test=reset,reset_edge).

import argparse
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import sd_model  # noqa: E402

# ----------------------------------------------------------------------
# Record codes
# ----------------------------------------------------------------------
OP_END     = 0
OP_HEADER  = 1
OP_BEAT    = 2
OP_EXPECT  = 3
OP_RESET   = 4
OP_IDLE    = 5
OP_DRAIN   = 6
OP_READY   = 7
OP_MEASURE = 8
OP_LATENCY = 9
OP_TEST    = 10

READY_ALWAYS = 0
READY_LOW    = 1
READY_RANDOM = 2

RADIUS_MAX   = sd_model.PD_MAX
RESET_CYCLES = 4
ODD_SYMBOLS  = list(range(-31, 32, 2))

# Shortest block at full throughput, n_min = ceil((L + 19) / 8) with the
# QR latency L = 176.
SHORT_BLOCK = 25


def children_per_cycle():
    text = (ROOT / "rtl" / "sd_pkg.sv").read_text()
    return int(re.search(r"CHILDREN_PER_CYCLE\s*=\s*(\d+)", text)[1])


def record(code, count=0, flags=0, kind=0, data=0):
    assert 0 <= count < 1 << 16 and 0 <= flags < 1 << 10 and 0 <= data < 1 << 96
    return code << 124 | count << 108 | flags << 98 | kind << 96 | data


# ----------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------
class Channel:
    def __init__(self, rng, amplitude=900, zero_columns=(), scales=(1, 1, 1, 1)):
        self.h = [[(round(rng.randint(-amplitude, amplitude) * scales[column]),
                    round(rng.randint(-amplitude, amplitude) * scales[column]))
                   for column in range(4)] for row in range(4)]
        for column in zero_columns:
            for row in range(4):
                self.h[row][column] = (0, 0)
        self.factors = sd_model.qr(self.h)

    def rows(self):
        return [sd_model.pack_row(self.h[row]) for row in range(4)]

    def vector(self, rng, noise):
        symbols = [(rng.choice(ODD_SYMBOLS), rng.choice(ODD_SYMBOLS)) for _ in range(4)]
        offsets = [(round(rng.gauss(0, noise)), round(rng.gauss(0, noise))) for _ in range(4)]
        return sd_model.channel(self.h, symbols, offsets)

    def capped_vector(self, rng, radius, cap, children):
        # Noisy vectors keep leaves inside a large radius, so most searches
        # run to the cap. The rest are drawn again.
        for _ in range(200):
            y = self.vector(rng, 14)
            z = sd_model.rotate(self.factors["q"], y)
            if sd_model.search(z, self.factors, radius, cap, children)["cap_hit"]:
                return y
        raise RuntimeError("no vector reaches the cap")

    def outer_vector(self, rng):
        # One part of one symbol lies far outside the constellation, so its
        # centre residual overflows the error width
        symbols = [(rng.choice(ODD_SYMBOLS), rng.choice(ODD_SYMBOLS)) for _ in range(4)]
        column = rng.randrange(4)
        outer = rng.choice((-1, 1)) * rng.randint(45, 90)
        if rng.random() < 0.5:
            symbols[column] = (outer, symbols[column][1])
        else:
            symbols[column] = (symbols[column][0], outer)
        return sd_model.channel(self.h, symbols)

    def edge_vector(self, rng):
        # Symbol 3 lies just past the outer real symbol and further past the
        # outer imaginary one. The imaginary term keeps the radius wide enough
        # for a second real root candidate.
        symbols = [(rng.choice(ODD_SYMBOLS), rng.choice(ODD_SYMBOLS)) for _ in range(3)]
        symbols.append((34, rng.choice((-1, 1)) * rng.randint(38, 45)))
        return sd_model.channel(self.h, symbols)

    def exhausted_vectors(self, rng, radius, children, count):
        # Searches that fail at level 0 before the largest cap, grouped by
        # their last cycle until one group is full
        groups = {}
        for _ in range(2000):
            y = self.vector(rng, rng.choice((2, 6, 10)))
            z = sd_model.rotate(self.factors["q"], y)
            result = sd_model.search(z, self.factors, radius, 64, children)
            if result["cap_hit"] or result["cycles"] > 62:
                continue
            group = groups.setdefault(result["cycles"], [])
            group.append(y)
            if len(group) == count:
                return result["cycles"], group
        raise RuntimeError("no group of vectors ends its search early")


def random_vector(rng):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]


def random_data(rng):
    return rng.getrandbits(96)


def config_data(rng, radius, cap, block_length):
    # Ignored bits of a configuration beat carry noise.
    spare = rng.getrandbits(96) & ~((1 << 31) - 1) & ~(0x1FF << 40)
    return sd_model.pack_config(radius, cap, block_length) | spare


# ----------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------
class Case:
    def __init__(self, name, every_cap=False):
        self.name = name
        self.children = children_per_cycle()
        self.records = [record(OP_HEADER, flags=int(every_cap))]
        self.detector = None
        self.expected = 0
        self.segment_base = 0
        self.hold_next = False
        self.transmitted = None
        self.cycles = 1000

    def close_segment(self):
        if self.detector is None:
            return
        beats = self.detector.outputs()
        if self.transmitted is not None:
            assert len(beats) == len(self.transmitted)
            differ = sum(model != sent for model, sent in zip(beats, self.transmitted))
            if differ:
                print(f"{self.name}: the model differs from the transmitted symbols in {differ} of {len(beats)} "
                      "decisions")
            beats = self.transmitted
            self.transmitted = None
        for beat in beats:
            self.records.append(record(OP_EXPECT, data=beat))
        self.expected += len(beats)
        self.cycles += 10 * len(beats)

    def reset(self, cycles=RESET_CYCLES, partial=False, hold=False, late=False):
        assert not self.hold_next and not (hold and late)
        self.close_segment()
        self.records.append(record(OP_RESET, cycles, int(partial) | int(hold) << 1 | int(late) << 2))
        self.detector = sd_model.Detector(self.children)
        self.segment_base = self.expected
        self.hold_next = hold or late
        self.cycles += cycles + 10

    def beat(self, kind, data, gap=0):
        before = len(self.detector.outputs())
        self.detector.feed(kind, data)
        decided = len(self.detector.outputs()) - before
        assert decided in (0, 1)
        self.records.append(record(OP_BEAT, gap, decided, kind, data))
        self.hold_next = False
        self.cycles += gap + 1
        return decided

    def config(self, radius=RADIUS_MAX, cap=64, block_length=256, rng=None, gap=0):
        data = config_data(rng, radius, cap, block_length) if rng else sd_model.pack_config(radius, cap, block_length)
        self.beat(sd_model.KIND_CONFIG, data, gap)

    def rows(self, channel, rows=range(4), gap=0):
        words = channel.rows()
        for row in rows:
            kind = sd_model.KIND_ROW_FIRST if row == 0 else sd_model.KIND_ROW_NEXT
            self.beat(kind, words[row], gap)
        self.cycles += 250

    def vector(self, y, gap=0):
        return self.beat(sd_model.KIND_VECTOR, sd_model.pack_row(y), gap)

    # The decision expected is the transmitted s, not the model's.
    def transmit(self, h, symbols, cap_hit):
        for row in range(4):
            kind = sd_model.KIND_ROW_FIRST if row == 0 else sd_model.KIND_ROW_NEXT
            self.beat(kind, sd_model.pack_row(h[row]))
        self.cycles += 250
        assert self.vector(sd_model.channel(h, symbols)) == 1
        decisions = sum(((re + 31) // 2) << (10 * k) | ((im + 31) // 2) << (10 * k + 5)
                        for k, (re, im) in enumerate(symbols))
        if self.transmitted is None:
            self.transmitted = []
        self.transmitted.append(sd_model.output_beat(decisions, self.detector.tag, cap_hit))

    def test_mode(self, value):
        assert not self.hold_next
        self.records.append(record(OP_TEST, flags=int(value)))

    def idle(self, cycles):
        assert not self.hold_next
        self.records.append(record(OP_IDLE, cycles))
        self.cycles += cycles

    def drain(self):
        assert not self.hold_next
        self.records.append(record(OP_DRAIN, len(self.detector.outputs())))
        self.cycles += 200

    def ready(self, mode, hold=0, low_share=0, seed=1):
        assert not self.hold_next
        self.records.append(record(OP_READY, hold, mode, data=seed << 32 | low_share))
        self.cycles += hold

    # Decisions leave in bursts of one round of the eight tiles, so a window
    # that is not a whole number of rounds biases the mean.
    def measure(self, first, last, figure=False):
        assert (last - first) % 8 == 0
        base = self.segment_base
        self.records.append(record(OP_MEASURE, flags=int(figure), data=(base + last) << 16 | (base + first)))

    def latency(self):
        self.records.append(record(OP_LATENCY))

    def decisions(self):
        return self.detector.outputs()

    def write(self, folder):
        self.close_segment()
        self.records.append(record(OP_END))
        self.records[0] |= 3 * self.cycles + 5000
        path = folder / f"tb_{self.name}.hex"
        lines = [f"// generated by model/gen_cases.py, children per cycle {self.children}"]
        lines += [f"{word:032x}" for word in self.records]
        path.write_text("\n".join(lines) + "\n")
        return path, self.expected


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
def case_workload():
    rng = random.Random(1001)
    case = Case("workload", every_cap=True)
    case.reset()
    case.config(RADIUS_MAX, 64, 256)
    for count in (256, 64):
        channel = Channel(rng)
        case.rows(channel)
        for _ in range(count):
            case.vector(channel.capped_vector(rng, RADIUS_MAX, 64, case.children))
    case.measure(32, 32 + 256, figure=True)
    assert all(beat >> 47 for beat in case.decisions())
    return case


def case_latency():
    rng = random.Random(1002)
    case = Case("latency")
    case.reset()
    case.latency()
    case.config(RADIUS_MAX, 64, 256)
    channel = Channel(rng)
    case.rows(channel)
    case.idle(400)
    for _ in range(12):
        case.vector(channel.capped_vector(rng, RADIUS_MAX, 64, case.children))
        case.drain()
    return case


def case_hold():
    rng = random.Random(1003)
    case = Case("hold")
    case.reset()
    case.config(RADIUS_MAX, 64, 256)
    case.ready(READY_LOW, hold=2500)
    for count in (256, 256, 40):
        channel = Channel(rng)
        case.rows(channel)
        for _ in range(count):
            case.vector(channel.vector(rng, 0 if rng.random() < 0.8 else 8))
    return case


def case_caps():
    rng = random.Random(1004)
    case = Case("caps")
    case.reset()
    for cap in (1, 20, 64, 0, 65, 19, 21, 127):
        case.config(RADIUS_MAX, cap, 256)
        channel = Channel(rng)
        case.rows(channel)
        effective = sd_model.effective_cap(cap)
        for _ in range(10):
            case.vector(channel.capped_vector(rng, RADIUS_MAX, effective, case.children))
        for _ in range(3):
            case.vector(channel.vector(rng, 0))

    # Radius 0 and small radii
    for radius in (0, 2000, 60000):
        case.config(radius, 64, 256)
        channel = Channel(rng)
        case.rows(channel)
        for _ in range(6):
            case.vector(channel.vector(rng, rng.choice((0, 6, 20))))

    # Weak columns make the search backtrack to the upper levels and
    # refill their windows within the cap.
    for scales in ((1, 0.1, 0.1, 0.1), (0.2, 0.2, 1, 1)):
        for radius in (RADIUS_MAX, 20000, 200000):
            case.config(radius, 64, 256)
            channel = Channel(rng, scales=scales)
            case.rows(channel)
            for noise in (0, 4, 14, 14):
                case.vector(channel.vector(rng, noise))

    # A configuration inside a block waits for the next matrix
    case.config(RADIUS_MAX, 64, 256)
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(5):
        case.vector(channel.capped_vector(rng, RADIUS_MAX, 64, case.children))
    case.config(5000, 25, 3)
    for _ in range(5):
        case.vector(channel.capped_vector(rng, RADIUS_MAX, 64, case.children))
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(5):
        case.vector(channel.vector(rng, 14))

    # A search that fails at level 0 in the cycle before the cap leaves the
    # cycle count equal to the cap while the engine idles. Eight vectors
    # reach every tile, and the tiles then stay idle.
    for radius in (3000, 20000):
        channel = Channel(rng)
        last_cycle, vectors = channel.exhausted_vectors(rng, radius, case.children, 8)
        case.config(radius, last_cycle + 1, 256)
        case.rows(channel)
        case.idle(300)
        for y in vectors:
            case.vector(y)
        case.idle(300)

    # Received vectors off the constellation, then close to it
    case.config(RADIUS_MAX, 64, 256)
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(32):
        case.vector(random_vector(rng))
    for _ in range(96):
        case.vector(channel.outer_vector(rng))
    for _ in range(64):
        case.vector(channel.vector(rng, 6))

    # Root targets past the constellation edge on a strong last column. With
    # R(3,3) from 482 to 511, a target of 34 R(3,3) crosses 2^14 while the
    # diagonal stays below 2^9, which exercises the upper carries of the
    # refill base adder.
    for _ in range(4):
        channel = Channel(rng, scales=(2, 2, 2, rng.uniform(1.0, 2.27)))
        while not 482 <= channel.factors["rdiag"][3] <= 511:
            channel = Channel(rng, scales=(2, 2, 2, rng.uniform(1.0, 2.27)))
        case.rows(channel)
        for _ in range(8):
            case.vector(channel.edge_vector(rng))
    return case


def case_blocks():
    rng = random.Random(1005)
    case = Case("blocks")
    case.reset()

    # Shortest blocks at full throughput
    blocks = 10
    case.config(RADIUS_MAX, 64, SHORT_BLOCK)
    for _ in range(blocks):
        channel = Channel(rng)
        case.rows(channel)
        for _ in range(SHORT_BLOCK):
            case.vector(channel.capped_vector(rng, RADIUS_MAX, 64, case.children))
    case.measure(32, 32 + 192)

    # One full block
    case.config(RADIUS_MAX, 64, 0)
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(256):
        case.vector(channel.vector(rng, 0))

    # Matrices without vectors
    for _ in range(4):
        channel = Channel(rng)
        case.rows(channel)
    for _ in range(12):
        case.vector(channel.vector(rng, 4))

    # Block length drop and clamp
    for block_length, count in ((10, 16), (300, 12), (1, 3), (257, 5)):
        case.config(RADIUS_MAX, 64, block_length)
        channel = Channel(rng)
        case.rows(channel)
        for _ in range(count):
            case.vector(channel.vector(rng, 4))

    # Block tag through 127 and 0
    case.config(RADIUS_MAX, 64, 256)
    while True:
        channel = Channel(rng)
        case.rows(channel)
        tag = case.detector.tag
        if tag % 16 == 0 or tag >= 125 or tag <= 2:
            for _ in range(2):
                case.vector(channel.vector(rng, 4))
        if tag == 3:
            break
    return case


def case_early():
    rng = random.Random(1006)
    case = Case("early")
    case.reset()
    for _ in range(300):
        case.vector(random_vector(rng))
    case.config(RADIUS_MAX, 64, 256)
    for _ in range(5):
        case.vector(random_vector(rng))
    channel = Channel(rng)
    case.rows(channel, range(3))
    case.vector(channel.vector(rng, 0))
    case.rows(channel)
    for _ in range(24):
        case.vector(channel.vector(rng, rng.choice((0, 14))))
    return case


def case_malformed():
    rng = random.Random(1007)
    case = Case("malformed")
    case.reset()

    # Following rows with no first row
    for _ in range(3):
        case.beat(sd_model.KIND_ROW_NEXT, random_data(rng))
    first = Channel(rng)
    case.rows(first)

    # Fifth row
    case.beat(sd_model.KIND_ROW_NEXT, random_data(rng))
    for _ in range(6):
        case.vector(first.vector(rng, 6))

    # Vector inside a matrix
    second = Channel(rng)
    case.rows(second, range(2))
    for _ in range(4):
        case.vector(first.vector(rng, 6))

    # Configuration inside a matrix
    third = Channel(rng)
    case.rows(third, range(3))
    case.config(40000, 30, 256, rng)
    case.rows(third, range(3, 4))
    for _ in range(4):
        case.vector(first.vector(rng, 6))

    # New first row inside a matrix
    fourth = Channel(rng)
    fifth = Channel(rng)
    case.rows(fourth, range(2))
    case.rows(fifth)
    for _ in range(6):
        case.vector(fifth.vector(rng, 6))

    # Zero columns
    case.config(RADIUS_MAX, 64, 256, rng)
    for zero_columns in ((2,), (0, 1, 2, 3)):
        channel = Channel(rng, zero_columns=zero_columns)
        case.rows(channel)
        for _ in range(4):
            case.vector(channel.vector(rng, 6))

    # A column with one entry gives a Q entry of 1.0, which saturates.
    channel = Channel(rng, zero_columns=(0,))
    channel.h[0][0] = (1024, 0)
    channel.factors = sd_model.qr(channel.h)
    case.rows(channel)
    for _ in range(4):
        case.vector(channel.vector(rng, 6))
    return case


def case_reset():
    rng = random.Random(1008)
    case = Case("reset")
    case.reset()
    case.config(30000, 30, 40)
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(10):
        case.vector(channel.vector(rng, 10))
    case.drain()
    case.idle(20)

    # Alone while idle, then defaults
    case.reset()
    case.idle(10)
    case.vector(channel.vector(rng, 0))
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(10):
        case.vector(channel.vector(rng, 14))
    case.drain()

    # Beat held through the reset
    for cycles, kind in ((4, "row"), (4, "vector"), (9, "config")):
        case.reset(cycles, hold=True)
        channel = Channel(rng)
        if kind == "vector":
            case.vector(channel.vector(rng, 0))
        if kind == "config":
            case.config(50000, 40, 8)
        case.rows(channel)
        for _ in range(10):
            case.vector(channel.vector(rng, 10))
        case.drain()
    return case


def case_reset_traffic():
    rng = random.Random(1009)
    case = Case("reset_traffic")
    case.reset()

    # Every tile busy with two vectors
    case.config(RADIUS_MAX, 64, 256)
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(200):
        case.vector(channel.capped_vector(rng, RADIUS_MAX, 64, case.children))
    case.idle(300)
    case.reset(partial=True, hold=True)
    case.config(RADIUS_MAX, 64, 256)
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(40):
        case.vector(channel.vector(rng, 14))
    case.drain()

    # Output stalled at the reset
    case.ready(READY_LOW)
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(60):
        case.vector(channel.vector(rng, 10))
    case.idle(600)
    case.reset(partial=True, hold=True)
    case.config(RADIUS_MAX, 64, 256)
    case.ready(READY_ALWAYS)
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(40):
        case.vector(channel.vector(rng, 14))
    return case


def case_reset_matrix():
    rng = random.Random(1010)
    case = Case("reset_matrix")
    case.reset()
    case.config(RADIUS_MAX, 64, 256)
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(20):
        case.vector(channel.vector(rng, 10))

    # Rows 2 and 3 of A after the reset are dropped
    matrix_a = Channel(rng)
    matrix_b = Channel(rng)
    case.rows(matrix_a, range(2))
    case.reset(partial=True, hold=True)
    case.rows(matrix_a, range(2, 4))
    case.rows(matrix_b)
    for _ in range(20):
        case.vector(matrix_b.vector(rng, 10))

    # Reset while the QR unit works on a complete matrix
    matrix_c = Channel(rng)
    matrix_d = Channel(rng)
    case.rows(matrix_c)
    case.reset(partial=True, hold=True)
    case.vector(matrix_c.vector(rng, 0))
    case.rows(matrix_d)
    for _ in range(20):
        case.vector(matrix_d.vector(rng, 10))
    return case


def case_reset_edge():
    rng = random.Random(1011)
    case = Case("reset_edge")
    case.reset()
    case.config(RADIUS_MAX, 64, 256)
    channel = Channel(rng)
    case.rows(channel)

    # Decisions wait at the output and the input is idle when the reset
    # begins. At edge n + 4 a configuration is offered and the output taken.
    case.ready(READY_LOW)
    for _ in range(8):
        case.vector(channel.vector(rng, 10))
    case.idle(400)
    case.reset(partial=True, late=True)
    case.config(0, 20, 1)
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(3):
        case.vector(channel.vector(rng, 10))
    case.drain()
    case.idle(300)

    # Same with the tiles busy and a first row offered at edge n + 4
    case.ready(READY_LOW)
    case.config(RADIUS_MAX, 64, 256)
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(24):
        case.vector(channel.capped_vector(rng, RADIUS_MAX, 64, case.children))
    case.idle(60)
    case.reset(partial=True, late=True)
    channel = Channel(rng)
    case.rows(channel)
    for _ in range(6):
        case.vector(channel.vector(rng, 10))
    return case


# Diagonal channels on which some R(k, k) is below 64, so 2^18 / R(k, k)
# exceeds 4095, each with symbols that put the centre of its weak column
# far from 0
INVERSE_DIAGONALS = [
    ((800, 800, 800, 200), ((1, 1), (-1, 1), (3, -3), (25, -25))),
    ((200, 800, 800, 800), ((27, -29), (5, 3), (-7, 1), (1, -1))),
    ((800, 240, 800, 180), ((-3, 5), (29, 23), (1, 1), (-27, 31))),
    ((800, 800, 120, 800), ((1, -3), (-5, 7), (21, -19), (3, 3))),
    ((160, 700, 900, 600), ((31, -25), (1, 3), (-1, -1), (9, 7))),
    ((900, 150, 600, 800), ((3, 3), (-31, -31), (5, -5), (7, 1))),
    ((800, 800, 800, 100), ((1, 1), (-1, 1), (3, -3), (17, -23))),
    ((800, 800, 800, 140), ((1, 1), (-1, 1), (3, -3), (23, -13))),
]


def case_inverse():
    # Noiseless vectors y = rnd(H s, 7) at the reset configuration. The
    # first descent reaches s, every later decision fails against its small
    # distance, and the search ends at level 0 in cycle 41, so the cap-hit
    # flag is 0.
    rng = random.Random(1014)
    case = Case("inverse")
    case.reset()
    for diagonal, symbols in INVERSE_DIAGONALS:
        h = [[(diagonal[row], 0) if row == column else (0, 0) for column in range(4)] for row in range(4)]
        case.transmit(h, symbols, cap_hit=0)

    # Random channels with diagonals of 150 to 900 and other parts up to
    # 250, kept where some R(k, k) is below 64
    kept = 0
    while kept < 6:
        h = [[(rng.randint(150, 900), 0) if row == column else (rng.randint(-250, 250), rng.randint(-250, 250))
              for column in range(4)] for row in range(4)]
        symbols = [(rng.choice(ODD_SYMBOLS), rng.choice(ODD_SYMBOLS)) for _ in range(4)]
        if min(sd_model.qr(h)["rdiag"]) >= 64:
            continue
        case.transmit(h, symbols, cap_hit=0)
        kept += 1
    return case


def case_test_mode():
    rng = random.Random(1015)
    case = Case("test_mode")
    case.reset()
    case.config(RADIUS_MAX, 64, 256)
    channel = Channel(rng)
    case.rows(channel)

    # Capture setting with a decision held at the output
    case.ready(READY_LOW)
    for _ in range(12):
        case.vector(channel.vector(rng, 10))
    case.idle(400)
    case.test_mode(True)
    case.idle(40)
    case.ready(READY_ALWAYS)
    case.drain()

    # Traffic in the capture setting, on channels whose centre inverses do
    # not saturate
    case.ready(READY_RANDOM, low_share=100, seed=4241)
    for radius, cap in ((RADIUS_MAX, 64), (60000, 30)):
        case.config(radius, cap, 256, rng)
        channel = Channel(rng)
        while min(channel.factors["rdiag"]) < 64:
            channel = Channel(rng)
        case.rows(channel)
        for _ in range(16):
            case.vector(channel.vector(rng, rng.choice((0, 6, 14))), rng.choice((0, 0, 3)))
    case.drain()
    case.test_mode(False)
    return case


def case_random(seed):
    rng = random.Random(2000 + seed)
    case = Case(f"random_{seed}")
    case.reset()
    case.ready(READY_RANDOM, low_share=(80, 160)[seed - 1], seed=seed * 7919)
    channel = None
    decided = 0

    def gap():
        return rng.randint(1, 8) if rng.random() < 0.25 else 0

    while decided < 250:
        draw = rng.random()
        if draw < 0.08:
            radius = RADIUS_MAX if rng.random() < 0.6 else rng.randint(0, 1 << rng.randint(8, 23))
            cap = rng.choice((0, 1, 20, 21, 40, 63, 64, 65, 127, rng.randint(0, 127)))
            block_length = rng.choice((0, 256, 300, 23, 40, 100, rng.randint(0, 511)))
            case.config(radius, cap, block_length, rng, gap())
        elif draw < 0.22:
            scales = rng.choice(((1, 1, 1, 1), (1, 1, 1, 1), (1, 0.1, 0.1, 0.1), (0.2, 0.2, 1, 1)))
            channel = Channel(rng, amplitude=rng.choice((300, 600, 900)), scales=scales)
            case.rows(channel, gap=gap())
        elif draw < 0.27:
            case.rows(Channel(rng), range(rng.randint(1, 3)), gap())
        elif draw < 0.29:
            case.beat(sd_model.KIND_ROW_NEXT, random_data(rng), gap())
        elif draw < 0.32:
            case.idle(rng.randint(10, 200))
        else:
            for _ in range(rng.randint(1, 12)):
                if channel is None or rng.random() < 0.05:
                    y = random_vector(rng)
                else:
                    y = channel.vector(rng, rng.choice((0, 3, 10, 20)))
                decided += case.vector(y, gap())
    return case


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    folder = parser.parse_args().out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    builders = [case_workload, case_latency, case_hold, case_caps, case_blocks, case_early, case_malformed,
                case_reset, case_reset_traffic, case_reset_matrix, lambda: case_random(1), lambda: case_random(2),
                case_reset_edge, case_inverse, case_test_mode]
    for builder in builders:
        path, decisions = builder().write(folder)
        print(f"{path}  {decisions} decisions")


if __name__ == "__main__":
    main()
