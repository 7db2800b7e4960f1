#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_qr_cases.py    Case files for the QR unit testbench
# ----------------------------------------------------------------------
#
# Each file is read by $readmemh into 636-bit words. Word 0 holds the
# number of cases. Every case then takes five words: the four matrix
# rows in the load_data layout (rows 0 to 3), and the expected factor
# image bits [623:0] with the inverse shifts, image bits [655 +: 12],
# above them, from model/sd_model.py.

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import sd_model  # noqa: E402

LOW = -2048
HIGH = 2047
FACTOR_MASK = (1 << 624) - 1


# ----------------------------------------------------------------------
# Matrix sources
# ----------------------------------------------------------------------
def clamp(value):
    return max(LOW, min(HIGH, value))


def random_matrix(rng):
    return [[(rng.randint(LOW, HIGH), rng.randint(LOW, HIGH)) for _ in range(4)] for _ in range(4)]


def scaled_matrix(rng, bits):
    return [[(rng.randint(LOW, HIGH) >> bits, rng.randint(LOW, HIGH) >> bits) for _ in range(4)]
            for _ in range(4)]


def with_column(matrix, column, values):
    for row in range(4):
        matrix[row][column] = values[row]
    return matrix


def four_squares(value):
    for first in range(math.isqrt(value), -1, -1):
        rest = value - first * first
        for second in range(math.isqrt(rest), -1, -1):
            left = rest - second * second
            for third in range(math.isqrt(left), -1, -1):
                fourth = math.isqrt(left - third * third)
                if fourth * fourth == left - third * third:
                    yield (first, second, third, fourth)


def tie_column(mantissa):
    # One step of y1 moves q by about 1/16 of its last bit, so the column
    # is chosen where that step changes at least one q part.
    _, shift, root = sd_model.rsqrt(256 * mantissa)
    position = 11 + shift // 2
    fallback = None
    for parts in four_squares(mantissa):
        column = [(parts[0], parts[1]), (-parts[2], parts[3]), (0, 0), (0, 0)]
        fallback = fallback or column
        for value in parts:
            scaled = value * 16
            if sd_model.rnd(scaled * root, position) != sd_model.rnd(scaled * (root + 1), position):
                return column
            if sd_model.rnd(scaled * root, position) != sd_model.rnd(scaled * (root - 1), position):
                return column
    return fallback


def newton_ties():
    # Mantissas whose Newton products sit exactly on a rounding tie. A
    # column whose squared parts sum to m has a norm of 256 m, which
    # normalizes with a shift of 8 to exactly that mantissa.
    ties = []
    for mantissa in range(1 << 14, 1 << 16):
        seed = sd_model.RSQRT_TABLE[mantissa >> 10]
        square = sd_model.rnd(seed * seed, 15)
        scale = mantissa * square
        correction = 3 * (1 << 15) - sd_model.rnd(scale, 14)
        if scale % (1 << 14) == 1 << 13 or (seed * correction) % (1 << 16) == 1 << 15:
            ties.append(mantissa)
    return ties


def qr_with_update_bias(matrix, bias):
    # Modified Gram-Schmidt as in the model, with the rounding bias of the
    # column update as a parameter (1024 rounds ties up, 1023 down).
    work = [[[part * 16 for part in matrix[row][column]] for column in range(4)] for row in range(4)]
    result = []
    for k in range(4):
        x = sum(work[row][k][0] ** 2 + work[row][k][1] ** 2 for row in range(4))
        if x == 0:
            result.append(None)
            continue
        m, shift, root = sd_model.rsqrt(x)
        half = shift // 2
        q = [tuple(sd_model.sat(sd_model.rnd(part * root, 11 + half), -2048, 2047) for part in work[row][k])
             for row in range(4)]
        result.append((m, q))
        for j in range(k + 1, 4):
            p_re = sum(q[row][0] * work[row][j][0] + q[row][1] * work[row][j][1] for row in range(4))
            p_im = sum(q[row][0] * work[row][j][1] - q[row][1] * work[row][j][0] for row in range(4))
            result.append((sd_model.rnd(p_re, 17), sd_model.rnd(p_im, 17)))
            w_re = sd_model.rnd(p_re, 11)
            w_im = sd_model.rnd(p_im, 11)
            for row in range(4):
                work[row][j][0] -= (q[row][0] * w_re - q[row][1] * w_im + bias) >> 11
                work[row][j][1] -= (q[row][0] * w_im + q[row][1] * w_re + bias) >> 11
    return result


