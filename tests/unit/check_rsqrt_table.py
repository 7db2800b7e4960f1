#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_rsqrt_table.py    Seed table check for sd_rsqrt
# ----------------------------------------------------------------------

import argparse
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
FIRST = 16
LAST = 63
CASE_LINE = re.compile(r"^\s*6'd(\d+):\s*seed\s*=\s*15'd(\d+);")


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------
def entry(index):
    # round_half_up(2^17 / sqrt(i + 0.5)) is the largest N with
    # (2N - 1)^2 (2i + 1) <= 2^37, found in integers.
    value = (math.isqrt((1 << 37) // (2 * index + 1)) + 1) // 2 + 1
    while (2 * value - 1) ** 2 * (2 * index + 1) > (1 << 37):
        value -= 1
    float_value = math.floor(2 ** 15 / math.sqrt((index + 0.5) / 16) + 0.5)
    if value != float_value:
        raise SystemExit(f"entry {index}: integer {value} against float {float_value}")
    return value


def table():
    return {index: entry(index) for index in range(FIRST, LAST + 1)}


# ----------------------------------------------------------------------
# Newton ranges
# ----------------------------------------------------------------------
# The RTL keeps the Newton values in fixed widths and drops the inverse
# compare, which holds only if every mantissa stays inside these bounds.
def range_errors(seeds):
    errors = []
    for mantissa in range(1 << 14, 1 << 16):
        seed = seeds[mantissa >> 10]
        square = (seed * seed + (1 << 14)) >> 15
        scale = (mantissa * square + (1 << 13)) >> 14
        correction = 3 * (1 << 15) - scale
        root = (seed * correction + (1 << 15)) >> 16
        checks = (
            ("seed", seed < (1 << 15)),
            ("seed squared", seed * seed + (1 << 14) < (1 << 31)),
            ("square", square < (1 << 15)),
            ("mantissa times square", mantissa * square + (1 << 13) < (1 << 31)),
            ("correction", 0 <= correction < (1 << 17)),
            ("correction times seed", seed * correction + (1 << 15) < (1 << 31)),
            ("root", (1 << 14) <= root < (1 << 15)),
            ("inverse with its shift", 2048 <= (root + 4) >> 3 <= 4095),
        )
        for name, holds in checks:
            if not holds:
                errors.append(f"mantissa {mantissa}: {name} out of range")
    return errors


# ----------------------------------------------------------------------
# RTL parse
# ----------------------------------------------------------------------
def rtl_table(path):
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = CASE_LINE.match(line)
        if not match:
            continue
        index = int(match.group(1))
        if index in found:
            raise SystemExit(f"{path}:{number}: index {index} appears twice")
        found[index] = (int(match.group(2)), number)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", nargs="?", default=str(ROOT / "rtl" / "sd_rsqrt.sv"))
    parser.add_argument("--emit", action="store_true", help="print the case items")
    args = parser.parse_args()

    expected = table()
    if args.emit:
        for index, value in expected.items():
            print(f"      6'd{index}:   seed = 15'd{value};")
        return 0

    path = pathlib.Path(args.rtl)
    found = rtl_table(path)
    errors = []
    for index, value in expected.items():
        if index not in found:
            errors.append(f"{path}: index {index} missing")
        elif found[index][0] != value:
            errors.append(f"{path}:{found[index][1]}: index {index} holds {found[index][0]}, expected {value}")
    for index in sorted(set(found) - set(expected)):
        errors.append(f"{path}:{found[index][1]}: index {index} is outside {FIRST}..{LAST}")

    errors += range_errors(expected)

    for error in errors:
        print(error)
    if errors:
        print(f"rsqrt table: {len(errors)} mismatches")
        return 1
    print(f"rsqrt table: {len(expected)} entries match, Newton ranges hold for every mantissa")
    return 0


if __name__ == "__main__":
    sys.exit(main())
