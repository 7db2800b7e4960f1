#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_own_checks.py    Layout target checks against broken layouts
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import math
import os
import re
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)

import check_floorplan  # noqa: E402

FLOW_HOME   = check_floorplan.FLOW_HOME
CHECKER     = os.path.join(SCRIPTS, "check_floorplan.py")
TILE_CONFIG = os.path.join(REPOSITORY, "flow/sd_tile/config.mk")
TOP_CONFIG  = os.path.join(REPOSITORY, "flow/sd_top/config.mk")
CI_TILE     = os.path.join(REPOSITORY, "build/sd_tile/ci/results/asap7/sd_tile/base/3_3_place_gp")
TARGETS = {
    "tile": ["utilization", "SLVT share", "ring pin offsets"],
    "top": ["utilization", "SLVT share", "channel widths", "ring pin offsets"],
}
SITE       = 0.054
ROW_HEIGHT = check_floorplan.ROW_HEIGHT


def platform_lef():
    paths = glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")
    paths += glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/fakeram*.lef")
    return check_floorplan.read_lef(paths)[0]


SIZES = platform_lef()


# ----------------------------------------------------------------------
# DEF edits
# ----------------------------------------------------------------------


def edit_components(text, change):
    # The change sees every component line and returns its replacement,
    # a list of lines, so it can drop a component or add some.
    head, rest = re.split(r"^(?=COMPONENTS \d+ ;)", text, maxsplit=1, flags=re.M)
    body, tail = re.split(r"^(?=END COMPONENTS)", rest, maxsplit=1, flags=re.M)
    lines = body.splitlines(keepends=True)
    changed = []
    for line in lines[1:]:
        changed += change(line)
    count = sum(1 for line in changed if re.match(r"\s*- ", line))
    return head + f"COMPONENTS {count} ;\n" + "".join(changed) + tail


def component_fields(line):
    return re.match(r"(\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$", line, re.S)


def move_components(text, names, dx, dy):
    def change(line):
        fields = component_fields(line)
        if fields and fields.group(2) in names:
            x, y = int(fields.group(4)) + dx, int(fields.group(5)) + dy
            return [f"{fields.group(1)}{x} {y}{fields.group(6)}"]
        return [line]
    return edit_components(text, change)


def component_masters(text):
    body = text.split("\nCOMPONENTS ", 1)[1].split("\nEND COMPONENTS", 1)[0]
    return re.findall(r"^\s*- \S+ (\S+) ", body, re.M)


def logic_masters(text):
    return [master for master in component_masters(text) if check_floorplan.cell_class(master) == "logic"]


def swap_to_slvt(text, share):
    logic = logic_masters(text)
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    needed = math.ceil(share * len(logic)) - slvt
    swapped = 0

    def change(line):
        nonlocal swapped
        fields = component_fields(line)
        if swapped < needed and fields and check_floorplan.cell_class(fields.group(3)) == "logic":
            master = fields.group(3)
            if master.endswith("_L") and master[:-2] + "_SL" in SIZES:
                swapped += 1
                return [line.replace(f" {master} ", f" {master[:-2]}_SL ", 1)]
        return [line]
    return edit_components(text, change)


def add_cells(text, master, count, origin):
    added = [f"    - selftest_cell_{index} {master} + PLACED ( {origin[0]} {origin[1]} ) N ;\n"
             for index in range(count)]
    pending = [added]

    def change(line):
        return [line] + (pending.pop() if pending and line.lstrip().startswith("- ") else [])
    return edit_components(text, change)


def drop_logic(text, fraction):
    dropping = int(fraction * len(logic_masters(text)))

    def change(line):
        nonlocal dropping
        fields = component_fields(line)
        if dropping > 0 and fields and check_floorplan.cell_class(fields.group(3)) == "logic":
            dropping -= 1
            return []
        return [line]
    return edit_components(text, change)


def edit_pin(text, pin, dy=0, layer=None):
    pattern = re.compile(rf"(^\s*- {re.escape(pin)} \+ NET [^;]*?\+ LAYER )(\S+)( [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)",
                         re.M)
    match = pattern.search(text)
    if match is None:
        raise SystemExit(f"FAIL  pin {pin} not found in the good DEF")
    replaced = f"{match.group(1)}{layer or match.group(2)}{match.group(3)}{int(match.group(4)) + dy}"
    return text[:match.start()] + replaced + text[match.end():]


