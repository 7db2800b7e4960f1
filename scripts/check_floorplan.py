#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py    Layout against floorplan, scan and area targets
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

FLOW_HOME   = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYERS      = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
RING_BUSES  = {"fwd": 112, "ret": 56, "scan": 8}
ROW_HEIGHT  = 0.27
TILE_MASTER = "sd_tile"
NORTH_ROW   = [f"u_tile{index}" for index in range(4)]
SOUTH_ROW   = [f"u_tile{index}" for index in range(4, 8)]

# Ring neighbours that face each other across a column channel. The
# turn registers sit between u_tile3 and u_tile4, so that pair is absent.
RING_NEIGHBOURS = [("u_tile0", "u_tile1"), ("u_tile1", "u_tile2"), ("u_tile2", "u_tile3"),
                   ("u_tile4", "u_tile5"), ("u_tile5", "u_tile6"), ("u_tile6", "u_tile7")]

UTILIZATION = {"tile": 58.0, "top": 52.0}
TOLERANCE   = 4.0
SLVT_LIMIT  = 35.0

# Clock tree and hold buffers
ADDED_BUFFER = re.compile(r"^(clkbuf_|clkload\d|delaybuf_|hold\d)")


class InputError(Exception):
    pass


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


def read_lef(paths, pin_macros=()):
    sizes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if name not in pin_macros:
                continue
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                if shape:
                    pins[name][pin] = {"layer": shape.group(1), "box": [float(value) for value in shape.groups()[1:]]}
    return sizes, pins


def section(text, name, required=True):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        if required:
            raise InputError(f"no complete {name} section")
        return []
    found = entries(match.group(2))
    if len(found) != int(match.group(1)):
        raise InputError(f"{name} declares {match.group(1)} entries and holds {len(found)}")
    return found


def entries(body):
    return [entry for entry in re.split(r";\s*\n\s*-\s+", "\n" + body.strip().lstrip("-")) if entry.strip()]


def orient_box(box, orient):
    # Pin shapes turn about the pin origin with the pin orientation.
    xl, yl, xh, yh = box
    corners = {
        "N": (xl, yl, xh, yh), "S": (-xh, -yh, -xl, -yl), "W": (-yh, xl, -yl, xh), "E": (yl, -xh, yh, -xl),
        "FN": (-xh, yl, -xl, yh), "FS": (xl, -yh, xh, -yl),
    }
    if orient not in corners:
        raise InputError(f"pin orientation {orient} is not handled")
    return corners[orient]


def place_box(box, origin, orient, width, height):
    # A macro pin in die coordinates, for a macro placed with its lower
    # left corner at the origin.
    xl, yl, xh, yh = box
    x, y = origin
    if orient == "N":
        return [x + xl, y + yl, x + xh, y + yh]
    if orient == "S":
        return [x + width - xh, y + height - yh, x + width - xl, y + height - yl]
    if orient == "FN":
        return [x + width - xh, y + yl, x + width - xl, y + yh]
    if orient == "FS":
        return [x + xl, y + height - yh, x + xh, y + height - yl]
    raise InputError(f"macro orientation {orient} is not handled")


class Design:
    def __init__(self, path, sizes):
        if not os.path.isfile(path):
            raise InputError(f"no DEF at {path}")
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if units is None or box is None:
            raise InputError(f"{path} has no units or no die area")
        self.units = float(units.group(1))
        self.die = [int(value) / self.units for value in box.groups()]

        self.rows = []
        for site, x, y, count, step in re.findall(
                r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units))
        if not self.rows:
            raise InputError(f"{path} has no rows")

        self.components = {}
        unknown = set()
        for entry in section(text, "COMPONENTS"):
            words = entry.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
            if words[1] not in sizes:
                unknown.add(words[1])
                continue
            width, height = sizes[words[1]]
            turned = place is not None and place.group(4) in ("E", "W", "FE", "FW")
            self.components[words[0]] = {
                "master": words[1],
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "width": height if turned else width,
                "height": width if turned else height,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else None,
            }
        if unknown:
            raise InputError(f"no LEF size for {len(unknown)} masters, for example {sorted(unknown)[0]}")

        self.pins = {}
        for entry in section(text, "PINS"):
            name = entry.split()[0]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            use = re.search(r"\+ USE (\S+)", entry)
            if layer and place:
                shape = orient_box([int(value) for value in layer.groups()[1:]], place.group(3))
                origin = (int(place.group(1)), int(place.group(2)))
                box = [(origin[index % 2] + value) / self.units for index, value in enumerate(shape)]
            else:
                box = None
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "box": box,
                "x": (box[0] + box[2]) / 2 if box else None,
                "y": (box[1] + box[3]) / 2 if box else None,
                "use": use.group(1) if use else "SIGNAL",
            }

        special = " ".join(section(text, "SPECIALNETS", required=False))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d) ", special))
        self.nets = {}
        self.pin_of = {}
        for entry in section(text, "NETS"):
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
# Cell classes
# ----------------------------------------------------------------------
# Fill, decap and tap cells are physical only and count towards neither
# figure. Tie cells count as area but stay out of the SLVT share, because
# they switch nothing.


