# ----------------------------------------------------------------------
# test_model.py    Self-test of the reference model
# ----------------------------------------------------------------------

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sd_model as m

SYMBOLS = list(range(-31, 32, 2))

# fixed channel and vectors for the leaf-cycle table
FIXED_H = [
    [(812, 95), (-143, 220), (61, -187), (250, 34)],
    [(-98, 176), (-765, -120), (203, 88), (-41, 266)],
    [(140, -233), (17, 301), (846, -62), (-190, 77)],
    [(-264, 12), (95, -148), (-112, 239), (731, 180)],
]
FIXED_Y = [
    [(-137, 402), (611, -88), (-259, 47), (330, 512)],
    [(-134, 132), (-179, -217), (-247, -122), (136, 96)],
    [(-171, 48), (-83, -151), (-204, 11), (286, -122)],
]

# cycles of every leaf for FIXED_Y at C = 1, 2, 3
LEAF_TABLE = {
    1: [([20, 36, 52], 64, 1), ([20, 40, 64], 64, 1), ([20, 24, 36, 52], 64, 1)],
    2: [([20, 30, 42, 52], 64, 1), ([20, 34, 52], 61, 0), ([20, 22, 32, 44], 64, 1)],
    3: [([20, 30, 40, 52], 64, 1), ([20, 32, 48], 55, 0), ([20, 22, 30, 40, 62], 64, 1)],
}


# ----------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------
def random_channel(rng):
    H = [[(rng.randint(-300, 300), rng.randint(-300, 300)) for c in range(4)] for r in range(4)]
    for r in range(4):
        H[r][r] = (rng.choice([-1, 1]) * rng.randint(700, 900), rng.randint(-300, 300))
    return H


def random_symbols(rng):
    return [(rng.choice(SYMBOLS), rng.choice(SYMBOLS)) for _ in range(4)]


def random_noise(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(4)]


def feed_matrix(detector, H):
    detector.feed(m.KIND_ROW_FIRST, m.pack_row(H[0]))
    for r in range(1, 4):
        detector.feed(m.KIND_ROW_NEXT, m.pack_row(H[r]))


def expected_beat(H, y, tag, radius=m.RADIUS_DEFAULT, cap=64, children=m.CHILDREN_PER_CYCLE):
    fac = m.qr(H)
    result = m.search(m.rotate(fac["q"], y), fac, radius, cap, children)
    return m.output_beat(result["decisions"], tag, result["cap_hit"])


# ----------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------
def test_rounding():
    assert m.rnd(1, 1) == 1
    assert m.rnd(-1, 1) == 0
    assert m.rnd(-3, 1) == -1
    assert m.rnd(3, 1) == 2
    assert m.rnd(-6, 2) == -1
    assert m.rnd(-7, 2) == -2
    assert m.rnd(5, 0) == 5
    assert m.rnd(5, -3) == 40


def test_rsqrt_table():
    assert len(m.RSQRT_TABLE) == 48
    assert m.RSQRT_TABLE[16] == 32268
    assert m.RSQRT_TABLE[63] == 16448
    for mantissa in range(1 << 14, 1 << 16):
        _, sh, y1 = m.rsqrt(mantissa)
        assert sh == 0
        ideal = 2 ** 15 / math.sqrt(mantissa / 2 ** 14)
        assert abs(y1 - ideal) <= ideal / 1024, (mantissa, y1, ideal)


def test_normalize():
    for x in (1, 2, 3, 1 << 14, (1 << 16) - 1, 1 << 16, (1 << 17) + 5, (1 << 38) - 1):
        mantissa, sh, _ = m.rsqrt(x)
        assert sh % 2 == 0
        assert (1 << 14) <= mantissa < (1 << 16), (x, mantissa)