def padding(text, core_area, bound):
    # Enough buffers to lift the counted area half a point past the bound
    counted = sum(SIZES[master][0] * SIZES[master][1] for master in component_masters(text)
                  if check_floorplan.cell_class(master) in ("logic", "tie", "sram"))
    master = "BUFx24_ASAP7_75t_L"
    needed = (bound + 0.5) / 100.0 * core_area - counted
    return master, max(1, math.ceil(needed / (SIZES[master][0] * SIZES[master][1])))


# ----------------------------------------------------------------------
# Synthetic top
# ----------------------------------------------------------------------
# CI places only the tile, so the top cases run on a small top that this
# script writes. Its outline follows the top configuration and its tile
# abstract carries the ring pins of the good tile DEF.


def write_tile_lef(tile_def, path):
    design = check_floorplan.Design(tile_def, SIZES)
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO sd_tile", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {width:g} BY {height:g} ;"]
    for name, pin in sorted(design.pins.items()):
        if pin["box"] is None or not re.match(r"(fwd|ret|scan)_(in|out)\[", name):
            continue
        box = " ".join(f"{value:g}" for value in pin["box"])
        direction = "INPUT" if "_in[" in name else "OUTPUT"
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    PORT", f"      LAYER {pin['layer']} ;",
                  f"        RECT {box} ;", "    END", f"  END {name}"]
    lines += ["END sd_tile", "END LIBRARY", ""]
    open(path, "w").write("\n".join(lines))
    return width, height