def cell_class(master):
    if master == TILE_MASTER:
        return "tile"
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "logic"


def area(parts):
    return sum(part["width"] * part["height"] for part in parts)


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
misses = []


def item(name, value, passed):
    print(f"{'ok  ' if passed else 'MISS'}  {name:34s} {value}")
    if not passed:
        misses.append(name)


# ----------------------------------------------------------------------
# Targets of both levels
# ----------------------------------------------------------------------


def check_core(design, config):
    core = design.core()
    if "CORE_AREA" in config:
        wanted = [float(value) for value in config["CORE_AREA"].split()]
    elif "EDGE_MARGIN" in config:
        margin = float(config["EDGE_MARGIN"])
        wanted = [design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin]
    else:
        raise InputError("configuration gives neither CORE_AREA nor EDGE_MARGIN")
    if any(abs(found - value) > 0.5 / design.units for found, value in zip(core, wanted)):
        found = " ".join(f"{value:g}" for value in core)
        raise InputError(f"rows span {found} um, not the configured core")
    return core


def check_utilization(design, config, arguments):
    core = check_core(design, config)
    parts = design.components.values()
    if arguments.level == "tile":
        counted = [part for part in parts if cell_class(part["master"]) in ("logic", "tie")]
        width = core[2] - core[0]
        kinds = "standard cells over core"
    else:
        if "STRIP_WIDTH" not in config:
            raise InputError("configuration gives no STRIP_WIDTH")
        width = float(config["STRIP_WIDTH"])
        tiles = [part for part in parts if cell_class(part["master"]) == "tile"]
        if tiles and core[0] + width > min(part["x"] for part in tiles):
            raise InputError(f"strip of {width:g} um reaches into the tile array")
        counted = [part for part in parts if cell_class(part["master"]) in ("logic", "tie", "sram")]
        kinds = "top cells and SRAMs over strip core"
    if not counted:
        raise InputError("no cells to count")

    core_area = width * (core[3] - core[1])
    utilization = 100.0 * area(counted) / core_area
    added = [part for name, part in design.components.items()
             if ADDED_BUFFER.match(name) and cell_class(part["master"]) == "logic"]
    low = arguments.utilization - arguments.tolerance
    high = arguments.utilization + arguments.tolerance
    item("utilization", f"{utilization:.1f} % {kinds}, {area(counted):.0f} of {core_area:.0f} um2 "
         f"(bound {low:g} to {high:g} %, clock and hold buffers {100.0 * area(added) / core_area:.1f} points)",
         low <= utilization <= high)


