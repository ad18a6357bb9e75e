#!/usr/bin/env python3
"""Router marker map"""

import argparse
import math
import os
import re
import sys
from collections import Counter

import numpy

import picture

# Match the lines of a marker, old indents and bracket spacing included
NUMBER = r"\s*(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*"
PATTERNS = {
    "type": re.compile(r"\s*violation type: (\S.*)"),
    "sources": re.compile(r"\s*srcs:(?: .*)?"),
    "note": re.compile(r"\s*(?:comment|congestion information): .*"),
    "box": re.compile(rf"\s*bbox = \({NUMBER},{NUMBER}\) - \({NUMBER},{NUMBER}\) on Layer (\S+)"),
}
FOLLOWS = {"box": ("type",), "type": ("sources",), "sources": ("note", "box"), "note": ("box",)}

# The router keeps at most this many markers of one type in its report, the default
# limit of an odb marker category, so a type at exactly this count has been cut short.
REPORT_LIMIT = 10000

# Give each metal from M1 to M7 a panel, so that a clean layer shows as clean
METALS = [f"M{n}" for n in range(1, 8)]

# Set the band width in um and the colour ramp of the heat map
BAND = 20.0
HEAT = numpy.array([(255, 225, 110), (250, 150, 40), (215, 40, 30), (110, 0, 50)], dtype=float)


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"markers: cannot read {path}: {error}")
    markers = []
    previous = "box"
    for number, text in enumerate(lines, 1):
        if not text and previous == "box":
            continue
        kind = next((kind for kind, pattern in PATTERNS.items() if pattern.fullmatch(text)), None)
        if kind not in FOLLOWS[previous]:
            sys.exit(f"markers: {path} line {number} not understood: {text!r}")
        match = PATTERNS[kind].fullmatch(text)
        if kind == "type":
            violation = match[1].strip()
            start = number
        elif kind == "box":
            markers.append((violation, match[5], *(float(value) for value in match.groups()[:4])))
        previous = kind
    if previous != "box":
        sys.exit(f"markers: {path} ends inside the marker on line {start}")
    return markers


def stack_order(layer):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", layer)
    return (int(match[2]), match[1] != "M", layer) if match else (1000, True, layer)


def heat(fraction):
    position = fraction * (len(HEAT) - 1)
    low = min(int(position), len(HEAT) - 2)
    return tuple(int(value) for value in HEAT[low] + (HEAT[low + 1] - HEAT[low]) * (position - low))