# ----------------------------------------------------------------------
# QR and rotation
# ----------------------------------------------------------------------
def check_factors(H):
    fac = m.qr(H)
    q = [[complex(*fac["q"][r][c]) / 2048 for c in range(4)] for r in range(4)]
    R = [[0j] * 4 for _ in range(4)]
    roff = dict(zip(m.ROFF_ORDER, fac["roff"]))
    for k in range(4):
        R[k][k] = complex(fac["rdiag"][k] * 4)
        for j in range(k + 1, 4):
            R[k][j] = complex(*roff[(k, j)]) * 4

    for a in range(4):
        for b in range(4):
            dot = sum(q[r][a].conjugate() * q[r][b] for r in range(4))
            assert abs(dot - (1 if a == b else 0)) < 0.01, (a, b, dot)

    scale = max(abs(complex(*H[r][c])) for r in range(4) for c in range(4))
    for r in range(4):
        for c in range(4):
            product = sum(q[r][k] * R[k][c] for k in range(4))
            assert abs(product - complex(*H[r][c])) < 0.01 * scale + 4, (r, c, product, H[r][c])

    for k in range(4):
        r = fac["rdiag"][k]
        g = fac["inv"][k] << fac["shift"][k]
        assert fac["shift"][k] == 0 or fac["inv"][k] >= 2048
        assert r == 0 or abs(g * r - 2 ** 18) < 2 ** 18 * (0.01 + 0.5 / r), (k, r, g)


def test_qr_reconstructs():
    rng = random.Random(11)
    for _ in range(40):
        check_factors(random_channel(rng))
    for _ in range(20):
        H = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for c in range(4)] for r in range(4)]
        check_factors(H)
    check_factors(FIXED_H)


def test_qr_zero_column():
    H = [[(100 * (r + 1), -50 * c) if c != 2 else (0, 0) for c in range(4)] for r in range(4)]
    fac = m.qr(H)
    assert fac["rdiag"][2] == 0
    assert fac["inv"][2] == 4095
    assert fac["shift"][2] == 7
    assert all(fac["q"][r][2] == (0, 0) for r in range(4))
    assert fac["roff"][m.ROFF_ORDER.index((2, 3))] == (0, 0)


def test_factor_image():
    fac = m.qr(FIXED_H)
    image = m.factor_image(fac, 123456, 5)
    decoded, radius, cap = m.unpack_image(image)
    assert decoded == fac
    assert radius == 123456
    assert cap == 20
    assert (image >> 384) & 0xFFF == fac["rdiag"][0]
    assert (image >> 576) & 0xFFF == fac["inv"][0]
    assert (image >> 664) & 0x7 == fac["shift"][3]
    assert image >> 667 == 0
    assert len(m.image_beats(image)) == 7
    z = [(-(1 << 19), (1 << 19) - 1), (1, -1), (0, 5), (-7, 0)]
    assert m.unpack_z(m.pack_z(z)) == z
    assert m.pack_z(z) & 0xFFFFF == 1 << 19


def test_rotation_scale():
    fac = m.qr(FIXED_H)
    symbols = [(31, -31), (1, 3), (-5, 7), (-31, 29)]
    z = m.rotate(fac["q"], m.channel(FIXED_H, symbols))
    for k in range(4):
        ideal = fac["rdiag"][k] * complex(*symbols[k])
        ideal += sum(complex(*fac["roff"][m.ROFF_ORDER.index((k, j))]) * complex(*symbols[j])
                     for j in range(k + 1, 4))
        assert abs(complex(*z[k]) - ideal) < 0.02 * abs(ideal) + 200, (k, z[k], ideal)


# ----------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------
def test_zigzag_order():
    for c_fx in range(-140, 141):
        order = m.zigzag(c_fx, 1 << 16, 0)
        assert sorted(order) == SYMBOLS, c_fx
        distances = [abs(4 * s - c_fx) for s in order]
        assert distances == sorted(distances), c_fx
        for i in range(1, 32):
            if distances[i] == distances[i - 1]:
                assert order[i - 1] < order[i], (c_fx, order)

    assert m.zigzag(0, 1 << 16, 0)[:4] == [-1, 1, -3, 3]
    assert m.zigzag(4, 1 << 16, 0)[:4] == [1, -1, 3, -3]
    assert m.zigzag(8, 1 << 16, 0)[:4] == [1, 3, -1, 5]
    assert m.zigzag(9, 1 << 16, 0)[:4] == [3, 1, 5, -1]
    assert m.zigzag(1000, 1 << 16, 0)[:3] == [31, 29, 27]
    assert m.zigzag(-1000, 1 << 16, 0)[:3] == [-31, -29, -27]


def test_noiseless_decode():
    rng = random.Random(5)
    for _ in range(60):
        H = random_channel(rng)
        fac = m.qr(H)
        symbols = random_symbols(rng)
        z = m.rotate(fac["q"], m.channel(H, symbols))
        for children in (1, 2, 3):
            result = m.search(z, fac, m.RADIUS_DEFAULT, 64, children)
            assert m.unpack_decisions(result["decisions"]) == symbols


