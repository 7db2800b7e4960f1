#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py    Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
RING_BUSES = ("fwd", "ret", "scan")
ROW_HEIGHT = 0.27

# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def entries(body):
    return [entry for entry in re.split(r";\s*\n\s*-\s+", "\n" + body.strip().lstrip("-")) if entry.strip()]


class Design:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = [int(value) / self.units for value in box]

        self.rows = []
        for site, x, y, count, step in re.findall(
                r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units))

        self.components = {}
        for entry in entries(section(text, "COMPONENTS")):
            words = entry.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
            width, height = sizes.get(words[1], (0.0, 0.0))
            self.components[words[0]] = {
                "master": words[1],
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "width": height if place and place.group(4) in ("E", "W", "FE", "FW") else width,
                "height": width if place and place.group(4) in ("E", "W", "FE", "FW") else height,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else None,
            }

        self.pins = {}
        for entry in entries(section(text, "PINS")):
            name = entry.split()[0]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            use = re.search(r"\+ USE (\S+)", entry)
            if layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                box = [(x if index % 2 == 0 else y) + int(value) for index, value in enumerate(layer.groups()[1:])]
                box = [value / self.units for value in box]
            else:
                box = None
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "box": box,
                "x": (box[0] + box[2]) / 2 if box else None,
                "y": (box[1] + box[3]) / 2 if box else None,
                "use": use.group(1) if use else "SIGNAL",
            }

        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d) ", section(text, "SPECIALNETS")))
        self.nets = {}
        self.pin_of = {}
        for entry in entries(section(text, "NETS")):
            name = entry.split()[0]
            members = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            self.nets[name] = members
            for instance, pin in members:
                self.pin_of[(instance, pin)] = name

    def core(self):
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[0] + row[2] for row in self.rows)
        top = max(row[1] for row in self.rows)
        return left, bottom, right, top + ROW_HEIGHT


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
misses = []


def item(name, value, passed):
    print(f"{'ok  ' if passed else 'MISS'}  {name:34s} {value}")
    if not passed:
        misses.append(name)


def is_filler(master):
    return master.startswith(("FILLER", "DECAP"))


# ----------------------------------------------------------------------
# Tile checks
# ----------------------------------------------------------------------


