#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_map.py    Top pins by port, edge and layer
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import InputError, section  # noqa: E402


def edge_of(box, die):
    west, south, east, north = die
    grain = 1e-3
    sides = {"west": box[0] <= west + grain, "east": box[2] >= east - grain,
             "south": box[1] <= south + grain, "north": box[3] >= north - grain}
    touched = [name for name, hit in sides.items() if hit]
    if len(touched) != 1:
        raise InputError(f"pin box {box} touches {len(touched)} die edges")
    return touched[0]


def read_pins(path):
    if not os.path.isfile(path):
        raise InputError(f"no DEF at {path}")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if units is None or box is None:
        raise InputError(f"{path} has no units or no die area")
    scale = float(units.group(1))
    die = [int(value) / scale for value in box.groups()]

    pins = []
    for entry in section(text, "PINS"):
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if direction is None or layer is None or place is None:
            raise InputError(f"pin {name} has no direction, layer or placement")
        if place.group(3) != "N":
            raise InputError(f"pin {name} has orientation {place.group(3)}")
        x, y = int(place.group(1)), int(place.group(2))
        xl, yl, xh, yh = (int(value) for value in layer.groups()[1:])
        pin_box = [(x + xl) / scale, (y + yl) / scale, (x + xh) / scale, (y + yh) / scale]
        pins.append({"name": name, "direction": direction.group(1).lower(), "layer": layer.group(1),
                     "box": pin_box, "edge": edge_of(pin_box, die)})
    return die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        die, pins = read_pins(arguments.def_file)
    except InputError as error:
        print(f"ERROR  {error}")
        return 2

    # One row for each port, edge and layer
    groups = {}
    for pin in pins:
        port = re.sub(r"\[\d+\]$", "", pin["name"])
        key = (port, pin["direction"], pin["edge"], pin["layer"])
        along = (pin["box"][0] + pin["box"][2]) / 2 if pin["edge"] in ("north", "south") \
            else (pin["box"][1] + pin["box"][3]) / 2
        groups.setdefault(key, []).append(along)

    header = f"{'port':16s}{'dir':8s}{'bits':>5s}  {'edge':7s}{'layer':7s}{'from um':>10s}{'to um':>10s}"
    lines = [f"Pins of sd_top in {arguments.def_file}",
             f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. Positions are pin centres along the edge,",
             "x on the north and south edges, y on the west and east edges.", "", header]
    for (port, direction, edge, layer), positions in sorted(groups.items(), key=lambda item: (item[0][2], min(item[1]))):
        lines.append(f"{port:16s}{direction:8s}{len(positions):>5d}  {edge:7s}{layer:7s}"
                     f"{min(positions):10.3f}{max(positions):10.3f}")
    lines += ["", f"{len(pins)} pins"]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