def test_small_diagonal_decode():
    # R(3, 3) = 50, below the range of a 12-bit inverse without its shift
    H = [[(800 if c == r else 0, 0) if r < 3 else (200 if c == 3 else 0, 0) for c in range(4)]
         for r in range(4)]
    symbols = [(1, 1), (-1, 1), (3, -3), (25, -25)]
    y = m.channel(H, symbols)
    assert y == [(6, 6), (-6, 6), (19, -19), (39, -39)]
    for children in (1, 2, 3):
        detector = m.Detector(children)
        feed_matrix(detector, H)
        detector.feed(m.KIND_VECTOR, m.pack_row(y))
        beat = detector.outputs()[0]
        assert m.unpack_decisions(beat & ((1 << 40) - 1)) == symbols, (children, hex(beat))

    rng = random.Random(29)
    for diagonal in (150, 180, 200, 230, 255):
        H = [[(800 if c == r else 0, 0) if r < 3 else (diagonal if c == 3 else 0, 0) for c in range(4)]
             for r in range(4)]
        fac = m.qr(H)
        for s_re in SYMBOLS:
            symbols = random_symbols(rng)[:3] + [(s_re, rng.choice(SYMBOLS))]
            z = m.rotate(fac["q"], m.channel(H, symbols))
            result = m.search(z, fac, m.RADIUS_DEFAULT, 64, 1)
            assert m.unpack_decisions(result["decisions"]) == symbols, (diagonal, symbols)


def test_first_leaf_cycle():
    rng = random.Random(7)
    for _ in range(40):
        H = random_channel(rng)
        fac = m.qr(H)
        y = m.channel(H, random_symbols(rng), random_noise(rng, 20))
        z = m.rotate(fac["q"], y)
        first = set()
        for children in (1, 2, 3):
            result = m.search(z, fac, m.RADIUS_DEFAULT, 64, children)
            assert result["leaves"][0][0] == m.D
            first.add(result["leaves"][0])
        assert len(first) == 1


def test_backtrack_schedule():
    # A noiseless vector leaves every other candidate outside the radius,
    # so after the leaf each level fails once on the way back to the root.
    fac = m.qr(FIXED_H)
    z = m.rotate(fac["q"], m.channel(FIXED_H, [(3, -7), (11, 1), (-29, 5), (-1, 31)]))
    assert m.search(z, fac, m.RADIUS_DEFAULT, 64, 1)["cycles"] == 20 + 7 * 3
    assert m.search(z, fac, m.RADIUS_DEFAULT, 64, 2)["cycles"] == 20 + 7
    assert m.search(z, fac, m.RADIUS_DEFAULT, 64, 3)["cycles"] == 20 + 7

    done = m.search(z, fac, m.RADIUS_DEFAULT, 27, 2)
    assert done["cycles"] == 27 and done["cap_hit"] == 0
    capped = m.search(z, fac, m.RADIUS_DEFAULT, 26, 2)
    assert capped["cycles"] == 26 and capped["cap_hit"] == 1
    assert capped["decisions"] == done["decisions"]


def test_radius_rule():
    fac = m.qr(FIXED_H)
    z = m.rotate(fac["q"], FIXED_Y[0])
    result = m.search(z, fac, 1, 64, 2)
    assert len(result["leaves"]) == 1
    assert result["leaves"][0][0] == m.D
    assert result["cycles"] < 64
    pds = [pd for _, pd, _ in m.search(z, fac, m.RADIUS_DEFAULT, 64, 2)["leaves"]]
    assert all(later < earlier for earlier, later in zip(pds, pds[1:]))


def test_leaf_table():
    fac = m.qr(FIXED_H)
    for children, table in LEAF_TABLE.items():
        cycles = []
        for y in FIXED_Y:
            result = m.search(m.rotate(fac["q"], y), fac, m.RADIUS_DEFAULT, 64, children)
            cycles.append(([leaf[0] for leaf in result["leaves"]], result["cycles"], result["cap_hit"]))
        assert cycles == table, (children, cycles)


