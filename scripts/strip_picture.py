# ==============================================================================
# strip_picture.py : strip picture with partition contents
# ==============================================================================
# Run as: openroad -python -no_init -exit scripts/strip_picture.py [OUT.png]
import os
import struct
import sys
import zlib

import numpy as np
import odb

BUILD = "build"
PIXEL_UM = 0.8
OUTPUT = sys.argv[-1] if sys.argv[-1].endswith(".png") else "doc/layout.png"

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------
WHITE = (255, 255, 255)
MACRO = (216, 208, 176)
TOP_CELL = (224, 128, 48)
PARTITION_CELL = (64, 96, 176)
OUTLINE = (0, 0, 0)


# The latest stage that each level has reached
STAGES = ["final", "5_route", "5_groute", "4_cts", "3_place"]


def latest(level):
    for stage in STAGES:
        path = f"{BUILD}/{level}/{stage}.odb"
        if os.path.exists(path):
            print(f"strip_picture: {level} from {stage}")
            return path
    raise SystemExit(f"strip_picture: {level} has no placed database")


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def boxes(block, dx=0, dy=0):
    scale = block.getDbUnitsPerMicron()
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            continue
        box = instance.getBBox()
        yield (master.isBlock(), master.getName(),
               dx + box.xMin() / scale, dy + box.yMin() / scale,
               dx + box.xMax() / scale, dy + box.yMax() / scale)


# ------------------------------------------------------------------------------
# Collect
# ------------------------------------------------------------------------------
top = read_block(latest("tuba_sfg"))
scale = top.getDbUnitsPerMicron()
die = top.getDieArea()
width = int(die.xMax() / scale / PIXEL_UM) + 1
height = int(die.yMax() / scale / PIXEL_UM) + 1
cover = np.zeros((height, width))
colour = np.zeros((height, width, 3))
image = np.full((height, width, 3), WHITE, dtype=float)

partitions = {}
for name in ("tuba_gen", "tuba_interp"):
    partitions[name] = list(boxes(read_block(latest(name))))

outlines = []


def paint(x0, y0, x1, y1, rgb, solid):
    left, right = int(x0 / PIXEL_UM), max(int(x0 / PIXEL_UM) + 1, int(x1 / PIXEL_UM))
    bottom, upper = int(y0 / PIXEL_UM), max(int(y0 / PIXEL_UM) + 1, int(y1 / PIXEL_UM))
    rows = slice(height - upper, height - bottom)
    columns = slice(left, right)
    if solid:
        image[rows, columns] = rgb
    else:
        share = (x1 - x0) * (y1 - y0) / PIXEL_UM ** 2 / max(1, (right - left) * (upper - bottom))
        cover[rows, columns] += share
        colour[rows, columns] = rgb


for is_block, master, x0, y0, x1, y1 in boxes(top):
    if is_block and master in partitions:
        outlines.append((x0, y0, x1, y1))
        for inner_block, _, a0, b0, a1, b1 in partitions[master]:
            if inner_block:
                paint(x0 + a0, y0 + b0, x0 + a1, y0 + b1, MACRO, True)
            else:
                paint(x0 + a0, y0 + b0, x0 + a1, y0 + b1, PARTITION_CELL, False)
    else:
        paint(x0, y0, x1, y1, TOP_CELL, False)

# ------------------------------------------------------------------------------
# Draw
# ------------------------------------------------------------------------------
density = np.clip(cover * 1.6, 0.0, 1.0)[..., None]
image = image * (1 - density) + colour * density

for x0, y0, x1, y1 in outlines + [(0, 0, die.xMax() / scale, die.yMax() / scale)]:
    left, right = int(x0 / PIXEL_UM), min(width - 1, int(x1 / PIXEL_UM))
    bottom, upper = int(y0 / PIXEL_UM), min(height - 1, int(y1 / PIXEL_UM))
    image[height - 1 - upper, left:right + 1] = OUTLINE
    image[height - 1 - bottom, left:right + 1] = OUTLINE
    image[height - 1 - upper:height - bottom, left] = OUTLINE
    image[height - 1 - upper:height - bottom, right] = OUTLINE

pixels = image.astype(np.uint8)
raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(OUTPUT, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))

print(f"picture: {OUTPUT} {width} x {height} px, {len(outlines)} partitions")
