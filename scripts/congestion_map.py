#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Picture of global-route congestion over an area
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

MARKER = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")
EXCESS = re.compile(r"congestion:(\d+)")
DIRECTION = re.compile(r"violation type: (\w+) congestion")


def read_markers(path):
    markers = []
    excess = 0
    direction = ""
    for line in Path(path).read_text().splitlines():
        found = DIRECTION.search(line)
        if found:
            direction = found.group(1).lower()
            excess = 0
            continue
        found = EXCESS.search(line)
        if found:
            excess = int(found.group(1))
            continue
        found = MARKER.search(line)
        if found:
            box = tuple(float(value) for value in found.groups())
            markers.append((direction, excess, box))
    return markers


def read_slices(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for match in re.finditer(r"- (u_slice_\d) lcf_slice \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", text):
        boxes.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Draw the gcell edges over capacity in an area.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-size", nargs=2, type=float, default=[126.36, 97.20])
    parser.add_argument("--area", nargs=4, type=float, required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = args.area
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    markers = read_markers(args.report)
    slices = read_slices(args.def_file)
    if not slices:
        print(f"congestion map: no slice in {args.def_file}")
        return 1

    # Grey slices, then horizontal excess in red and vertical in blue
    pixels = [[[24, 24, 24] for _ in range(width)] for _ in range(height)]

    def fill(box, colour, add=False):
        left = max(0, int((box[0] - x0) * args.scale))
        right = min(width, int((box[2] - x0) * args.scale) + 1)
        bottom = max(0, int((box[1] - y0) * args.scale))
        top = min(height, int((box[3] - y0) * args.scale) + 1)
        for row in range(bottom, top):
            for column in range(left, right):
                pixel = pixels[height - 1 - row][column]
                for channel in range(3):
                    pixel[channel] = min(255, pixel[channel] + colour[channel]) if add else colour[channel]

    for _, sx, sy in slices:
        fill((sx, sy, sx + args.slice_size[0], sy + args.slice_size[1]), [90, 90, 90])
    counted = 0
    for direction, excess, box in markers:
        if box[2] < x0 or box[0] > x1 or box[3] < y0 or box[1] > y1:
            continue
        counted += 1
        level = min(255, 60 + 25 * excess)
        fill(box, [level, 0, 0] if direction == "horizontal" else [0, 0, level], add=True)

    ppm = Path(args.out + ".ppm")
    with open(ppm, "wb") as stream:
        stream.write(f"P6 {width} {height} 255\n".encode())
        stream.write(bytes(value for row in pixels for pixel in row for value in pixel))
    subprocess.run(["convert", str(ppm), args.out + ".png"], check=True)
    ppm.unlink()
    print(f"congestion map: {counted} gcell edges over capacity in ({x0:.0f} {y0:.0f}) ({x1:.0f} {y1:.0f}), "
          f"picture {args.out}.png")
    return 0


if __name__ == "__main__":
    sys.exit(main())