def write_top(tile_size, directory):
    settings = check_floorplan.read_config(TOP_CONFIG)
    strip = float(settings["STRIP_WIDTH"])
    column = float(settings["COLUMN_CHANNEL"])
    between = float(settings["ROW_CHANNEL"])
    turn = float(settings["TURN_WIDTH"])
    margin = float(settings["EDGE_MARGIN"])
    width, height = tile_size

    sites = round((strip + 4 * width + 3 * column + turn) / SITE)
    rows = round((2 * height + between) / ROW_HEIGHT)
    core = (margin, margin, margin + sites * SITE, margin + rows * ROW_HEIGHT)
    die = (0.0, 0.0, core[2] + margin, core[3] + margin)
    units = 1000

    def dbu(value):
        return round(value * units)

    components = []

    def place(name, master, x, y, orient="N", status="PLACED"):
        components.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")

    # Tiles
    for index in range(4):
        x = core[0] + strip + index * (width + column)
        place(f"u_tile{index}", "sd_tile", x, core[1] + height + between, status="FIXED")
        place(f"u_tile{7 - index}", "sd_tile", x, core[1], "S", "FIXED")

    # SRAM column
    y = core[3]
    ram_area = 0.0
    for name, master in (("u_vector_buffer/u_low/u_macro", "fakeram_256x64"),
                         ("u_vector_buffer/u_high/u_macro", "fakeram_256x64"),
                         ("u_factor_store/u_store/u_macro", "fakeram7_128x64"),
                         ("u_collector/u_reorder/u_macro", "fakeram_256x64")):
        ram_width, ram_height = SIZES[master]
        y = core[1] if "reorder" in name else y - ram_height
        place(name, master, core[0], y, "FN", "FIXED")
        y -= 1.08
        ram_area += ram_width * ram_height
    ram_width = SIZES["fakeram_256x64"][0]

    # Strip logic, about 15% SLVT, with taps, fill and decap that must not count
    pattern = ["SDFHx1_ASAP7_75t_L", "NAND2xp5_ASAP7_75t_L", "INVx1_ASAP7_75t_L", "AO21x1_ASAP7_75t_L",
               "XNOR2xp5_ASAP7_75t_L", "NAND2xp5_ASAP7_75t_SL", "OA21x2_ASAP7_75t_L"]
    strip_area = strip * (core[3] - core[1])
    wanted = check_floorplan.UTILIZATION["top"] / 100.0 * strip_area - ram_area
    pattern_area = sum(SIZES[master][0] * SIZES[master][1] for master in pattern)
    left = core[0] + ram_width + 2.0
    x, row = left, 0
    placed = 0.0
    count = 0
    while placed + pattern_area <= wanted:
        for master in pattern:
            place(f"u_strip/cell_{count}", master, x, core[1] + row * ROW_HEIGHT)
            x += SIZES[master][0]
            placed += SIZES[master][0] * SIZES[master][1]
            count += 1
            if x > core[0] + strip - 2.0:
                x, row = left, row + 1
    for index in range(0, rows, 2):
        place(f"PHY_EDGE_ROW_{index}_Left", "TAPCELL_ASAP7_75t_L", core[0] + ram_width + 1.0, core[1] + index * ROW_HEIGHT,
              status="FIXED")
        place(f"FILLER_{index}", "FILLER_ASAP7_75t_L", core[0] + strip - 1.0, core[1] + index * ROW_HEIGHT)
        place(f"DECAP_{index}", "DECAPx10_ASAP7_75t_L", core[0] + strip - 1.5, core[1] + index * ROW_HEIGHT)

    # Turn registers and hold buffers outside the strip
    turn_left = core[0] + strip + 4 * width + 3 * column
    for index in range(168):
        place(f"u_turn/beat_{index}", "DFFHQNx1_ASAP7_75t_L", turn_left + 1.0 + (index % 4) * 1.5,
              core[1] + height + between / 2 + (index // 4 - 21) * ROW_HEIGHT)
    for index in range(24):
        place(f"hold{index}", "BUFx2_ASAP7_75t_L", core[0] + strip + width + 1.0, core[1] + height + 1.0 + index * ROW_HEIGHT)

    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sd_top ;",
            f"UNITS DISTANCE MICRONS {units} ;",
            f"DIEAREA ( {dbu(die[0])} {dbu(die[1])} ) ( {dbu(die[2])} {dbu(die[3])} ) ;"]
    for index in range(rows):
        orient = "N" if index % 2 == 0 else "FS"
        text.append(f"ROW ROW_{index} asap7sc7p5t {dbu(core[0])} {dbu(core[1] + index * ROW_HEIGHT)} {orient} "
                    f"DO {sites} BY 1 STEP {dbu(SITE)} 0 ;")
    text += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    text += ["PINS 0 ;", "END PINS", "NETS 0 ;", "END NETS", "END DESIGN", ""]
    top_def = os.path.join(directory, "top_good.def")
    open(top_def, "w").write("\n".join(text))

    config = os.path.join(directory, "top_config.mk")
    open(config, "w").write(f"export STRIP_WIDTH = {strip}\nexport EDGE_MARGIN = {margin}\n"
                            "export MAX_ROUTING_LAYER = M7\n")
    return top_def, config, strip * (core[3] - core[1])


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------


def run(case):
    name, level, def_file, config, lefs, expected = case
    command = [sys.executable, CHECKER, level, "--def", def_file, "--config", config, "--targets-only"]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    status = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(ok|MISS)\s+(.*?)\s{2,}", line)
        if match:
            status[match.group(2)] = match.group(1)

    if expected is None:
        passed = result.returncode == 0 and all(status.get(target) == "ok" for target in TARGETS[level])
    elif expected == "input":
        passed = result.returncode == 2 and status.get("input") == "MISS"
    else:
        passed = result.returncode == 1 and status.get(expected) == "MISS"
    return name, passed, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", help="good tile layout, DEF or ODB")
    parser.add_argument("--top", help="good top DEF instead of the synthetic one")
    parser.add_argument("--top-lef", help="tile abstract that goes with --top")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "build/checks/selftest"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    directory = arguments.out
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)

    def path(name):
        return os.path.join(directory, name)

    # Good tile
    # CI writes the DEF of its placed tile in the floorplan check, and the
    # database serves when that check has not run.
    if arguments.tile is None:
        arguments.tile = CI_TILE + (".def" if os.path.isfile(CI_TILE + ".def") else ".odb")
    tile_def = arguments.tile
    if tile_def.endswith(".odb"):
        if not os.path.isfile(tile_def):
            raise SystemExit(f"FAIL  no tile database at {tile_def}")
        tile_def = path("tile_good.def")
        environment = dict(os.environ, ODB_FILE=arguments.tile, DEF_FILE=tile_def)
        subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit", f"{FLOW_HOME}/scripts/write_def.tcl"],
                       env=environment, check=True, capture_output=True)
    if not os.path.isfile(tile_def):
        raise SystemExit(f"FAIL  no tile DEF at {tile_def}")
    tile_text = open(tile_def).read()
    tile_settings = check_floorplan.read_config(TILE_CONFIG)
    core = [float(value) for value in tile_settings["CORE_AREA"].split()]
    tile_core_area = (core[2] - core[0]) * (core[3] - core[1])
    cases = [("tile as built", "tile", tile_def, TILE_CONFIG, [], None)]

    def tile_case(name, text, expected, config=TILE_CONFIG):
        file_name = path(f"tile_{name.replace(' ', '_')}.def")
        open(file_name, "w").write(text)
        cases.append((f"tile {name}", "tile", file_name, config, [], expected))

    # Tile cases
    tile_case("east ring pin moved", edit_pin(tile_text, "fwd_out[7]", dy=36), "ring pin offsets")
    tile_case("east ring pin on M5", edit_pin(tile_text, "ret_out[3]", layer="M5"), "ring pin offsets")
    tile_case("SLVT at 40 percent", swap_to_slvt(tile_text, 0.40), "SLVT share")
    tile_bound = check_floorplan.UTILIZATION["tile"] + check_floorplan.TOLERANCE
    master, count = padding(tile_text, tile_core_area, tile_bound)
    tile_case("cells added", add_cells(tile_text, master, count, (1080, 1080)), "utilization")
    tile_case("cells removed", drop_logic(tile_text, 0.25), "utilization")
    tile_case("COMPONENTS miscounted", re.sub(r"^COMPONENTS (\d+) ;",
                                               lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;",
                                               tile_text, count=1, flags=re.M), "input")
    middle = (tile_text.index("\nCOMPONENTS ") + tile_text.index("\nEND COMPONENTS")) // 2
    tile_case("cut short", tile_text[:middle], "input")
    tile_case("unknown master", re.sub(r"(^\s*- \S+ )INVx1_ASAP7_75t_L ", r"\1INVx1_NOSUCH ",
                                        tile_text, count=1, flags=re.M), "input")
    cases.append(("tile DEF missing", "tile", path("no_such.def"), TILE_CONFIG, [], "input"))

    # Good top
    if arguments.top:
        if arguments.top_lef is None:
            raise SystemExit("FAIL  --top needs --top-lef")
        top_def, top_config, top_lef = arguments.top, TOP_CONFIG, arguments.top_lef
        sizes = dict(SIZES, **check_floorplan.read_lef([top_lef])[0])
        core = check_floorplan.Design(top_def, sizes).core()
        strip_area = float(check_floorplan.read_config(TOP_CONFIG)["STRIP_WIDTH"]) * (core[3] - core[1])
    else:
        top_lef = path("sd_tile.lef")
        top_def, top_config, strip_area = write_top(write_tile_lef(tile_def, top_lef), directory)
    top_text = open(top_def).read()
    cases.append(("top as built", "top", top_def, top_config, [top_lef], None))

    def top_case(name, text, expected, config=None, lefs=None):
        file_name = path(f"top_{name.replace(' ', '_')}.def")
        open(file_name, "w").write(text)
        cases.append((f"top {name}", "top", file_name, config or top_config,
                      [top_lef] if lefs is None else lefs, expected))

    # Top cases
    top_case("u_tile3 moved east", move_components(top_text, {"u_tile3"}, 6000, 0), "channel widths")
    top_case("north row moved up", move_components(top_text, set(check_floorplan.NORTH_ROW), 0, 1080),
             "channel widths")
    top_case("u_tile1 one row up", move_components(top_text, {"u_tile1"}, 0, 270), "ring pin offsets")
    top_case("SLVT at 40 percent", swap_to_slvt(top_text, 0.40), "SLVT share")
    top_bound = check_floorplan.UTILIZATION["top"] + check_floorplan.TOLERANCE
    master, count = padding(top_text, strip_area, top_bound)
    top_case("cells added", add_cells(top_text, master, count, (30000, 60000)), "utilization")
    no_strip = path("top_config_no_strip.mk")
    open(no_strip, "w").write("".join(line for line in open(top_config) if "STRIP_WIDTH" not in line))
    top_case("no STRIP_WIDTH", top_text, "input", config=no_strip)
    top_case("no tile abstract", top_text, "input", lefs=[])

    # Run
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, passed, output in pool.map(run, cases):
            print(f"{'ok  ' if passed else 'FAIL'}  {name}")
            if not passed:
                failures += 1
                print("      " + output.strip().replace("\n", "\n      "))
    print(f"{len(cases) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
