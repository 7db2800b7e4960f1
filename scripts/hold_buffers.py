#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_buffers.py    Top hold buffers counted by endpoint class
# ----------------------------------------------------------------------
"""Classify the hold buffers (instances named holdN) of a routed top
netlist by the endpoint that each chain of them protects."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "Z"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+ |[^()\s]+)\s*\)")
MACRO_OUTPUT = re.compile(r"^(rd_out|fwd_out|ret_out|scan_out)")
PORT_DIRECTION = re.compile(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+ |\w+)", re.M)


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
    inputs = {name.strip() for kind, name in PORT_DIRECTION.findall(text) if kind == "input"}
    return instances, loads, drivers, inputs


def is_buffer(instances, name):
    return name in instances and re.match(r"(BUF|HB)\w*_ASAP7", instances[name][0]) is not None


def output_net(instances, name):
    for pin, net in instances[name][1]:
        if pin in OUTPUT_PINS:
            return net
    return None


def module_of(name):
    return name.lstrip("\\").split("/")[0]


def endpoint_class(instances, name, pin, from_port):
    master = instances[name][0] if name in instances else "port"
    if master.startswith("sd_tile"):
        kind = "tile scan and test pin" if pin.startswith(("scan", "test")) else "tile ring pin"
        return kind
    if master.startswith("fakeram"):
        return "SRAM input pin"
    if master.startswith("SDFH") and pin == "SI":
        return "scan_in port to first scan flop" if from_port else "scan hop (SI), " + module_of(name)
    if master.startswith("SDFH") and pin == "SE":
        return "scan enable"
    if pin in ("D",) or master.startswith("DLL"):
        if name.startswith("scan_lockup"):
            return "scan hop to lockup latch"
        return ("input port to register, " if from_port else "functional register, ") + module_of(name)
    return None


def classify(instances, loads, drivers, inputs):
    classes = collections.Counter()
    endpoints = collections.defaultdict(set)
    holds = [name for name in instances if re.match(r"hold\d+$", name)]
    for hold in holds:
        # A chain is followed back to its start to see whether a port
        # feeds it.
        net = [n for p, n in instances[hold][1] if p == "A"][0]
        while net in drivers and is_buffer(instances, drivers[net][0]):
            net = [n for p, n in instances[drivers[net][0]][1] if p == "A"][0]
        from_port = net.split("[")[0].lstrip("\\") in {i.lstrip("\\") for i in inputs} or net in inputs

        # Forward through buffers and logic to the endpoints
        found = collections.Counter()
        stack = list(loads.get(output_net(instances, hold), []))
        seen = set()
        while stack and len(seen) < 2000:
            name, pin = stack.pop()
            if (name, pin) in seen:
                continue
            seen.add((name, pin))
            kind = endpoint_class(instances, name, pin, from_port)
            if kind is not None:
                found[kind] += 1
                endpoints[kind].add((name, pin))
                continue
            if name in instances:
                out = output_net(instances, name)
                if out is not None:
                    stack.extend(loads.get(out, []))
        if not found:
            kind = "no register endpoint"
        else:
            kind = found.most_common(1)[0][0]
        classes[kind] += 1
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
    print(f"{'hold buffers':44s} {total:6d}")
    print(f"{'class':44s} {'buffers':>7s} {'endpoints':>9s}")
    for kind, count in classes.most_common():
        print(f"{kind:44s} {count:7d} {len(endpoints[kind]):9d}")


if __name__ == "__main__":
    main()