def test_cap_clamps():
    expected = {0: 64, 1: 20, 19: 20, 20: 20, 21: 21, 64: 64, 65: 64, 127: 64}
    for field, cap in expected.items():
        assert m.effective_cap(field) == cap, field

    rng = random.Random(9)
    H = random_channel(rng)
    y = m.channel(H, random_symbols(rng), random_noise(rng, 30))
    for field, cap in expected.items():
        detector = m.Detector()
        detector.feed(m.KIND_CONFIG, m.pack_config(m.RADIUS_DEFAULT, field, 0))
        feed_matrix(detector, H)
        detector.feed(m.KIND_VECTOR, m.pack_row(y))
        assert detector.outputs() == [expected_beat(H, y, 1, cap=cap)], field
        fac = m.qr(H)
        assert m.search(m.rotate(fac["q"], y), fac, m.RADIUS_DEFAULT, field)["cycles"] <= cap


# ----------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------
def test_output_beat():
    beat = m.output_beat(0x12345, 0x55, 1)
    assert beat == (1 << 47) | (0x55 << 40) | 0x12345
    assert m.unpack_decisions(m.pack_decisions((31, -31, -1, 1, 3, -3, 29, -29))) == \
        [(29, -29), (3, -3), (-1, 1), (31, -31)]


def test_matrices_without_vectors():
    rng = random.Random(13)
    matrices = [random_channel(rng) for _ in range(4)]
    detector = m.Detector()
    for H in matrices:
        feed_matrix(detector, H)
    vectors = [m.channel(matrices[3], random_symbols(rng), random_noise(rng, 4)) for _ in range(5)]
    for y in vectors:
        detector.feed(m.KIND_VECTOR, m.pack_row(y))
    assert detector.outputs() == [expected_beat(matrices[3], y, 4) for y in vectors]


def test_reset_mid_matrix():
    rng = random.Random(17)
    stale = random_channel(rng)
    fresh = random_channel(rng)
    detector = m.Detector()
    detector.feed(m.KIND_ROW_FIRST, m.pack_row(stale[0]))
    detector.feed(m.KIND_ROW_NEXT, m.pack_row(stale[1]))
    detector.reset()
    detector.feed(m.KIND_ROW_NEXT, m.pack_row(stale[2]))
    detector.feed(m.KIND_ROW_NEXT, m.pack_row(stale[3]))
    detector.feed(m.KIND_VECTOR, m.pack_row(m.channel(stale, random_symbols(rng))))
    assert detector.outputs() == []

    feed_matrix(detector, fresh)
    y = m.channel(fresh, random_symbols(rng))
    detector.feed(m.KIND_VECTOR, m.pack_row(y))
    assert detector.outputs() == [expected_beat(fresh, y, 1)]


def test_dropped_vectors():
    rng = random.Random(19)
    H = random_channel(rng)
    G = random_channel(rng)
    detector = m.Detector()
    detector.feed(m.KIND_VECTOR, m.pack_row(m.channel(H, random_symbols(rng))))
    assert detector.outputs() == []

    detector.feed(m.KIND_CONFIG, m.pack_config(5000, 40, 2))
    feed_matrix(detector, H)
    detector.feed(m.KIND_CONFIG, m.pack_config(m.RADIUS_DEFAULT, 64, 0))
    vectors = [m.channel(H, random_symbols(rng), random_noise(rng, 3)) for _ in range(3)]
    for y in vectors:
        detector.feed(m.KIND_VECTOR, m.pack_row(y))
    expected = [expected_beat(H, y, 1, radius=5000, cap=40) for y in vectors[:2]]
    assert detector.outputs() == expected

    # an incomplete matrix is discarded by the vector behind it
    detector.feed(m.KIND_ROW_FIRST, m.pack_row(G[0]))
    detector.feed(m.KIND_ROW_NEXT, m.pack_row(G[1]))
    detector.feed(m.KIND_VECTOR, m.pack_row(vectors[0]))
    detector.feed(m.KIND_ROW_NEXT, m.pack_row(G[2]))
    detector.feed(m.KIND_ROW_NEXT, m.pack_row(G[3]))
    assert detector.outputs() == expected

    feed_matrix(detector, G)
    y = m.channel(G, random_symbols(rng))
    detector.feed(m.KIND_VECTOR, m.pack_row(y))
    assert detector.outputs()[-1] == expected_beat(G, y, 2)


def test_tag_wraps():
    detector = m.Detector()
    for _ in range(129):
        feed_matrix(detector, FIXED_H)
    detector.feed(m.KIND_VECTOR, m.pack_row(FIXED_Y[1]))
    assert detector.outputs() == [expected_beat(FIXED_H, FIXED_Y[1], 1)]


# ----------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------
def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
