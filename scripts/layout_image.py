"""Placement picture of the final DEF for the README: standard cells coloured by unit, macros in grey, spare
cells in black with a black square round each spare cluster. With --used and the metal-only stage's edit
report, the spares that the change took are drawn in red, and so is the square of each cluster they are in."""
import re
import struct
import sys
import zlib

import numpy as np

def_file, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_files = sys.argv[4:]
used = set()
if lef_files[:1] == ["--used"]:
    report, lef_files = lef_files[1], lef_files[2:]
    lines = open(report).read().splitlines()
    if not any(line.startswith("label ") for line in lines):
        sys.exit(f"layout_image: {report} is not an edit report of the metal-only stage")
    for line in lines[lines.index(next(line for line in lines if line.startswith("label "))) + 1:]:
        words = line.split()
        if not words:
            break
        used.add(words[1].replace("\\", ""))
    if not used:
        sys.exit(f"layout_image: {report} names no spare")

# CELL SIZES
sizes = {}
for lef in lef_files:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# UNITS AND COLOURS
groups = [
    (r"^u_lane0[./]", (230, 80, 60)),
    (r"^u_lane1[./]", (240, 160, 40)),
    (r"^u_lane2[./]", (90, 170, 70)),
    (r"^u_lane3[./]", (60, 140, 210)),
    (r"^u_beam_adder[./]", (150, 60, 170)),
    (r"^u_tracker[./]u_channelizer", (120, 200, 200)),
    (r"^u_tracker[./]u_correlator", (200, 120, 170)),
    (r"^u_tracker[./]u_fit", (170, 150, 100)),
    (r"^u_tracker", (200, 200, 120)),
    (r"^(u_csr|u_ring_node|u_steer_table)", (110, 110, 200)),
]
other = (205, 205, 205)
spare_colour = (0, 0, 0)
used_colour = (230, 0, 0)
spare_pattern = re.compile(r"^spare_(.+?)_[a-z0-9]+_\d+$")
macro_colour = (90, 90, 90)

# DEF
text = open(def_file).read()
unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
image = np.full((height, width, 3), 255, dtype=np.uint8)
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)")
macros = []
clusters = {}
taken = set()
for match in pattern.finditer(components):
    name, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith(("FILLER", "TAP", "DECAP")):
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0 = (float(x) / unit - die[0]) * scale
    y0 = (float(y) / unit - die[1]) * scale
    box = (int(x0), int(height - (y0 + h * scale)), max(int(x0 + w * scale), int(x0) + 1), int(height - y0))
    if master.startswith("fake"):
        macros.append(box)
        continue
    spare = spare_pattern.match(name)
    if spare:
        clusters.setdefault(spare.group(1), []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        colour = spare_colour
        if name.replace("\\", "") in used:
            colour = used_colour
            taken.add(spare.group(1))
    else:
        colour = next((c for expression, c in groups if re.search(expression, name.replace("\\", ""))), other)
    image[box[1]:box[3], box[0]:box[2]] = colour
for cluster, points in clusters.items():
    cx = int(sum(p[0] for p in points) / len(points))
    cy = int(sum(p[1] for p in points) / len(points))
    half = 8 if cluster in taken else 6
    colour = used_colour if cluster in taken else spare_colour
    left, right = max(cx - half, 0), min(cx + half, width - 1)
    top, bottom = max(cy - half, 0), min(cy + half, height - 1)
    image[top:bottom + 1, [left, right]] = colour
    image[[top, bottom], left:right + 1] = colour
    if cluster in taken:
        image[top + 1:bottom, [left + 1, right - 1]] = colour
        image[[top + 1, bottom - 1], left + 1:right] = colour
for left, top, right, bottom in macros:
    image[top:bottom, left:right] = macro_colour
    image[top:bottom, left:left + 1] = 0
    image[top:bottom, right - 1:right] = 0
    image[top:top + 1, left:right] = 0
    image[bottom - 1:bottom, left:right] = 0
image[:, [0, -1]] = 0
image[[0, -1], :] = 0

# PNG
rows = b"".join(b"\x00" + row.tobytes() for row in image)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
with open(png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
missing = used - {name.replace("\\", "") for name in re.findall(r"-\s+(spare_\S+)", components)}
if missing:
    sys.exit(f"layout_image: the DEF has no cell {sorted(missing)[0]} of the edit report")
print(f"placement picture {png}: {width} x {height} pixels, {len(macros)} macros, {len(clusters)} spare clusters, "
      f"{len(used)} spares of the change in {len(taken)} clusters")
