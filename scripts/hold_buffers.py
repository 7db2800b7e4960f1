#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_buffers.py    Top hold buffers counted by endpoint class
# ----------------------------------------------------------------------
"""Classify the hold buffers (instances named holdN) of a routed top
netlist by the port or endpoint that each chain of them serves."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "Z"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+ |[^()\s]+)\s*\)")
MACRO_OUTPUT = re.compile(r"^(rd_out|fwd_out|ret_out|scan_out)")
PORT_DIRECTION = re.compile(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+ |\w+)", re.M)

STREAM_INPUTS = {"s_axis_tdata", "s_axis_tuser", "s_axis_tvalid", "m_axis_tready"}
RING_PINS = ("fwd_in", "fwd_out", "ret_in", "ret_out")
CLASSES = ("input stream", "SRAM inputs", "ring ports", "scan hops", "other")


def bits(pin, net):
    # A bus pin joined to a concatenation lists its nets from the top bit
    # down, and each bit is a pin of its own here.
    if not net.startswith("{"):
        return [(pin, net.strip())]
    nets = [item.strip() for item in net[1:-1].split(",")]
    return [(f"{pin}[{len(nets) - 1 - index}]", item) for index, item in enumerate(nets)]


def load(path):
    text = open(path).read()
    instances = {}
    loads = collections.defaultdict(list)
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = []
        for pin, net in PIN.findall(body):
            pins.extend(bits(pin, net))
        instances[name] = (master, pins)
        macro = master.startswith(("sd_tile", "fakeram"))
        for pin, net in pins:
            if (macro and MACRO_OUTPUT.match(pin)) or (not macro and pin in OUTPUT_PINS):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    inputs = {name.strip().lstrip("\\") for kind, name in PORT_DIRECTION.findall(text) if kind == "input"}
    return instances, loads, drivers, inputs


def is_buffer(instances, name):
    return name in instances and re.match(r"(BUF|HB)\w*_ASAP7", instances[name][0]) is not None


def input_net(instances, name):
    return [net for pin, net in instances[name][1] if pin == "A"][0]


def output_net(instances, name):
    for pin, net in instances[name][1]:
        if pin in OUTPUT_PINS:
            return net
    return None


def chain_start(instances, drivers, inputs, hold):
    """The input port that a chain of buffers starts at, or the pin that drives it."""
    net = input_net(instances, hold)
    while net in drivers and is_buffer(instances, drivers[net][0]):
        net = input_net(instances, drivers[net][0])
    port = net.split("[")[0].lstrip("\\")
    if net not in drivers and port in inputs:
        return port, None
    return None, drivers.get(net)


def endpoint_class(instances, name, pin):
    master = instances[name][0] if name in instances else "port"
    if master.startswith("sd_tile"):
        if pin.startswith(RING_PINS):
            return "ring ports"
        return "scan hops" if pin.startswith("scan") else "other"
    if master.startswith("fakeram"):
        return "SRAM inputs"
    if master.startswith("SDFH") and pin == "SI":
        return "scan hops"
    if name.startswith("scan_lockup") and pin == "D":
        return "scan hops"
    if master.startswith("SDFH") and pin == "SE":
        return "other"
    if pin == "D" or master.startswith("DLL"):
        return "other"
    return None


def classify(instances, loads, drivers, inputs):
    classes = collections.Counter()
    endpoints = collections.defaultdict(set)
    # With a hierarchical netlist, repair names a buffer inside a module
    # after that module (u_stream_in/hold123).
    holds = [name for name in instances if re.search(r"(^|/)hold\d+$", name.lstrip("\\"))]
    for hold in holds:
        port, driver = chain_start(instances, drivers, inputs, hold)

        # Forward through buffers and logic to the endpoints
        found = collections.Counter()
        reached = collections.defaultdict(set)
        stack = list(loads.get(output_net(instances, hold), []))
        seen = set()
        while stack and len(seen) < 2000:
            name, pin = stack.pop()
            if (name, pin) in seen:
                continue
            seen.add((name, pin))
            kind = endpoint_class(instances, name, pin)
            if kind is not None:
                found[kind] += 1
                reached[kind].add((name, pin))
                continue
            if name in instances:
                out = output_net(instances, name)
                if out is not None:
                    stack.extend(loads.get(out, []))

        # The port budgets decide the buffers behind a stream input, and the
        # tile's ring timing those behind a ring output, whatever they reach.
        if port in STREAM_INPUTS:
            kind = "input stream"
        elif driver is not None and instances[driver[0]][0].startswith("sd_tile") and driver[1].startswith(RING_PINS):
            kind = "ring ports"
        elif port == "scan_in" or (driver is not None and instances[driver[0]][0].startswith("sd_tile")
                                   and driver[1].startswith("scan_out")):
            kind = "scan hops"
        elif found:
            kind = found.most_common(1)[0][0]
        else:
            kind = "other"
        classes[kind] += 1
        for items in reached.values():
            endpoints[kind].update(items)
    return len(holds), classes, endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    instances, loads, drivers, inputs = load(args.netlist)
    total, classes, endpoints = classify(instances, loads, drivers, inputs)
    if total == 0:
        print("no hold buffers found", file=sys.stderr)
        sys.exit(2)
    print(f"{'class':14s} {'buffers':>7s} {'endpoints':>9s}")
    for kind in CLASSES:
        print(f"{kind:14s} {classes[kind]:7d} {len(endpoints[kind]):9d}")
    print(f"{'total':14s} {total:7d}")


if __name__ == "__main__":
    main()
