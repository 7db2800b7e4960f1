# ----------------------------------------------------------------------
# layout_image.py    PNG of a placed DEF, cells coloured by module
# ----------------------------------------------------------------------

import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

# ----------------------------------------------------------------------
# Cell sizes and placement
# ----------------------------------------------------------------------
sizes = {}
for path in arguments.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
cells = []
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    module = name.replace("\\", "").split("/")[0] if "/" in name else "top"
    cells.append((module, int(x) / units, int(y) / units, width, height))

pins = []
pin_section = re.search(r"PINS \d+ ;(.*?)END PINS", text, re.S).group(1)
for block in re.split(r"\n\s*-\s+", pin_section)[1:]:
    if re.search(r"USE (POWER|GROUND)", block):
        continue
    shape = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if shape and place:
        x, y = int(place.group(1)), int(place.group(2))
        pins.append([(x + int(value)) / units if index % 2 == 0 else (y + int(value)) / units
                     for index, value in enumerate(shape.groups())])

# ----------------------------------------------------------------------
# Raster
# ----------------------------------------------------------------------
palette = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
           (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (127, 127, 127)]
modules = sorted({cell[0] for cell in cells}, key=lambda module: (module == "top", module))
colours = {module: palette[index % len(palette)] for index, module in enumerate(modules)}
colours["top"] = (190, 190, 190)

scale = arguments.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
width = arguments.width + 1
pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    left = max(0, int((x0 - die[0]) * scale))
    right = min(width - 1, max(left, int((x1 - die[0]) * scale)))
    bottom = max(0, int((y0 - die[1]) * scale))
    top = min(height - 1, max(bottom, int((y1 - die[1]) * scale)))
    for row in range(bottom, top + 1):
        line = pixels[height - 1 - row]
        line[3 * left:3 * (right + 1)] = bytes(colour) * (right - left + 1)


for module, x, y, cell_width, cell_height in cells:
    fill(x, y, x + cell_width, y + cell_height, colours[module])
for x0, y0, x1, y1 in pins:
    fill(min(x0, x1) - 0.1, min(y0, y1) - 0.1, max(x0, x1) + 0.1, max(y0, y1) + 0.1, (0, 0, 0))
fill(die[0], die[1], die[2], die[1] + 0.05, (0, 0, 0))
fill(die[0], die[3] - 0.05, die[2], die[3], (0, 0, 0))
fill(die[0], die[1], die[0] + 0.05, die[3], (0, 0, 0))
fill(die[2] - 0.05, die[1], die[2], die[3], (0, 0, 0))

raw = b"".join(b"\x00" + bytes(line) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(arguments.image, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))

for module in modules:
    print(f"{module:16s} #{colours[module][0]:02x}{colours[module][1]:02x}{colours[module][2]:02x}")
