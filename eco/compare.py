#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare.py    Sign-off figures before and after the ECO
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
FIGURES = ("placed_cells", "cell_area_um2", "wire_length_um", "vias", "power_mw",
           "exceptions", "excepted_endpoints", "timed_endpoints",
           "cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted")


def port_slacks(folder, mode, corner):
    """Worst setup and hold slack at the scan_out ports, in ns, from a timing session."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise RuntimeError(f"no {path}")
    worst = {"max": None, "min": None}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or len(fields) < 6 or not fields[5].startswith("scan_out["):
            continue
        slack = float(fields[4])
        if worst[fields[1]] is None or slack < worst[fields[1]]:
            worst[fields[1]] = slack
    return worst


def sink_arrivals(folder, mode, corner):
    """Clock arrival at every register clock pin, in ns, from a timing session."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise RuntimeError(f"no {path}")
    arrivals = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink" and len(fields) == 4:
            arrivals[fields[2]] = float(fields[3])
    if not arrivals:
        raise RuntimeError(f"no sink lines in {path}")
    return arrivals


def arrival_change(before, after, mode, corner):
    """Largest change of clock arrival over the sinks that both runs time, in ns."""
    first = sink_arrivals(before, mode, corner)
    second = sink_arrivals(after, mode, corner)
    common = set(first) & set(second)
    if not common:
        raise RuntimeError(f"no common sinks in {mode} {corner}")
    return max(abs(second[sink] - first[sink]) for sink in common), len(common)


def routed_nets(path):
    """Wiring of every net in a DEF, with TAPER marks left out, and its clock nets."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS")
    if start < 0 or end < 0:
        raise RuntimeError(f"no NETS section in {path}")
    wiring, clocks = {}, set()
    for block in text[start:end].split(";\n"):
        found = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not found:
            continue
        name = found.group(1).replace("\\", "")
        routed = block.find("+ ROUTED")
        wiring[name] = " ".join(block[routed:].replace(" TAPER", "").split()) if routed >= 0 else ""
        if "+ USE CLOCK" in block:
            clocks.add(name)
    return wiring, clocks


def rewired(folder):
    """Nets whose wiring differs between the frozen check's start and final DEF."""
    start, _ = routed_nets(os.path.join(folder, "frozen", "start.def"))
    final, clocks = routed_nets(os.path.join(folder, "frozen", "final.def"))
    changed = [name for name in set(start) | set(final) if start.get(name) != final.get(name)]
    return len(changed), sum(1 for name in changed if name in clocks)


def text(value, scale=1.0, digits=1):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value * scale:.{digits}f}"
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off folder of the base top")
    parser.add_argument("--after", required=True, help="sign-off folder of the ECO's top")
    arguments = parser.parse_args()

    try:
        reports = [json.load(open(os.path.join(folder, "report.json")))
                   for folder in (arguments.before, arguments.after)]
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                for check, key in (("setup", "max"), ("hold", "min")):
                    figure = f"{check}_slack_{mode}_{corner}_ns"
                    rows.append((f"{check} {mode} {corner}, worst (ps)",
                                 *[text(report["figures"].get(figure), 1000) for report in reports]))
                    ports = [port_slacks(folder, mode, corner)[key] for folder in (arguments.before, arguments.after)]
                    rows.append((f"{check} {mode} {corner}, scan_out (ps)", *[text(value, 1000) for value in ports]))
        for corner in CORNERS:
            change, sinks = arrival_change(arguments.before, arguments.after, "func", corner)
            rows.append((f"clock arrival func {corner}, largest change over {sinks} sinks (ps)",
                         "-", text(change, 1000, 2)))
        nets, clocks = rewired(arguments.after)
        rows.append(("nets with other wiring in the DEF, tapers aside", "-", str(nets)))
        rows.append(("  of them clock nets", "-", str(clocks)))
        for figure in FIGURES:
            rows.append((figure, *[text(report["figures"].get(figure), 1, 3) for report in reports]))
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f"ERROR  {error}")
        return 2

    width = max(len(row[0]) for row in rows)
    print(f"{'Figure':{width}s}  {'before':>12s}  {'after':>12s}")
    for name, before, after in rows:
        print(f"{name:{width}s}  {before:>12s}  {after:>12s}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
