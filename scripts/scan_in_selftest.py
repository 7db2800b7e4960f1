#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_in_selftest.py    scan_in proof against a netlist that must fail
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(SCRIPTS)
NETLIST = os.path.join(REPOSITORY, "build/sd_tile/results/asap7/sd_tile/base/6_final.v")
OUT = os.path.join(REPOSITORY, "build/proof/scan_in_selftest")

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) ?\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,|\s*$)", re.S)


def first_scan_flop(text, port):
    """Follows buffers from a scan input port to the SI pin that it feeds."""
    loads = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                loads.setdefault(net, []).append((name, pin))

    net = port
    path = [port]
    while True:
        sinks = loads.get(net, [])
        if len(sinks) != 1:
            sys.exit(f"ERROR  net {net} has {len(sinks)} loads, expected one on the way from {port}")
        name, pin = sinks[0]
        cell, pins, match = instances[name]
        path.append(name)
        if cell.startswith("BUF") and pin == "A":
            net = pins["Y"]
        elif cell.startswith("SDF") and pin == "SI":
            return name, pins["SE"], match, path
        else:
            sys.exit(f"ERROR  {port} reaches pin {pin} of {cell} {name}, not a scan input")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=NETLIST)
    parser.add_argument("--out", default=OUT)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()

    # ------------------------------------------------------------------
    # Broken copy
    # ------------------------------------------------------------------
    # The first flop of chain 0 gets SE tied high, so its next state is
    # scan_in[0] in every mode.
    name, enable, match, path = first_scan_flop(text, "scan_in[0]")
    body = match.group(0)
    broken_body = body.replace(f".SE({enable})", ".SE(1'b1)")
    if broken_body == body:
        sys.exit(f"ERROR  no SE connection to {enable} in {name}")
    broken = os.path.join(args.out, "sd_tile_se_high.v")
    with open(broken, "w") as handle:
        handle.write(text[:match.start()] + broken_body + text[match.end():])
    print(f"broken      {name} (SE was {enable}), reached by {' > '.join(path)}")

    # ------------------------------------------------------------------
    # Proof on the broken copy
    # ------------------------------------------------------------------
    result = subprocess.run(
        ["bash", os.path.join(SCRIPTS, "scan_in_proof.sh"), "--out", os.path.join(args.out, "proof"), broken],
        capture_output=True, text=True)
    print(result.stdout, end="")

    flop = name.lstrip("\\")
    differing = [line.split(None, 1)[1] for line in result.stdout.splitlines() if line.startswith("DIFFERS ")]
    expected = [point for point in differing if point.startswith(flop + ".") and point.endswith(".cut_next")]
    if result.returncode == 1 and expected and len(expected) == len(differing):
        print(f"PASS  scan_in self-test: the proof fails on {flop} alone, as expected")
        return 0
    print(f"FAIL  scan_in self-test: exit status {result.returncode}, "
          f"{len(expected)} of {len(differing)} differing points at {flop}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
