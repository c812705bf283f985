#!/usr/bin/env python3
# ---------------------------------------------------------------------
# picture.py
# Draws a placed level as a PNG
# ---------------------------------------------------------------------

import struct
import sys
import zlib

COLORS = {
    "die": (255, 255, 255),
    "core": (244, 244, 244),
    "band": (214, 236, 214),
    "block": (120, 150, 210),
    "tap": (150, 150, 150),
    "cell": (90, 90, 90),
    "flop": (200, 60, 40),
}
LONGER_SIDE = 2400


def main():
    boxes_file, png_file = sys.argv[1], sys.argv[2]
    boxes = []
    with open(boxes_file) as source:
        for line in source:
            kind, *numbers = line.split()
            boxes.append((kind, *map(float, numbers)))
    die = next(box for box in boxes if box[0] == "die")
    width_um, height_um = die[3] - die[1], die[4] - die[2]
    scale = LONGER_SIDE / max(width_um, height_um)
    width, height = max(int(width_um * scale), 1), max(int(height_um * scale), 1)
    pixels = [bytearray(COLORS["die"] * width) for _ in range(height)]

    # Bands are drawn under everything, then blocks, then cells.
    order = ["core", "band", "block", "tap", "cell", "flop"]
    for kind in order:
        for box in boxes:
            if box[0] != kind:
                continue
            x0 = max(int((box[1] - die[1]) * scale), 0)
            x1 = min(max(int((box[3] - die[1]) * scale), x0 + 1), width)
            y0 = max(int((die[4] - box[4]) * scale), 0)
            y1 = min(max(int((die[4] - box[2]) * scale), y0 + 1), height)
            color = bytes(COLORS[kind])
            for row in range(y0, y1):
                pixels[row][3 * x0:3 * x1] = color * (x1 - x0)

    # Frames keep abutting blocks apart.
    frame = bytes((40, 60, 120))
    for box in boxes:
        if box[0] != "block":
            continue
        x0 = max(int((box[1] - die[1]) * scale), 0)
        x1 = min(max(int((box[3] - die[1]) * scale), x0 + 1), width) - 1
        y0 = max(int((die[4] - box[4]) * scale), 0)
        y1 = min(max(int((die[4] - box[2]) * scale), y0 + 1), height) - 1
        for row in (y0, y1):
            pixels[row][3 * x0:3 * (x1 + 1)] = frame * (x1 + 1 - x0)
        for row in range(y0, y1 + 1):
            pixels[row][3 * x0:3 * x0 + 3] = frame
            pixels[row][3 * x1:3 * x1 + 3] = frame

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    with open(png_file, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
