#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# Draws dumped layout boxes as a PNG
# ============================================================================

# Usage: layout_picture.py BOXES PNG WIDTH. Colours: flops blue, clock gates
# red, buffers green, other logic grey, macros outlined brown, pins orange.

import struct
import sys
import zlib

COLOURS = {
    "logic": (170, 170, 170),
    "buf": (60, 170, 60),
    "flop": (60, 90, 220),
    "gate": (230, 30, 30),
    "tap": (200, 200, 200),
    "macro": (120, 60, 20),
    "pin": (240, 150, 0),
}
ORDER = ["tap", "logic", "buf", "flop", "gate", "macro", "pin"]


def main():
    source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    boxes = [line.split() for line in open(source)]
    die = [int(value) for value in boxes[0][1:]]
    scale = width / (die[2] - die[0])
    height = max(1, int((die[3] - die[1]) * scale))
    image = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, outline=False):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, max(left, int((x1 - die[0]) * scale)))
        bottom = max(0, int((y0 - die[1]) * scale))
        top = min(height - 1, max(bottom, int((y1 - die[1]) * scale)))
        for y in range(bottom, top + 1):
            row = image[height - 1 - y]
            if outline and y not in (bottom, top):
                row[left] = colour
                row[right] = colour
            else:
                for x in range(left, right + 1):
                    row[x] = colour

    for kind in ORDER:
        for box in boxes[1:]:
            if box[0] != kind:
                continue
            x0, y0, x1, y1 = map(int, box[1:])
            if kind == "macro":
                fill(x0, y0, x1, y1, (235, 225, 210))
                fill(x0, y0, x1, y1, COLOURS[kind], True)
            else:
                fill(x0, y0, x1, y1, COLOURS[kind])
    fill(die[0], die[1], die[2], die[3], (0, 0, 0), True)

    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(target, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
