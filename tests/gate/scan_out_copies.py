#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_out_copies.py    Broken copies of the top netlist's scan_out gate
# ----------------------------------------------------------------------
"""Writes copies of a top netlist in which the gate that holds one
scan_out port low with scan_en is broken, for the gate-level self-test.

From the port, the script walks back through buffers and inverters to
the first other cell, which must be a two-input AND with one input that
comes from scan_en through buffers. It then writes:

  NAME_tied.v    that input tied low, so the chain no longer reaches the
                 port in shift mode
  NAME_high.v    the gate replaced by a constant high output, so the
                 port is high in functional mode
"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PASS = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
AND = re.compile(r"^AND2x")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="top netlist (6_final.v)")
    parser.add_argument("--port", type=int, default=5, help="scan_out bit to break")
    parser.add_argument("--out", required=True, help="prefix of the copies")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    driver = {}
    cells = {}
    for found in STATEMENT.finditer(text):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(CONNECTION.findall(body))
        cells[name] = (master, pins, found)
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name

    def back(net):
        """Cell behind a net, through buffers and inverters."""
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            name = driver[net]
            master, pins, _ = cells[name]
            if not PASS.match(master):
                return name, net
            net = pins.get("A")
        return None, net

    port = "scan_out[%d]" % arguments.port
    gate, _ = back(port)
    if gate is None or not AND.match(cells[gate][0]):
        sys.exit("no AND gate behind %s (found %s)" % (port, gate and cells[gate][0]))
    master, pins, found = cells[gate]
    enable_pins = [pin for pin in ("A", "B") if back(pins[pin]) == (None, "scan_en")]
    if len(enable_pins) != 1:
        sys.exit("gate %s behind %s has %d inputs from scan_en" % (gate, port, len(enable_pins)))
    statement = found.group(0)

    pin = enable_pins[0]
    tied = re.sub(r"\.%s\s*\([^()]*\)" % pin, ".%s(1'b0)" % pin, statement, count=1)
    high = "\n assign %s = 1'b1;" % pins["Y"]
    for suffix, replacement in (("tied", tied), ("high", high)):
        with open("%s_%s.v" % (arguments.out, suffix), "w") as handle:
            handle.write(text[:found.start()] + replacement + text[found.end():])
    print("copies of %s %s behind %s: input %s tied low, output tied high" % (master, gate, port, pin))


if __name__ == "__main__":
    main()
