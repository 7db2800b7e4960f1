#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py    Sign-off power by class, module and clock cell
# ----------------------------------------------------------------------
"""Tables of one level's sign-off power, from a signoff run folder
(report.json and power/instances.tsv)."""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

CLASSES = ["clock", "sequential", "combinational", "macro", "pad"]
PARTS = ["internal", "switching", "leakage"]

# Clock network cells by instance name
CLOCK_KINDS = [
    ("clock gates", re.compile(r"(^|/)u_icg$")),
    ("delay cells", re.compile(r"(^|/)(delaybuf_\d+|clk_balance_\d+_\d+|clk_\w*pad_\d+)")),
    ("dummy loads", re.compile(r"(^|/)clkload\d+$")),
    ("buffers", re.compile(r"(^|/)(clkbuf_\w+|clk_\w+)$")),
]
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def cell_kind(cell):
    base = re.sub(r"_ASAP7_\w+$", "", cell)
    return re.sub(r"x\w*$", "", base)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="signoff output folder of one level")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels in the module table")
    parser.add_argument("--top", type=int, default=12, help="rows of the module table")
    arguments = parser.parse_args()

    run = pathlib.Path(arguments.run)
    try:
        report = json.loads((run / "report.json").read_text())
        rows = list(csv.DictReader(open(run / "power" / "instances.tsv"), delimiter="\t"))
    except (OSError, ValueError) as error:
        sys.exit("power_breakdown: %s" % error)
    figures = report.get("figures", {})
    missing = [name for name in ["power_mw"] + ["%s_power_mw" % item for item in CLASSES + PARTS]
               if name not in figures]
    if missing or not rows:
        sys.exit("power_breakdown: %s has no %s" % (run, ", ".join(missing) or "instance rows"))

    # Classes
    total = figures["power_mw"]
    print("%s power %.3f mW at the workload (%s)" % (report.get("name", run.name), total, run))
    print()
    print("%-16s %9s %7s" % ("class", "mW", "share"))
    for name in CLASSES + PARTS:
        value = figures["%s_power_mw" % name]
        print("%-16s %9.3f %6.1f%%" % (name, value, 100.0 * value / total))
    instance_sum = sum(float(row["total_w"]) for row in rows) * 1e3
    print("%-16s %9.3f %6.1f%%  (sum of power/instances.tsv)" % ("instances", instance_sum,
                                                                100.0 * instance_sum / total))
    macros = sum(float(row["total_w"]) for row in rows if re.match(r"fakeram", row["cell"])) * 1e3
    if figures["macro_power_mw"] > 0:
        blocks = figures["macro_power_mw"] - macros
        print("%-16s %9.3f %6.1f%%  (SRAM macros from their Liberty)" % ("  SRAM cells", macros, 100.0 * macros / total))
        print("%-16s %9.3f %6.1f%%  (blocks' own runs and macro_mw)" % ("  blocks, added", blocks,
                                                                       100.0 * blocks / total))
    print()

    # Modules
    modules = collections.defaultdict(float)
    counts = collections.Counter()
    for row in rows:
        if FILL.match(row["cell"]):
            continue
        parts = row["instance"].split("/")[:-1]
        if parts and re.match(r"(clkbuf|clkload|delaybuf)", parts[0]):
            parts = []
        key = "/".join(parts[:arguments.depth]) or "(own cells)"
        key = re.sub(r"\[\d+\]", "[*]", key)
        modules[key] += float(row["total_w"]) * 1e3
        counts[key] += 1
    print("%-40s %7s %9s %7s" % ("module", "cells", "mW", "share"))
    ranked = sorted(modules.items(), key=lambda item: -item[1])
    for name, value in ranked[:arguments.top]:
        print("%-40s %7d %9.3f %6.1f%%" % (name, counts[name], value, 100.0 * value / total))
    rest = ranked[arguments.top:]
    if rest:
        value = sum(item[1] for item in rest)
        print("%-40s %7d %9.3f %6.1f%%" % ("%d others" % len(rest), sum(counts[item[0]] for item in rest),
                                           value, 100.0 * value / total))
    print()

    # Clock network cells
    kinds = collections.defaultdict(float)
    kind_counts = collections.Counter()
    for row in rows:
        for kind, pattern in CLOCK_KINDS:
            if pattern.search(row["instance"]):
                kinds[kind] += float(row["total_w"]) * 1e3
                kind_counts[kind] += 1
                break
    print("%-16s %7s %9s %7s" % ("clock cells", "count", "mW", "share"))
    for kind, _ in CLOCK_KINDS:
        print("%-16s %7d %9.3f %6.1f%%" % (kind, kind_counts[kind], kinds[kind], 100.0 * kinds[kind] / total))
    print()

    # Cell kinds
    cells = collections.defaultdict(float)
    cell_counts = collections.Counter()
    for row in rows:
        if FILL.match(row["cell"]):
            continue
        kind = cell_kind(row["cell"])
        cells[kind] += float(row["total_w"]) * 1e3
        cell_counts[kind] += 1
    print("%-16s %7s %9s %7s" % ("cell kind", "count", "mW", "share"))
    for kind, value in sorted(cells.items(), key=lambda item: -item[1])[:arguments.top]:
        print("%-16s %7d %9.3f %6.1f%%" % (kind, cell_counts[kind], value, 100.0 * value / total))


if __name__ == "__main__":
    main()
