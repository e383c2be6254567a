#!/usr/bin/env python3
"""Pictures of the counters ECO from the boxes that picture.tcl writes.

    picture.py BOXES OUT_PREFIX

OUT_PREFIX.png shows the whole top, OUT_PREFIX_south.png the south end of
the spine (x 50 to 100 um, y 0 to 45 um). New logic cells are red, new
buffers orange, start cells grey and the banks blue. Exits 1 when the box
file is missing, has no die line, or has no new cell.
"""
import struct
import sys
import zlib

import numpy

COLOURS = {
    "cell": (170, 170, 170),
    "macro": (150, 175, 215),
    "new_buffer": (255, 150, 0),
    "new_logic": (220, 0, 0),
}


def read_boxes(path):
    die = None
    boxes = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"picture.py: {path}:{number}: cannot read '{line.strip()}'")
            kind = fields[0]
            box = tuple(float(value) for value in fields[1:])
            if kind == "die":
                die = box
            elif kind in COLOURS:
                boxes.append((kind, box))
            else:
                sys.exit(f"picture.py: {path}:{number}: unknown kind {kind}")
    if die is None:
        sys.exit(f"picture.py: no die in {path}")
    if not any(kind.startswith("new") for kind, _ in boxes):
        sys.exit(f"picture.py: no new cell in {path}")
    return die, boxes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw(boxes, window, scale, path):
    x0, y0, x1, y1 = window
    width = int((x1 - x0) * scale)
    height = int((y1 - y0) * scale)
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    # New cells last, so that they stay visible
    order = ["macro", "cell", "new_buffer", "new_logic"]
    for kind in order:
        for box_kind, (bx0, by0, bx1, by1) in boxes:
            if box_kind != kind or bx1 < x0 or bx0 > x1 or by1 < y0 or by0 > y1:
                continue
            left = max(0, int((bx0 - x0) * scale))
            right = min(width, max(left + 1, int((bx1 - x0) * scale)))
            top = max(0, int((y1 - by1) * scale))
            bottom = min(height, max(top + 1, int((y1 - by0) * scale)))
            if kind.startswith("new") and scale < 4:
                # Too small to see at the scale of the whole top
                left, right = max(0, left - 1), min(width, right + 1)
                top, bottom = max(0, top - 1), min(height, bottom + 1)
            image[top:bottom, left:right] = COLOURS[kind]
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(path, image)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    die, boxes = read_boxes(sys.argv[1])
    draw(boxes, die, 700 / (die[3] - die[1]), sys.argv[2] + ".png")
    draw(boxes, (50.0, 0.0, 100.0, 45.0), 14, sys.argv[2] + "_south.png")


if __name__ == "__main__":
    main()
