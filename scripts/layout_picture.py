# ============================================================================
# layout_picture.py  PNG of macro outlines and standard-cell density
# ============================================================================

import struct
import sys
import zlib

boxes_path, png_path = sys.argv[1], sys.argv[2]
width = 700

# Outlines
cells, macros = [], []
with open(boxes_path) as handle:
    for line in handle:
        kind, *values = line.split()
        box = [int(value) for value in values]
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append(box)
        else:
            cells.append(box)

scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1

# Cell area per pixel
density = [[0.0] * width for _ in range(height)]
for x0, y0, x1, y1 in cells:
    column = min(width - 1, int(((x0 + x1) / 2 - die[0]) * scale))
    row = min(height - 1, int(((y0 + y1) / 2 - die[1]) * scale))
    density[row][column] += (x1 - x0) * (y1 - y0) * scale * scale

pixels = [[(16, 16, 24)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        level = min(1.0, density[row][column])
        if level > 0:
            pixels[row][column] = (int(40 + 215 * level), int(90 + 120 * level), int(60 * level))

for x0, y0, x1, y1 in macros:
    for row in range(int((y0 - die[1]) * scale), min(height, int((y1 - die[1]) * scale) + 1)):
        for column in range(int((x0 - die[0]) * scale), min(width, int((x1 - die[0]) * scale) + 1)):
            edge = row in (int((y0 - die[1]) * scale), int((y1 - die[1]) * scale)) or \
                column in (int((x0 - die[0]) * scale), int((x1 - die[0]) * scale))
            pixels[row][column] = (220, 220, 230) if edge else (110, 60, 80)

# PNG, north up
raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel)
               for row in reversed(range(height)))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

with open(png_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