def update_ties_matter(matrix):
    return qr_with_update_bias(matrix, 1024) != qr_with_update_bias(matrix, 1023)


def edge_matrices(rng):
    cases = []

    # Zero columns
    cases.append([[(0, 0)] * 4 for _ in range(4)])
    for column in range(4):
        cases.append(with_column(random_matrix(rng), column, [(0, 0)] * 4))
    for first, second in ((0, 1), (1, 3), (2, 3), (0, 3)):
        matrix = with_column(random_matrix(rng), first, [(0, 0)] * 4)
        cases.append(with_column(matrix, second, [(0, 0)] * 4))

    # Full scale
    cases.append([[(LOW, LOW)] * 4 for _ in range(4)])
    cases.append([[(HIGH, HIGH)] * 4 for _ in range(4)])
    cases.append([[(LOW, HIGH)] * 4 for _ in range(4)])
    for _ in range(16):
        cases.append([[(rng.choice((LOW, HIGH)), rng.choice((LOW, HIGH))) for _ in range(4)]
                      for _ in range(4)])

    # Dependent and nearly dependent columns
    for _ in range(24):
        matrix = random_matrix(rng)
        source, target = rng.sample(range(4), 2)
        scale = rng.choice((1, -1, 2))
        offset = rng.choice((0, 0, 1))
        values = [(clamp(scale * matrix[row][source][0] + rng.randint(-offset, offset)),
                   clamp(scale * matrix[row][source][1] + rng.randint(-offset, offset)))
                  for row in range(4)]
        cases.append(with_column(matrix, target, values))

    # Small entries and single entries
    for _ in range(12):
        cases.append([[(rng.randint(-1, 1), rng.randint(-1, 1)) for _ in range(4)] for _ in range(4)])
    for _ in range(8):
        matrix = [[(0, 0)] * 4 for _ in range(4)]
        for column in range(4):
            matrix[rng.randrange(4)][column] = (rng.choice((LOW, -1, 1, HIGH)), rng.choice((0, 1, -1)))
        cases.append(matrix)
    cases.append([[(1 if row == column else 0, 0) for column in range(4)] for row in range(4)])
    cases.append([[(HIGH if row == column else 0, 0) for column in range(4)] for row in range(4)])

    # Power-of-two entries, which give exact rounding ties in the updates,
    # kept where the direction of those ties changes the factors
    real_values = (0, 1, -1, 2, -2, 4, 8, 16, 64, 256, 1024, -1024, LOW)
    imag_values = (0, 1, -1, 2, -2, 4, -4, 512, -512)
    kept = 0
    while kept < 16:
        matrix = [[(rng.choice(real_values), rng.choice(imag_values)) for _ in range(4)] for _ in range(4)]
        if kept < 8 or update_ties_matter(matrix):
            cases.append(matrix)
            kept += 1

    # Rounding ties inside the Newton step
    for mantissa in newton_ties():
        cases.append(with_column(random_matrix(rng), 0, tie_column(mantissa)))

    # Every normalization shift
    for bits in range(12):
        cases.append(scaled_matrix(rng, bits))
    return cases


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------
def row_word(matrix, row):
    word = 0
    for column in range(4):
        word |= sd_model.pack_complex(matrix[row][column]) << (24 * column)
    return word


def factor_word(matrix):
    image = sd_model.factor_image(sd_model.qr(matrix), 0, 0)
    return (image & FACTOR_MASK) | (((image >> 655) & 0xFFF) << 624)


def write_cases(path, name, matrices):
    lines = [f"// {name}: generated by tests/unit/gen_qr_cases.py, do not edit", f"{len(matrices):x}"]
    for matrix in matrices:
        for row in range(4):
            lines.append(f"{row_word(matrix, row):024x}")
        lines.append(f"{factor_word(matrix):0159x}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_cases(out / "unit_qr_random.hex", "unit_qr_random.hex", [random_matrix(rng) for _ in range(300)])
    write_cases(out / "unit_qr_edge.hex", "unit_qr_edge.hex", edge_matrices(rng))
    return 0


if __name__ == "__main__":
    sys.exit(main())
