#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ring_pins.py    Facing ring pin pairs of the routed top
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import FLOW_HOME, TILE_MASTER, Design, InputError, place_box, read_lef  # noqa: E402

RING_PIN = re.compile(r"^(fwd|ret|scan)_(in|out)\[(\d+)\]$")


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------


def placed_pin(design, instance, shape):
    part = design.components[instance]
    box = place_box(shape["box"], (part["x"], part["y"]), part["orient"], part["width"], part["height"])
    grain = 0.5 / design.units
    edges = {"west": box[0] <= part["x"] + grain, "east": box[2] >= part["x"] + part["width"] - grain,
             "south": box[1] <= part["y"] + grain, "north": box[3] >= part["y"] + part["height"] - grain}
    return {"box": box, "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2,
            "edge": [name for name, touched in edges.items() if touched]}


def facing(source, sink):
    # The edge of the source pin that looks towards the sink pin.
    if sink["x"] > source["x"] and "east" in source["edge"] and "west" in sink["edge"]:
        return "vertical"
    if sink["x"] < source["x"] and "west" in source["edge"] and "east" in sink["edge"]:
        return "vertical"
    if sink["y"] > source["y"] and "north" in source["edge"] and "south" in sink["edge"]:
        return "horizontal"
    if sink["y"] < source["y"] and "south" in source["edge"] and "north" in sink["edge"]:
        return "horizontal"
    return None


# ----------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------


def ring_pairs(design, tile_pins):
    tiles = {name for name, part in design.components.items() if part["master"] == TILE_MASTER}
    unplaced = sorted(name for name in tiles if design.components[name]["x"] is None)
    if unplaced:
        raise InputError(f"tile instances without placement: {', '.join(unplaced)}")

    pairs = []
    shared = 0
    for net, members in design.nets.items():
        ring = [(instance, pin) for instance, pin in members if instance in tiles and RING_PIN.match(pin)]
        outputs = [member for member in ring if RING_PIN.match(member[1]).group(2) == "out"]
        inputs = [member for member in ring if RING_PIN.match(member[1]).group(2) == "in"]
        if len(outputs) != 1 or not inputs:
            continue
        if len(members) != 1 + len(inputs):
            shared += 1
        source, out_pin = outputs[0]
        for sink, in_pin in inputs:
            for pin in (out_pin, in_pin):
                if pin not in tile_pins:
                    raise InputError(f"{pin} has no shape in the tile LEF")
            start = placed_pin(design, source, tile_pins[out_pin])
            end = placed_pin(design, sink, tile_pins[in_pin])
            direction = facing(start, end)
            if direction == "vertical":
                offset = end["y"] - start["y"]
                gap = abs(end["x"] - start["x"])
            elif direction == "horizontal":
                offset = end["x"] - start["x"]
                gap = abs(end["y"] - start["y"])
            else:
                offset = gap = None
            pairs.append({
                "net": net, "source": source, "out_pin": out_pin, "sink": sink, "in_pin": in_pin,
                "out_layer": tile_pins[out_pin]["layer"], "in_layer": tile_pins[in_pin]["layer"],
                "start": start, "end": end, "direction": direction,
                "offset": None if offset is None else round(offset * design.units) / design.units,
                "gap": gap,
            })
    return pairs, shared


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------


def pin_order(pair):
    bus, _, bit = RING_PIN.match(pair["out_pin"]).groups()
    return pair["source"], pair["sink"], ["fwd", "ret", "scan"].index(bus), int(bit)


def write_report(pairs, arguments, stream):
    header = (f"{'source':9s}{'pin':15s}{'sink':9s}{'pin':14s}{'layer':7s}"
              f"{'source x':>10s}{'source y':>10s}{'sink x':>10s}{'sink y':>10s}{'gap':>8s}{'offset':>9s}")
    print("Facing ring pin pairs of sd_top", file=stream)
    print(f"DEF  {arguments.def_file}", file=stream)
    print(f"LEF  {arguments.lef}", file=stream)
    print("Coordinates are pin centres in um, offsets along the facing edge.", file=stream)
    print("", file=stream)
    print(header, file=stream)
    for pair in sorted(pairs, key=pin_order):
        layer = pair["out_layer"] if pair["out_layer"] == pair["in_layer"] else f"{pair['out_layer']}/{pair['in_layer']}"
        gap = f"{pair['gap']:8.3f}" if pair["gap"] is not None else f"{'-':>8s}"
        offset = f"{pair['offset']:9.3f}" if pair["offset"] is not None else f"{'facing':>9s}"
        print(f"{pair['source']:9s}{pair['out_pin']:15s}{pair['sink']:9s}{pair['in_pin']:14s}{layer:7s}"
              f"{pair['start']['x']:10.3f}{pair['start']['y']:10.3f}{pair['end']['x']:10.3f}{pair['end']['y']:10.3f}"
              f"{gap}{offset}", file=stream)


def summary(pairs, shared, expected):
    links = {}
    for pair in pairs:
        key = f"{pair['source']} to {pair['sink']}"
        links[key] = links.get(key, 0) + 1
    offsets = [abs(pair["offset"]) for pair in pairs if pair["offset"] is not None]
    worst = max(pairs, key=lambda pair: abs(pair["offset"] or 0), default=None)
    lines = [(f"{key:26s}", f"{count} pairs") for key, count in sorted(links.items())]
    misses = {
        "offset": [pair for pair in pairs if pair["offset"]],
        "layer": [pair for pair in pairs if pair["out_layer"] != pair["in_layer"]],
        "facing": [pair for pair in pairs if pair["direction"] is None],
    }
    lines += [
        (f"{'pairs':26s}", f"{len(pairs)}" + (f" (expected {expected})" if expected is not None else "")),
        (f"{'largest offset':26s}", f"{max(offsets, default=0.0):.3f} um"
         + (f" at {worst['sink']} {worst['in_pin']}" if worst is not None and worst["offset"] else "")),
        (f"{'pairs with an offset':26s}", f"{len(misses['offset'])}"),
        (f"{'pairs on two layers':26s}", f"{len(misses['layer'])}"),
        (f"{'pairs not facing':26s}", f"{len(misses['facing'])}"),
        (f"{'nets with other pins':26s}", f"{shared}"),
    ]
    failed = any(misses.values()) or not pairs or (expected is not None and len(pairs) != expected)
    lines.append((f"{'result':26s}", "FAIL" if failed else "PASS"))
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--expect", type=int)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    try:
        for path in (arguments.def_file, arguments.lef):
            if not os.path.isfile(path):
                raise InputError(f"no file at {path}")
        lefs = glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")
        lefs += glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/fakeram*.lef") + [arguments.lef]
        sizes, pins = read_lef(lefs, pin_macros=(TILE_MASTER,))
        if not pins.get(TILE_MASTER):
            raise InputError(f"no LEF pins for {TILE_MASTER}")
        design = Design(arguments.def_file, sizes)
        pairs, shared = ring_pairs(design, pins[TILE_MASTER])
    except InputError as error:
        print(f"ERROR  {error}")
        sys.exit(2)

    lines, failed = summary(pairs, shared, arguments.expect)
    if arguments.out:
        with open(arguments.out, "w") as stream:
            write_report(pairs, arguments, stream)
            print("", file=stream)
            for name, value in lines:
                print(f"{name}{value}", file=stream)
    for name, value in lines:
        print(f"{name}{value}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
