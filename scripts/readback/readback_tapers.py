#!/usr/bin/env python3
# ----------------------------------------------------------------------
# readback_tapers.py    Router read-back violations against clock tapers
# ----------------------------------------------------------------------
# The clock nets carry the tree's non-default rule, and the base's router
# tapers them to the default rule at their pins (TAPER in the DEF). This
# sorts the violations that the router reads in the routed base by what
# lies next to them: a tapered shape of a net they name, only untapered
# shapes of such a net, or neither.

import argparse
import re
import sys

NEAR_DBU = 60
VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"),
              "VIA45": ("M4", "M5"), "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7")}


def rule_nets(def_path):
    """Shapes of every net with a non-default rule: layers, taper flag and box."""
    text = open(def_path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS")
    if start < 0 or end < 0:
        raise RuntimeError(f"no NETS section in {def_path}")
    nets = {}
    for block in text[start:end].split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        routed = block.find("+ ROUTED")
        if not name or "NONDEFAULTRULE" not in block or routed < 0:
            continue
        shapes = []
        for piece in re.split(r"\bNEW\b", block[routed + len("+ ROUTED"):]):
            found = re.match(r"\s*(\S+)(\s+TAPER)?\s+\(\s*(\d+)\s+(\d+)\s*\)(?:\s+\(\s*(\S+)\s+(\S+)\s*\))?", piece)
            if not found:
                continue
            layer, taper = found.group(1), bool(found.group(2))
            x1, y1 = int(found.group(3)), int(found.group(4))
            x2 = x1 if found.group(5) in (None, "*") else int(found.group(5))
            y2 = y1 if found.group(6) in (None, "*") else int(found.group(6))
            via = re.search(r"\)\s+(VIA\d\d)", piece)
            layers = VIA_LAYERS.get(via.group(1), (layer,)) if via else (layer,)
            shapes.append((layers, taper, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        nets[name.group(1).replace("\\", "")] = shapes
    return nets


def violations(report_path):
    """Layer, box in database units and named nets of each violation."""
    found = []
    for entry in open(report_path).read().split("violation type: ")[1:]:
        box = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\) on Layer (\S+)", entry)
        sources = re.search(r"srcs: (.*)", entry)
        if not box or not sources:
            raise RuntimeError(f"unparsed violation in {report_path}: {entry.splitlines()[0]}")
        corners = [int(round(float(value) * 1000)) for value in box.groups()[:4]]
        nets = [item.split(":", 1)[1].replace("\\", "") for item in sources.group(1).split() if item.startswith("net:")]
        found.append((box.group(5), corners, nets))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed base")
    parser.add_argument("--violations", required=True, help="router's violation report")
    arguments = parser.parse_args()

    try:
        nets = rule_nets(arguments.def_path)
        entries = violations(arguments.violations)
    except (OSError, RuntimeError) as error:
        print(f"FAIL  readback_tapers: {error}")
        return 1
    if not entries:
        print("FAIL  readback_tapers: the report lists no violation")
        return 1

    counts = {"tapered": 0, "untapered only": 0, "no rule net": 0}
    for layer, (x1, y1, x2, y2), named in entries:
        kind = "no rule net"
        for net in named:
            for layers, taper, left, bottom, right, top in nets.get(net, []):
                if layer not in layers:
                    continue
                if left - NEAR_DBU <= x2 and right + NEAR_DBU >= x1 and bottom - NEAR_DBU <= y2 and top + NEAR_DBU >= y1:
                    if taper:
                        kind = "tapered"
                    elif kind == "no rule net":
                        kind = "untapered only"
        counts[kind] += 1

    shapes = sum(len(shapes) for shapes in nets.values())
    tapered = sum(1 for shapes in nets.values() for shape in shapes if shape[1])
    print(f"rule nets {len(nets)}, shapes {shapes}, tapered {tapered}")
    print(f"violations {len(entries)}: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
