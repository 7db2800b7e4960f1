#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ring_pins_selftest.py    Ring pin report on broken copies
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

REPORT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ring_pins.py")
PAIRS = 1056


def run(def_file, lef):
    command = [sys.executable, REPORT, "--def", def_file, "--lef", lef, "--expect", str(PAIRS)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def figure(text, name):
    match = re.search(rf"^{name}\s+(\S+)", text, re.M)
    return match.group(1) if match else None


# ----------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------


def move_tile(source, target, instance, step):
    # One tile 54 nm north, one site width, so both of its links shift.
    text = open(source).read()
    pattern = re.compile(rf"^(\s*- {instance} sd_tile \+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \))", re.M)
    if len(pattern.findall(text)) != 1:
        raise RuntimeError(f"{instance} is not placed once in {source}")
    open(target, "w").write(pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}",
                                        text))


def move_pin(source, target, pin, step):
    # One east pin along its edge, so every link that uses it shifts.
    text = open(source).read()
    body = re.compile(rf"(^\s*PIN {re.escape(pin)}\s*$.*?^\s*END {re.escape(pin)}\s*$)", re.S | re.M)
    found = body.search(text)
    if found is None:
        raise RuntimeError(f"no pin {pin} in {source}")

    def shift(match):
        xl, yl, xh, yh = (float(value) for value in match.groups())
        return f"RECT  {xl:g} {yl + step:g} {xh:g} {yh + step:g}"

    moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shift, found.group(1))
    open(target, "w").write(text[:found.start()] + moved + text[found.end():])


def cut_nets(source, target):
    text = open(source).read()
    end = text.rfind("END NETS")
    if end < 0:
        raise RuntimeError(f"no NETS section in {source}")
    open(target, "w").write(text[:end])


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    moved_def = os.path.join(arguments.work, "moved_tile.def")
    moved_lef = os.path.join(arguments.work, "moved_pin.lef")
    cut_def = os.path.join(arguments.work, "cut_nets.def")
    move_tile(arguments.def_file, moved_def, "u_tile2", 54)
    move_pin(arguments.lef, moved_lef, "fwd_out[17]", 0.144)
    cut_nets(arguments.def_file, cut_def)

    # Cases with their expected exit and figures
    cases = [
        ("u_tile2 moved 0.054 um north", moved_def, arguments.lef, 1,
         {"pairs with an offset": "352", "largest offset": "0.054"}),
        ("fwd_out[17] moved 0.144 um along its edge", arguments.def_file, moved_lef, 1,
         {"pairs with an offset": "6", "largest offset": "0.144"}),
        ("DEF cut before the end of NETS", cut_def, arguments.lef, 2, {}),
    ]

    passed = failed = 0
    for name, def_file, lef, wanted, figures in cases:
        code, text = run(def_file, lef)
        seen = {key: figure(text, key) for key in figures}
        good = code == wanted and all(seen[key] == value for key, value in figures.items())
        details = ", ".join(f"{key} {value}" for key, value in seen.items())
        print(f"{'ok  ' if good else 'MISS'}  {name}: exit {code} (wanted {wanted}){', ' + details if details else ''}")
        if good:
            passed += 1
        else:
            failed += 1
            print(text)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
