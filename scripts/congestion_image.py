import re
import struct
import sys
import zlib

import numpy as np


def fail(message):
    sys.exit(f"congestion_image: {message}")


if len(sys.argv) < 5:
    fail("usage: congestion_image.py REPORT DEF OUT.png WIDTH LEF...")
report, def_file, png, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
lef_files = sys.argv[5:]

# REPORT
header = re.compile(r"^x0_um y0_um x1_um y1_um((?: \S+)+)$")
total = re.compile(r"^total \S+ demand \d+ capacity \d+ usage [\d.]+% worst [\d.]+ at \(.+\) \(.+\), "
                   r"\d+ gcells above 100%$")
summary = re.compile(r"^congestion map: (\d+) gcells, worst (\S+) ([\d.]+) at \(([-\d.]+), ([-\d.]+)\), "
                     r"(\d+) gcells above 100%$")
load = re.compile(r"^(\d+)/(\d+)$")
layers = None
gcells = []
stated = None
for number, line in enumerate(open(report).read().splitlines(), 1):
    if layers is None:
        match = header.match(line)
        if not match:
            fail(f"{report} line {number} is not the heading of a congestion map: {line!r}")
        layers = match.group(1).split()
        continue
    if stated:
        fail(f"{report} line {number} follows the summary line: {line!r}")
    match = summary.match(line)
    if match:
        stated = match
        continue
    if total.match(line):
        continue
    words = line.split()
    try:
        if len(words) != 4 + len(layers):
            raise ValueError
        box = [float(word) for word in words[:4]]
        loads = [load.match(word).groups() for word in words[4:]]
    except (ValueError, AttributeError):
        fail(f"{report} line {number} cannot be read: {line!r}")
    ratio = max(int(demand) / max(int(capacity), 1) for demand, capacity in loads)
    gcells.append((box[0], box[1], box[2], box[3], ratio))
if not stated:
    fail(f"{report} has no summary line, so the map is not complete")
if int(stated.group(1)) != len(gcells):
    fail(f"{report} lists {len(gcells)} gcells and its summary {stated.group(1)}")
if sum(gcell[4] > 1.0 for gcell in gcells) != int(stated.group(6)):
    fail(f"{report}: the gcells above 100% do not add up to the summary's {stated.group(6)}")

# GCELL RASTER
lefts = np.unique([gcell[0] for gcell in gcells])
bottoms = np.unique([gcell[1] for gcell in gcells])
if len(lefts) * len(bottoms) != len(gcells):
    fail(f"{report}: {len(gcells)} gcells do not fill a grid of {len(lefts)} x {len(bottoms)}")
worst = np.zeros((len(bottoms), len(lefts)))
for x0, y0, x1, y1, ratio in gcells:
    worst[np.searchsorted(bottoms, y0), np.searchsorted(lefts, x0)] = ratio
extent = (max(gcell[2] for gcell in gcells), max(gcell[3] for gcell in gcells))

# MACRO SIZES
sizes = {}
blocks = set()
for lef in lef_files:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
            blocks.add(name)
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# DEF
text = open(def_file).read()
unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
if abs(extent[0] - die[2]) > 0.002 or abs(extent[1] - die[3]) > 0.002:
    fail(f"{report} ends at ({extent[0]}, {extent[1]}) and the die of {def_file} at ({die[2]}, {die[3]})")
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)")
macros = []
for match in pattern.finditer(components):
    name, master, x, y, orient = match.groups()
    if master not in blocks:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0 = (float(x) / unit - die[0]) * scale
    y0 = (float(y) / unit - die[1]) * scale
    macros.append((int(x0), int(height - (y0 + h * scale)), int(x0 + w * scale), int(height - y0)))

# COLOURS
# Ratios run from dark blue at 0 through green and yellow to red at 100%, and magenta marks a gcell above 110%.
stops = [0.0, 0.25, 0.5, 0.75, 1.0]
ramp = np.array([(10, 20, 90), (20, 90, 220), (30, 180, 80), (240, 220, 30), (220, 30, 20)], dtype=float)
over_colour = (230, 0, 230)
macro_colour = (175, 175, 175)


def colour(ratios):
    clipped = np.clip(ratios, 0.0, 1.0)
    rgb = np.stack([np.interp(clipped, stops, ramp[:, channel]) for channel in range(3)], axis=-1).astype(np.uint8)
    rgb[ratios > 1.1] = over_colour
    return rgb


# MAP
columns = np.searchsorted(lefts, die[0] + (np.arange(width) + 0.5) / scale, side="right") - 1
rows = np.searchsorted(bottoms, die[3] - (np.arange(height) + 0.5) / scale, side="right") - 1
image = colour(worst[np.clip(rows, 0, None)][:, np.clip(columns, 0, None)])
for left, top, right, bottom in macros:
    image[top:bottom, left:left + 2] = macro_colour
    image[top:bottom, right - 2:right] = macro_colour
    image[top:top + 2, left:right] = macro_colour
    image[bottom - 2:bottom, left:right] = macro_colour
image[:, [0, -1]] = 0
image[[0, -1], :] = 0

# LEGEND
# Digits are drawn from a 3 by 5 pixel font at twice its size, because no font library is installed.
glyphs = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "%": "101001010100101",
}
legend = np.full((34, width, 3), 255, dtype=np.uint8)
bar_left, bar_width, top_ratio = 10, min(400, width - 40), 1.2
legend[6:16, bar_left:bar_left + bar_width] = colour(np.linspace(0.0, top_ratio, bar_width))[None, :, :]
for ratio in (0.0, 0.5, 1.0, 1.1):
    x = bar_left + int(round(ratio / top_ratio * (bar_width - 1)))
    legend[16:20, x] = 0
    label = f"{round(ratio * 100)}" + ("%" if ratio == 1.1 else "")
    start = x - len(label) * 4 + 1
    for position, character in enumerate(label):
        bitmap = np.array([int(bit) for bit in glyphs[character]], dtype=bool).reshape(5, 3)
        pixels = np.kron(bitmap, np.ones((2, 2), dtype=bool))
        left = start + position * 8
        if left >= 0 and left + 6 <= width:
            legend[22:32, left:left + 6][pixels] = 0
image = np.concatenate([image, legend])

# PNG
rows_data = b"".join(b"\x00" + row.tobytes() for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, image.shape[0], 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows_data, 9)))
    out.write(chunk(b"IEND", b""))
print(f"congestion picture {png}: {width} x {image.shape[0]} pixels, {len(gcells)} gcells on {' '.join(layers)}, "
      f"{len(macros)} macros, worst {stated.group(2)} {stated.group(3)}, {stated.group(6)} gcells above 100%")