def check_tile(design, config, arguments):
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(part["width"] * part["height"] for part in design.components.values()
                    if not is_filler(part["master"]))
    utilization = 100.0 * cell_area / core_area
    item("utilization (cells over core)", f"{utilization:.1f} % (target {arguments.utilization} +- {arguments.tolerance})",
         abs(utilization - arguments.utilization) <= arguments.tolerance)

    die = " ".join(f"{value:g}" for value in design.die)
    wanted = " ".join(f"{float(value):g}" for value in config.get("DIE_AREA", "").split())
    item("die outline as configured", f"{die} um", die == wanted)

    west, south, east, north = design.die
    wrong_side = []
    offsets = []
    layers = []
    for bus in RING_BUSES:
        for name, pin in design.pins.items():
            if not name.startswith(f"{bus}_in["):
                continue
            partner = design.pins.get(name.replace("_in[", "_out["))
            if pin["box"] is None or pin["box"][0] != west:
                wrong_side.append(name)
            if partner is None or partner["box"] is None or partner["box"][2] != east:
                wrong_side.append(name.replace("_in[", "_out["))
                continue
            offsets.append(abs(pin["y"] - partner["y"]))
            if pin["layer"] != partner["layer"]:
                layers.append(name)
    item("ring pins on west and east edges", f"{len(offsets)} pairs, {len(wrong_side)} misplaced", not wrong_side and offsets)
    item("ring pin offset difference", f"{max(offsets, default=0):.3f} um (limit 0)", max(offsets, default=1) == 0)
    item("ring pin pairs on one layer", f"{len(layers)} pairs differ", not layers)

    south_pins = ["clk", "rst_n", "scan_en", "test_mode"]
    stray = [name for name in south_pins if (design.pins.get(name, {}).get("box") or [0, None])[1] != south]
    item("clock and controls on south edge", ", ".join(stray) or "all four", not stray)
    centre = (west + east) / 2
    clock_x = design.pins.get("clk", {}).get("x") or 0.0
    item("clk at centre of south edge", f"{clock_x - centre:+.3f} um from centre", abs(clock_x - centre) <= 0.5)

    top_layer = config.get("MAX_ROUTING_LAYER", "")
    item("MAX_ROUTING_LAYER", top_layer or "unset", top_layer == arguments.top_layer)
    used = {pin["layer"] for pin in design.pins.values() if pin["layer"]} | design.special_layers
    highest = max(used, key=LAYERS.index)
    item("highest pin or supply layer", highest, LAYERS.index(highest) <= LAYERS.index(arguments.top_layer))
    supply_layers = {pin["layer"] for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")}
    item("supply pins", ", ".join(sorted(supply_layers)) or "none", supply_layers == {arguments.top_layer})

    check_scan(design, arguments.chains)


def check_scan(design, chains):
    plain = [name for name, part in design.components.items() if re.match(r"DFF|DHL|DLH", part["master"])]
    scan = {name for name, part in design.components.items() if part["master"].startswith("SDF")}
    item("every flop a scan flop", f"{len(scan)} scan, {len(plain)} plain", not plain and scan)

    loads = {}
    for net, members in design.nets.items():
        for instance, pin in members:
            if pin == "SI":
                loads.setdefault(net, []).append(instance)

    # Repair and port buffers may sit on a chain net, so a net stands for
    # every net that it reaches through buffers.
    def reached(net):
        found = [net]
        for current in found:
            for instance, pin in design.nets.get(current, []):
                master = design.components.get(instance, {}).get("master", "")
                if pin == "A" and master.startswith("BUF"):
                    output = design.pin_of.get((instance, "Y"))
                    if output is not None and output not in found:
                        found.append(output)
        return found

    stitched = set()
    lengths = []
    for chain in range(chains):
        net = design.pin_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        ending = None
        while net is not None:
            flops = [flop for reach in reached(net) for flop in loads.get(reach, [])]
            if not flops or flops[0] in stitched:
                break
            stitched.add(flops[0])
            length += 1
            net = design.pin_of.get((flops[0], "QN"))
        for reach in reached(net) if net is not None else []:
            for instance, pin in design.nets.get(reach, []):
                if pin == "D" and design.components.get(instance, {}).get("master", "").startswith("DLL"):
                    latch = design.pin_of.get((instance, "Q"))
                    if any(("PIN", f"scan_out[{chain}]") in design.nets.get(out, []) for out in reached(latch)):
                        ending = instance
        lengths.append(length)
        item(f"scan chain {chain}", f"{length} flops, lockup {ending or 'missing'}", length > 0 and ending)
    item("scan flops on a chain", f"{len(stitched)} of {len(scan)}", stitched == scan)
    if lengths:
        item("chain length spread", f"{min(lengths)} to {max(lengths)}", max(lengths) - min(lengths) <= 1)


# ----------------------------------------------------------------------
# Top checks
# ----------------------------------------------------------------------


def check_top(design, config, arguments):
    tiles = {name: part for name, part in design.components.items() if part["master"] == "sd_tile"}
    rams = {name: part for name, part in design.components.items() if part["master"].startswith("fakeram")}
    item("tile instances", f"{len(tiles)}", len(tiles) == 8)

    north = [f"u_tile{index}" for index in range(4)]
    south = [f"u_tile{index}" for index in range(4, 8)]
    for name in sorted(tiles):
        wanted = "N" if name in north else "S"
        item(f"{name} orientation", tiles[name]["orient"], tiles[name]["orient"] == wanted)
    for name, part in sorted(rams.items()):
        item(f"{name} orientation (pins east)", part["orient"], part["orient"] in ("FN", "MY"))

    for row, members in (("north", north), ("south", south)):
        placed = [tiles[name] for name in members if name in tiles]
        if len(placed) != 4:
            continue
        heights = {part["y"] for part in placed}
        item(f"{row} row on one baseline", ", ".join(f"{value:g}" for value in sorted(heights)), len(heights) == 1)
        placed.sort(key=lambda part: part["x"])
        for left, right in zip(placed, placed[1:]):
            gap = right["x"] - (left["x"] + left["width"])
            item(f"{row} row channel", f"{gap:.3f} um (limit {arguments.channel})", 0 <= gap <= arguments.channel)
        if row == "north":
            expected = sorted(members, key=lambda name: tiles[name]["x"]) == members
        else:
            expected = sorted(members, key=lambda name: -tiles[name]["x"]) == members
        item(f"{row} row ring order", " ".join(sorted(members, key=lambda name: tiles[name]["x"])), expected)

    if all(name in tiles for name in north + south):
        lower = max(tiles[name]["y"] + tiles[name]["height"] for name in south)
        upper = min(tiles[name]["y"] for name in north)
        item("channel between rows", f"{upper - lower:.3f} um (limit {arguments.channel})", 0 <= upper - lower <= arguments.channel)

    cells = [part for part in design.components.values()
             if part["master"] not in ("sd_tile",) and not part["master"].startswith("fakeram") and not is_filler(part["master"])]
    for name, part in sorted(list(rams.items()) + list(tiles.items())):
        left, bottom = part["x"] - arguments.keepout, part["y"] - arguments.keepout
        right, top = part["x"] + part["width"] + arguments.keepout, part["y"] + part["height"] + arguments.keepout
        intruders = sum(1 for cell in cells if cell["x"] is not None and
                        cell["x"] < right and cell["x"] + cell["width"] > left and
                        cell["y"] < top and cell["y"] + cell["height"] > bottom and
                        not cell["master"].startswith("TAPCELL"))
        item(f"{name} keep-out {arguments.keepout} um", f"{intruders} cells inside", intruders == 0)

    if tiles:
        core = design.core()
        if "STRIP_WIDTH" in config:
            strip_edge = core[0] + float(config["STRIP_WIDTH"])
        else:
            strip_edge = min(part["x"] for part in tiles.values()) - arguments.channel_strip
        strip_area = (strip_edge - core[0]) * (core[3] - core[1])
        own = sum(part["width"] * part["height"] for part in design.components.values()
                  if part["x"] is not None and part["x"] < strip_edge and part["master"] != "sd_tile"
                  and not is_filler(part["master"]))
        utilization = 100.0 * own / strip_area
        item("strip utilization", f"{utilization:.1f} % (target {arguments.utilization} +- {arguments.tolerance})",
             abs(utilization - arguments.utilization) <= arguments.tolerance)

    top_layer = config.get("MAX_ROUTING_LAYER", "")
    item("MAX_ROUTING_LAYER", top_layer or "unset", top_layer == arguments.top_layer)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["tile", "top"])
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--utilization", type=float)
parser.add_argument("--tolerance", type=float, default=4.0)
parser.add_argument("--top-layer")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--channel", type=float, default=10.0)
parser.add_argument("--channel-strip", type=float, default=5.0)
parser.add_argument("--keepout", type=float, default=1.0)
arguments = parser.parse_args()

if arguments.utilization is None:
    arguments.utilization = 58.0 if arguments.level == "tile" else 52.0
if arguments.top_layer is None:
    arguments.top_layer = "M6" if arguments.level == "tile" else "M7"

lefs = glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")
lefs += glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/fakeram*.lef") + arguments.lef
design = Design(arguments.def_file, read_lef_sizes(lefs))
config = read_config(arguments.config)

if arguments.level == "tile":
    check_tile(design, config, arguments)
else:
    check_top(design, config, arguments)

print(f"{len(misses)} misses" if misses else "all items met")
sys.exit(1 if misses else 0)
