#!/usr/bin/env python3
"""Layout picture"""

import struct
import sys
import zlib

import numpy

COLORS = {
    "background": (255, 255, 255),
    "die": (236, 236, 228),
    "macro": (90, 90, 110),
    "cell": (150, 190, 220),
    "flop": (40, 110, 180),
    "slice": (200, 60, 40),
    "clock": (240, 170, 0),
    "pin": (0, 0, 0),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_boxes(path):
    shapes = []
    outline = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                outline = [float(value) for value in fields[1:]]
            else:
                shapes.append((fields[0], *(float(value) for value in fields[1:5])))
    return outline, shapes


def render(outline, shapes, width):
    die_width = max(outline[0::2])
    die_height = max(outline[1::2])
    scale = (width - 20) / die_width
    height = int(die_height * scale) + 20
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLORS["background"]

    # Fill the die as rectangles between consecutive vertex heights
    ys = sorted(set(outline[1::2]))
    points = list(zip(outline[0::2], outline[1::2]))
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(
            a[0] for a, b in zip(points, points[1:] + points[:1])
            if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            draw(image, scale, height, (left, low, right, high), COLORS["die"])

    # Draw cells, flops, slice flops and macros in that order
    for kind in ("cell", "clock", "flop", "slice", "macro", "pin"):
        for shape in shapes:
            if shape[0] == kind:
                draw(image, scale, height, shape[1:], COLORS[kind])
    return image, scale


def main(boxes_path, png_path, width):
    image, _ = render(*read_boxes(boxes_path), width)
    write_png(png_path, image)
    print(f"picture: wrote {png_path} ({width} x {image.shape[0]})")


def draw(image, scale, height, box, color):
    x0, y0, x1, y1 = box
    left = 10 + int(x0 * scale)
    right = max(left + 1, 10 + int(x1 * scale))
    top = height - 10 - max(int(y1 * scale), int(y0 * scale) + 1)
    bottom = height - 10 - int(y0 * scale)
    image[top:bottom, left:right] = color


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 800)