def draw_map(outline, shapes, width, counts, top, bin_size):
    image, scale = picture.render(outline, shapes, width)
    height = image.shape[0]
    layout = 255 - (255 - image.astype(float)) * 0.3
    image = layout.copy()
    for i, j in zip(*numpy.nonzero(counts)):
        box = (i * bin_size, j * bin_size, (i + 1) * bin_size, (j + 1) * bin_size)
        picture.draw(image, scale, height, box, heat(counts[i, j] / top))
    return (0.8 * image + 0.2 * layout).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser(description="Map detailed-router markers")
    parser.add_argument("report")
    parser.add_argument("prefix")
    parser.add_argument("--boxes")
    parser.add_argument("--bin", type=float, default=10.0)
    args = parser.parse_args()

    # Read the markers and the layout
    markers = read_report(args.report)
    print(f"markers: read {len(markers)} markers from {args.report}")
    violations = numpy.array([marker[0] for marker in markers], dtype=object)
    layers = numpy.array([marker[1] for marker in markers], dtype=object)
    corners = numpy.array([marker[2:] for marker in markers], dtype=float).reshape(-1, 4)
    outline, shapes = picture.read_boxes(args.boxes) if args.boxes else ([], [])
    extent_x = max([args.bin, *outline[0::2], *corners[:, 2]])
    extent_y = max([args.bin, *outline[1::2], *corners[:, 3]])
    if not outline:
        outline = [0, 0, extent_x, 0, extent_x, extent_y, 0, extent_y]

    # Bin the marker centres
    centre_x = (corners[:, 0] + corners[:, 2]) / 2
    centre_y = (corners[:, 1] + corners[:, 3]) / 2
    columns = math.ceil(extent_x / args.bin)
    rows = math.ceil(extent_y / args.bin)
    column = numpy.clip((centre_x // args.bin).astype(int), 0, columns - 1)
    row = numpy.clip((centre_y // args.bin).astype(int), 0, rows - 1)
    counts = numpy.zeros((columns, rows), dtype=int)
    numpy.add.at(counts, (column, row), 1)
    print(f"markers: binned into {columns} x {rows} bins of {args.bin:g} um")

    # Count by type and layer
    lines = [f"{args.report}: {len(markers)} markers", ""]
    by_type = Counter(violations.tolist())
    by_layer = Counter(layers.tolist())
    layer_names = sorted(by_layer, key=stack_order)
    pairs = Counter(zip(violations.tolist(), layers.tolist()))
    width = max([len("type"), *(len(name) for name in by_type)])
    header = "".join(f"{name:>7}" for name in layer_names)
    lines.append(f"{'type':<{width}}{header}{'total':>8}")
    for name, total in by_type.most_common():
        cells = "".join(f"{pairs[name, layer]:>7}" for layer in layer_names)
        lines.append(f"{name:<{width}}{cells}{total:>8}")
    cells = "".join(f"{by_layer[layer]:>7}" for layer in layer_names)
    lines.append(f"{'total':<{width}}{cells}{len(markers):>8}")
    for name, total in by_type.items():
        if total == REPORT_LIMIT:
            lines.append(f"note: {name} is at the report's limit of {REPORT_LIMIT} markers")

    # List the densest bins
    lines += ["", f"densest {args.bin:g} um bins"]
    lines.append(f"{'x um':>13} {'y um':>13} {'markers':>8}  top type, top layer")
    order = numpy.argsort(counts, axis=None, kind="stable")[::-1][:15]
    for i, j in zip(*numpy.unravel_index(order, counts.shape)):
        if counts[i, j] == 0:
            break
        inside = (column == i) & (row == j)
        violation, violation_count = Counter(violations[inside].tolist()).most_common(1)[0]
        layer, layer_count = Counter(layers[inside].tolist()).most_common(1)[0]
        span_x = f"{i * args.bin:g}-{(i + 1) * args.bin:g}"
        span_y = f"{j * args.bin:g}-{(j + 1) * args.bin:g}"
        lines.append(f"{span_x:>13} {span_y:>13} {counts[i, j]:>8}  "
                     f"{violation} ({violation_count}), {layer} ({layer_count})")

    # Count by band, rows listed north first to match the layout
    strips = (("horizontal", "y", centre_y, extent_y, -1), ("vertical", "x", centre_x, extent_x, 1))
    for title, axis, centres, extent, step in strips:
        size = math.ceil(extent / BAND)
        band = numpy.clip((centres // BAND).astype(int), 0, size - 1)
        tally = numpy.bincount(band, minlength=size)
        lines += ["", f"{title} bands of {BAND:g} um ({axis})"]
        for k in range(size)[::step]:
            bar = "#" * round(40 * tally[k] / max(tally.max(), 1))
            span = f"{k * BAND:g}-{(k + 1) * BAND:g}"
            lines.append(f"{span:>11} {tally[k]:>7}  {bar}".rstrip())

    # Write the summary
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    os.makedirs(os.path.dirname(os.path.abspath(args.prefix)), exist_ok=True)
    with open(f"{args.prefix}.txt", "w") as handle:
        handle.write(text)
    print(f"markers: wrote {args.prefix}.txt")

    # Draw the density map over the layout
    top = max(counts.max(), 1)
    image = draw_map(outline, shapes, 800, counts, top, args.bin)
    picture.write_png(f"{args.prefix}.png", image)
    print(f"markers: wrote {args.prefix}.png ({image.shape[1]} x {image.shape[0]}), "
          f"yellow 1 to dark red {top} markers per bin")

    # Draw one panel per layer on a shared colour scale
    panels = sorted(set(METALS) | set(by_layer), key=stack_order)
    tiles = []
    for layer in panels:
        layer_counts = numpy.zeros_like(counts)
        chosen = layers == layer
        numpy.add.at(layer_counts, (column[chosen], row[chosen]), 1)
        tiles.append(draw_map(outline, shapes, 200, layer_counts, top, args.bin))
    tiles += [numpy.full_like(tiles[0], 255)] * (-len(tiles) % 4)
    sheet = numpy.vstack([numpy.hstack(tiles[k:k + 4]) for k in range(0, len(tiles), 4)])
    picture.write_png(f"{args.prefix}_layers.png", sheet)
    print(f"markers: wrote {args.prefix}_layers.png ({sheet.shape[1]} x {sheet.shape[0]}), "
          f"panels {' '.join(panels)} in rows of 4")


if __name__ == "__main__":
    main()
