import re
import struct
import sys
import zlib

import numpy as np

guide_file, report_file, def_file, png_file = sys.argv[1:5]
lef_files = sys.argv[5:]

# Global-route cell and track pitches of sky130hd
GCELL = 6.9
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
SCALE = 3

with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
columns = int(np.ceil(die[2] / GCELL))
rows = int(np.ceil(die[3] / GCELL))

# Demand: each net's guide segment on a layer takes one track in every global-route cell that it crosses.
# Single-cell guides only reach pins and are left out, since they take no track across the cell.
demand = np.zeros((rows, columns))
capacity = np.zeros((rows, columns))
for layer, pitch in PITCH.items():
    capacity += GCELL / pitch
guides = 0
with open(guide_file) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 5 or words[4] not in PITCH:
            continue
        x1, y1, x2, y2 = (int(value) / units for value in words[:4])
        # Guides lie on the cell grid, so their edges round to whole cells
        c1, c2 = round(x1 / GCELL), min(round(x2 / GCELL), columns)
        r1, r2 = round(y1 / GCELL), min(round(y2 / GCELL), rows)
        if (r2 - r1) * (c2 - c1) < 2:
            continue
        demand[r1:r2, c1:c2] += 1.0
        guides += 1
if guides == 0:
    sys.exit(f"{guide_file}: no route guides on met1 to met4")
ratio = demand / capacity

# Macro outlines from the DEF's placed blocks and their LEF sizes
sizes = {}
for lef in lef_files:
    with open(lef) as handle:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S):
            sizes[name] = (float(width), float(height))
macros = []
for master, x, y, orientation in re.findall(r"- \S+ (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text):
    if master in sizes:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))

# Overflowing cells named by the router's congestion report
overflows = []
with open(report_file) as handle:
    for match in re.finditer(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", handle.read(), re.S):
        overflows.append([float(value) for value in match.groups()])

# Colours run from blue (empty) through green and yellow to red (every track taken); cells over the router's
# adjusted capacity are magenta, macros grey
level = np.clip(ratio, 0.0, 1.0)
image = np.zeros((rows, columns, 3))
image[..., 0] = np.clip(2.0 * level, 0.0, 1.0)
image[..., 1] = np.clip(2.0 - 2.0 * level, 0.0, 1.0) * np.clip(3.0 * level, 0.0, 1.0)
image[..., 2] = np.clip(1.0 - 3.0 * level, 0.0, 1.0) * 0.8
for x, y, width, height in macros:
    c1, c2 = int(x / GCELL), int((x + width) / GCELL)
    r1, r2 = int(y / GCELL), int((y + height) / GCELL)
    image[r1:r2, c1:c2] = 0.5 * image[r1:r2, c1:c2] + 0.25
for _, _, x1, y1, x2, y2 in overflows:
    image[int(y1 / GCELL):int(np.ceil(y2 / GCELL)), int(x1 / GCELL):int(np.ceil(x2 / GCELL))] = (1.0, 0.0, 1.0)
pixels = (np.repeat(np.repeat(image[::-1], SCALE, axis=0), SCALE, axis=1) * 255).astype(np.uint8)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


height, width = pixels.shape[:2]
raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    handle.write(chunk(b"IEND", b""))

free = ratio[capacity > 0]
print(f"{png_file}: {columns} x {rows} cells of {GCELL} um, {guides} guides")
print(f"guide demand over track capacity: mean {free.mean():.2f}, 99th percentile {np.percentile(free, 99):.2f}, largest {free.max():.2f}")
print(f"cells over adjusted capacity in the router's report: {len(overflows)}")