def check_slvt(design):
    cells = [part for part in design.components.values() if cell_class(part["master"]) == "logic"]
    if not cells:
        raise InputError("no logic cells for the SLVT share")
    slvt = sum(1 for part in cells if part["master"].endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    item("SLVT share", f"{share:.1f} % of {len(cells)} cells without fill, decap, tap and tie "
         f"(limit {SLVT_LIMIT:g} %)", share <= SLVT_LIMIT)


def check_tile_ring_pins(design):
    west, south, east, north = design.die
    pairs = 0
    offset = 0.0
    layers = []
    stray = []
    for bus, width in RING_BUSES.items():
        for bit in range(width):
            pin = design.pins.get(f"{bus}_in[{bit}]")
            partner = design.pins.get(f"{bus}_out[{bit}]")
            if pin is None or partner is None or pin["box"] is None or partner["box"] is None:
                stray.append(f"{bus}[{bit}]")
                continue
            if pin["box"][0] != west or partner["box"][2] != east:
                stray.append(f"{bus}[{bit}]")
            pairs += 1
            offset = max(offset, abs(pin["y"] - partner["y"]))
            if pin["layer"] != partner["layer"]:
                layers.append(f"{bus}[{bit}]")
    wanted = sum(RING_BUSES.values())
    item("ring pin offsets", f"{offset:.4f} um over {pairs} of {wanted} pairs (limit 0), "
         f"{len(layers)} on another layer, {len(stray)} missing or off their edge",
         pairs == wanted and round(offset, 4) == 0 and not layers and not stray)


def check_top_ring_pins(design, tile_pins):
    facing = 0
    offset = 0.0
    layers = []
    missing = []
    for source, sink in RING_NEIGHBOURS:
        out_part = design.components.get(source)
        in_part = design.components.get(sink)
        if out_part is None or in_part is None or out_part["x"] is None or in_part["x"] is None:
            missing.append(f"{source} to {sink}")
            continue
        for bus, width in RING_BUSES.items():
            for bit in range(width):
                out_pin = tile_pins.get(f"{bus}_out[{bit}]")
                in_pin = tile_pins.get(f"{bus}_in[{bit}]")
                if out_pin is None or in_pin is None:
                    missing.append(f"{bus}[{bit}]")
                    continue
                out_box = place_box(out_pin["box"], (out_part["x"], out_part["y"]), out_part["orient"],
                                    out_part["width"], out_part["height"])
                in_box = place_box(in_pin["box"], (in_part["x"], in_part["y"]), in_part["orient"],
                                   in_part["width"], in_part["height"])
                facing += 1
                offset = max(offset, abs((out_box[1] + out_box[3]) / 2 - (in_box[1] + in_box[3]) / 2))
                if out_pin["layer"] != in_pin["layer"]:
                    layers.append(f"{sink} {bus}[{bit}]")
    wanted = len(RING_NEIGHBOURS) * sum(RING_BUSES.values())
    item("ring pin offsets", f"{offset:.4f} um over {facing} of {wanted} facing pairs (limit 0), "
         f"{len(layers)} on another layer, {len(set(missing))} missing",
         facing == wanted and round(offset, 4) == 0 and not layers and not missing)


def check_channels(design, arguments):
    tiles = {name: part for name, part in design.components.items() if part["master"] == TILE_MASTER}
    absent = [name for name in NORTH_ROW + SOUTH_ROW if name not in tiles or tiles[name]["x"] is None]
    if absent:
        item("channel widths", f"{', '.join(absent)} not placed", False)
        return

    vertical = []
    for members in (NORTH_ROW, SOUTH_ROW):
        placed = sorted((tiles[name] for name in members), key=lambda part: part["x"])
        vertical += [right["x"] - (left["x"] + left["width"]) for left, right in zip(placed, placed[1:])]
    lower = max(tiles[name]["y"] + tiles[name]["height"] for name in SOUTH_ROW)
    upper = min(tiles[name]["y"] for name in NORTH_ROW)
    between = upper - lower
    widths = vertical + [between]
    item("channel widths", f"{max(widths):.3f} um widest (limit {arguments.channel:g}), "
         f"columns {min(vertical):.3f} to {max(vertical):.3f}, between rows {between:.3f}",
         all(0 <= width <= arguments.channel for width in widths))


# ----------------------------------------------------------------------
# Tile checks
# ----------------------------------------------------------------------


def check_tile(design, config, arguments):
    check_utilization(design, config, arguments)
    check_slvt(design)
    check_tile_ring_pins(design)
    if arguments.targets_only:
        return

    die = " ".join(f"{value:g}" for value in design.die)
    wanted = " ".join(f"{float(value):g}" for value in config.get("DIE_AREA", "").split())
    item("die outline as configured", f"{die} um", die == wanted)

    west, south, east, north = design.die
    south_pins = ["clk", "rst_n", "scan_en", "test_mode"]
    stray = [name for name in south_pins if (design.pins.get(name, {}).get("box") or [0, None])[1] != south]
    item("clock and controls on south edge", ", ".join(stray) or "all four", not stray)
    centre = (west + east) / 2
    clock_x = design.pins.get("clk", {}).get("x")
    item("clk at centre of south edge", f"{clock_x - centre:+.3f} um from centre" if clock_x is not None else "no clk",
         clock_x is not None and abs(clock_x - centre) <= 0.5)

    top_layer = config.get("MAX_ROUTING_LAYER", "")
    item("MAX_ROUTING_LAYER", top_layer or "unset", top_layer == arguments.top_layer)
    used = {pin["layer"] for pin in design.pins.values() if pin["layer"]} | design.special_layers
    highest = max(used, key=LAYERS.index) if used else "none"
    item("highest pin or supply layer", highest, used and LAYERS.index(highest) <= LAYERS.index(arguments.top_layer))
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


def check_top(design, config, arguments, tile_pins):
    check_utilization(design, config, arguments)
    check_slvt(design)
    check_channels(design, arguments)
    check_top_ring_pins(design, tile_pins)
    if arguments.targets_only:
        return

    tiles = {name: part for name, part in design.components.items() if part["master"] == TILE_MASTER}
    rams = {name: part for name, part in design.components.items() if cell_class(part["master"]) == "sram"}
    item("tile instances", f"{len(tiles)}", len(tiles) == 8)

    for name in sorted(tiles):
        wanted = "N" if name in NORTH_ROW else "S"
        item(f"{name} orientation", tiles[name]["orient"], tiles[name]["orient"] == wanted)
    for name, part in sorted(rams.items()):
        item(f"{name} orientation (pins east)", part["orient"], part["orient"] in ("FN", "MY"))

    for row, members in (("north", NORTH_ROW), ("south", SOUTH_ROW)):
        placed = [tiles[name] for name in members if name in tiles]
        if len(placed) != 4:
            continue
        heights = {part["y"] for part in placed}
        item(f"{row} row on one baseline", ", ".join(f"{value:g}" for value in sorted(heights)), len(heights) == 1)
        if row == "north":
            expected = sorted(members, key=lambda name: tiles[name]["x"]) == members
        else:
            expected = sorted(members, key=lambda name: -tiles[name]["x"]) == members
        item(f"{row} row ring order", " ".join(sorted(members, key=lambda name: tiles[name]["x"])), expected)

    cells = [part for part in design.components.values() if cell_class(part["master"]) in ("logic", "tie")]
    for name, part in sorted(list(rams.items()) + list(tiles.items())):
        left, bottom = part["x"] - arguments.keepout, part["y"] - arguments.keepout
        right, top = part["x"] + part["width"] + arguments.keepout, part["y"] + part["height"] + arguments.keepout
        intruders = sum(1 for cell in cells if cell["x"] is not None and
                        cell["x"] < right and cell["x"] + cell["width"] > left and
                        cell["y"] < top and cell["y"] + cell["height"] > bottom)
        item(f"{name} keep-out {arguments.keepout} um", f"{intruders} cells inside", intruders == 0)

    top_layer = config.get("MAX_ROUTING_LAYER", "")
    item("MAX_ROUTING_LAYER", top_layer or "unset", top_layer == arguments.top_layer)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    parser.add_argument("--top-layer")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--keepout", type=float, default=1.0)
    parser.add_argument("--targets-only", action="store_true")
    arguments = parser.parse_args()

    if arguments.utilization is None:
        arguments.utilization = UTILIZATION[arguments.level]
    if arguments.top_layer is None:
        arguments.top_layer = "M6" if arguments.level == "tile" else "M7"

    try:
        lefs = glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")
        lefs += glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/fakeram*.lef") + arguments.lef
        for path in arguments.lef + [arguments.config]:
            if not os.path.isfile(path):
                raise InputError(f"no file at {path}")
        sizes, pins = read_lef(lefs, pin_macros=(TILE_MASTER,))
        config = read_config(arguments.config)
        design = Design(arguments.def_file, sizes)
        if arguments.level == "tile":
            check_tile(design, config, arguments)
        else:
            if not pins.get(TILE_MASTER):
                raise InputError(f"no LEF pins for {TILE_MASTER}")
            check_top(design, config, arguments, pins[TILE_MASTER])
    except InputError as error:
        print(f"MISS  {'input':34s} {error}")
        sys.exit(2)

    print(f"{len(misses)} misses" if misses else "all items met")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
