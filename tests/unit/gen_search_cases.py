#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_search_cases.py    Case files for the search unit testbench
# ----------------------------------------------------------------------
#
# Writes tests/cases/unit_search_c1.hex, _c2.hex and _c3.hex, one for each
# number of children per cycle. Every line is one 1024-bit record in hex,
# most significant digit first, and the file ends with an all-zero record.
#
#   bits        field
#   [671:0]     factor image of the vector's block
#   [831:672]   z_w, 40 bits per symbol
#   [839:832]   sequence number
#   [840]       bank
#   [887:848]   expected decisions
#   [888]       expected cap-hit flag
#   [903:896]   expected search cycles
#   [911:904]   idle cycles before the vector is offered
#   [919:912]   cycles that res_ready stays low once the result is valid
#   [1023]      record present

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sd_model as model  # noqa: E402

SEED = 20
BLOCKS = 70
EDGE_BLOCKS = 12
RECORD_BITS = 1024


# ----------------------------------------------------------------------
# Channels and factors
# ----------------------------------------------------------------------
def random_matrix(rng, scale):
    return [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)] for _ in range(4)]


def random_symbols(rng):
    return [(2 * rng.randint(0, 31) - 31, 2 * rng.randint(0, 31) - 31) for _ in range(4)]


def channel_block(rng, noise):
    H = random_matrix(rng, rng.choice([600, 1200, 2047]))
    fac = model.qr(H)
    vectors = []
    for _ in range(rng.randint(1, 8)):
        symbols = random_symbols(rng)
        spread = [(rng.randint(-noise, noise), rng.randint(-noise, noise)) for _ in range(4)]
        y = model.channel(H, symbols, spread)
        vectors.append(model.rotate(fac["q"], y))
    return fac, vectors


def random_block(rng):
    # Factors outside what QR produces still have a defined search, and they
    # reach the saturation limits of the centre and the residual. The inverse
    # keeps the QR range of its shift, 2048 to 4095 for every shift above 0,
    # which the centre's target saturation relies on.
    shift = [rng.choice([0, 0, rng.randint(1, 7)]) for _ in range(4)]
    fac = dict(
        q=[[(0, 0)] * 4 for _ in range(4)],
        rdiag=[rng.randint(0, 2047) for _ in range(4)],
        roff=[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(6)],
        inv=[rng.randint(2048 if e else 0, 4095) for e in shift],
        shift=shift,
    )
    low = -(1 << 19)
    high = (1 << 19) - 1
    vectors = [[(rng.randint(low, high), rng.randint(low, high)) for _ in range(4)]
               for _ in range(rng.randint(1, 6))]
    return fac, vectors


def edge_block(rng):
    # Symbols at the lower edge keep the centres near index 0, so refills
    # there hand their later slots the lowest indices.
    H = random_matrix(rng, rng.choice([600, 1200]))
    fac = model.qr(H)
    vectors = []
    for _ in range(rng.randint(4, 8)):
        symbols = [(rng.choice([-31, -29, -27]), rng.choice([-31, -29, -27])) for _ in range(4)]
        spread = [(rng.randint(-96, 96), rng.randint(-96, 96)) for _ in range(4)]
        y = model.channel(H, symbols, spread)
        vectors.append(model.rotate(fac["q"], y))
    return fac, vectors


def zero_block(rng):
    fac = model.qr([[(0, 0)] * 4 for _ in range(4)])
    vectors = [[(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(4)] for _ in range(2)]
    return fac, vectors


# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------
def record(image, z, seq, bank, result, idle, stall):
    word = image
    word |= model.pack_z(z) << 672
    word |= seq << 832
    word |= bank << 840
    word |= result["decisions"] << 848
    word |= result["cap_hit"] << 888
    word |= result["cycles"] << 896
    word |= idle << 904
    word |= stall << 912
    word |= 1 << 1023
    return word


def build(children):
    rng = random.Random(SEED)
    records = []
    stats = dict(capped=0, exhausted=0)
    edges = []
    seq = 0

    for block in range(BLOCKS):
        kind = block % 7
        if kind == 0:
            fac, vectors = channel_block(rng, 0)
        elif kind in (1, 2, 3):
            fac, vectors = channel_block(rng, rng.choice([2, 8, 32, 128]))
        elif kind == 4:
            fac, vectors = random_block(rng)
        elif kind == 5 and block % 2 == 1:
            fac, vectors = zero_block(rng)
        else:
            fac, vectors = channel_block(rng, rng.choice([0, 4, 16]))

        radius = rng.choice([model.PD_MAX, model.PD_MAX, rng.randint(0, 1 << 20), rng.randint(0, 1 << 14)])
        cap = rng.choice([64, 64, 0, 20, 21, 33, rng.randint(1, 127)])
        image = model.factor_image(fac, radius, cap)
        bank = block % 2

        for z in vectors:
            result = model.search(z, fac, radius, cap, children)
            stats["capped" if result["cap_hit"] else "exhausted"] += 1
            idle = rng.choice([0] * 6 + [1, 3, 9, 20, 30, 45, 70])
            stall = rng.choice([0] * 12 + [1, 2, 40])
            records.append(record(image, z, seq, bank, result, idle, stall))
            seq = (seq + 1) % 256
            if not result["cap_hit"] and result["cycles"] > model.D and len(edges) < 12:
                edges.append((fac, z, radius, result["cycles"]))

    # A search that exhausts the tree in its last allowed cycle, and one
    # stopped by the cap a cycle earlier
    for number, (fac, z, radius, cycles) in enumerate(edges):
        for cap in (cycles, cycles - 1):
            image = model.factor_image(fac, radius, cap)
            result = model.search(z, fac, radius, cap, children)
            stats["capped" if result["cap_hit"] else "exhausted"] += 1
            records.append(record(image, z, seq, number % 2, result, 0, 0))
            seq = (seq + 1) % 256

    # Searches that refill at the lower edge of the symbol range
    for block in range(EDGE_BLOCKS):
        fac, vectors = edge_block(rng)
        image = model.factor_image(fac, model.PD_MAX, 64)
        for z in vectors:
            result = model.search(z, fac, model.PD_MAX, 64, children)
            stats["capped" if result["cap_hit"] else "exhausted"] += 1
            records.append(record(image, z, seq, block % 2, result, 0, 0))
            seq = (seq + 1) % 256

    return records, stats


def main():
    for children in (1, 2, 3):
        records, stats = build(children)
        path = os.path.join(ROOT, "tests", "cases", "unit_search_c%d.hex" % children)
        with open(path, "w") as out:
            out.write("// Generated by tests/unit/gen_search_cases.py from model/sd_model.py\n")
            for word in records + [0]:
                out.write("%0*x\n" % (RECORD_BITS // 4, word))
        print("%s: %d vectors, %d at the cap, %d exhausted" %
              (os.path.relpath(path, ROOT), len(records), stats["capped"], stats["exhausted"]))


if __name__ == "__main__":
    main()
