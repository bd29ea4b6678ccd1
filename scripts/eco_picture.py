#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# Picture of the cells and wires that an ECO changed
# ============================================================================

import argparse
import re
import subprocess


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(path):
    cells = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells[words[1]] = (words[2], int(match.group(1)) / 1000, int(match.group(2)) / 1000)
    return cells


def read_die(path):
    with open(path) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                numbers = [int(value) / 1000 for value in re.findall(r"-?\d+", line)]
                return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])
            if line.startswith("COMPONENTS"):
                break
    return None


def read_names(path):
    with open(path) as listing:
        return {line.strip().replace("\\", "") for line in listing if line.strip()}


# Routed wires of the named nets
def read_wires(path, names):
    wires = []
    inside = False
    statement = None
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith("NETS")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                statement = [] if words[1].replace("\\", "") in names else None
            if statement is not None:
                statement.extend(words)
                if words and words[-1].endswith(";"):
                    wires.extend(parse_wiring(statement))
                    statement = None
    return wires


def parse_wiring(words):
    wires = []
    layer = None
    points = []

    def flush():
        if layer and points:
            wires.append((layer, points))

    position = 0
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            flush()
            layer = words[position + 1]
            points = []
            position += 2
        elif word in ("+", ";"):
            flush()
            layer = None
            points = []
            position += 1
        elif layer and word == "VIRTUAL":
            flush()
            points = points[-1:]
            position += 1
        elif layer and word == "(":
            end = words.index(")", position)
            x, y = words[position + 1], words[position + 2]
            last = points[-1] if points else (0.0, 0.0)
            points.append((last[0] if x == "*" else int(x) / 1000, last[1] if y == "*" else int(y) / 1000))
            position = end + 1
        elif layer and word == "RECT":
            end = words.index(")", position)
            if points:
                left, bottom, right, top = (int(value) / 1000 for value in words[position + 2:end])
                x, y = points[-1]
                wires.append((layer, [(x + left, y + bottom), (x + right, y + top)], "rect"))
            position = end + 1
        else:
            position += 1
    flush()
    return wires


WIRE_COLOURS = {"M1": "#808000", "M2": "#009000", "M3": "#e07000", "M4": "#9000c0", "M5": "#0090b0"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, help="x0 y0 x1 y1 in um, else around the --spares")
    parser.add_argument("--margin", type=float, default=10.0, help="um around the --spares")
    parser.add_argument("--spares", help="spare cells that the ECO used, drawn red")
    parser.add_argument("--nets", help="nets whose routed wires are drawn")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.area is None and args.spares is None:
        parser.error("--area or --spares is needed")

    sizes = read_sizes(args.lef)
    old = read_cells(args.released)
    new = read_cells(args.revised)
    used = read_names(args.spares) if args.spares else set()
    missing = sorted(used - set(new))
    if missing:
        parser.error(f"spares not in {args.revised}: {' '.join(missing)}")

    # Window around the used spares, inside the die
    if args.area is None:
        corners = []
        for name in used:
            master, x, y = new[name]
            w, h = sizes.get(master, (0.0, 0.0))
            corners.extend([(x, y), (x + w, y + h)])
        if not corners:
            parser.error(f"{args.spares} names no spare")
        area = [min(x for x, _ in corners) - args.margin, min(y for _, y in corners) - args.margin,
                max(x for x, _ in corners) + args.margin, max(y for _, y in corners) + args.margin]
        die = read_die(args.revised)
        if die:
            area = [max(area[0], die[0]), max(area[1], die[1]), min(area[2], die[2]), min(area[3], die[3])]
        args.area = [round(value, 3) for value in area]
        print("window: {} {} {} {}".format(*args.area))
    x0, y0, x1, y1 = args.area
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)

    def box(cell, fill, stroke):
        master, x, y = cell
        w, h = sizes.get(master, (0.0, 0.0))
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            return None
        left = (x - x0) * args.scale
        right = (x + w - x0) * args.scale
        top = height - (y + h - y0) * args.scale
        bottom = height - (y - y0) * args.scale
        return f"fill {fill} stroke {stroke} rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"

    drawing = [f"viewbox 0 0 {width} {height}", "fill white rectangle 0,0 {} {}".format(width, height)]
    for name, cell in new.items():
        if name in old and not cell[0].startswith("FILLER") and not cell[0].startswith("TAPCELL"):
            shape = box(cell, "#c8c8c8", "#a0a0a0")
            if shape:
                drawing.append(shape)
    for name, cell in old.items():
        if name not in new and not cell[0].startswith("FILLER"):
            shape = box(cell, "#3060e0", "#1030a0")
            if shape:
                drawing.append(shape)
    for name, cell in new.items():
        if name not in old and not cell[0].startswith("FILLER"):
            shape = box(cell, "#e02020", "#800000")
            if shape:
                drawing.append(shape)

    # Routed wires of the touched nets
    if args.nets:
        wires = read_wires(args.revised, read_names(args.nets))
        if not wires:
            parser.error(f"no routed wire of the nets in {args.nets}")

        def point(x, y):
            return f"{(x - x0) * args.scale:.1f},{height - (y - y0) * args.scale:.1f}"

        for wire in wires:
            colour = WIRE_COLOURS.get(wire[0], "#404040")
            if len(wire) == 3:
                drawing.append(f"fill {colour} stroke {colour} rectangle {point(*wire[1][0])} {point(*wire[1][1])}")
            elif len(wire[1]) == 1:
                drawing.append(f"fill {colour} stroke none circle {point(*wire[1][0])} "
                               f"{point(wire[1][0][0] + 0.1, wire[1][0][1])}")
            else:
                path = " ".join(point(x, y) for x, y in wire[1])
                drawing.append(f"fill none stroke {colour} stroke-width 1.5 polyline {path}")

    # Spares, the used ones red and the others outlined blue
    if args.spares:
        for name, cell in new.items():
            if name.startswith("spare_") and name not in used:
                shape = box(cell, "none", "#2050e0")
                if shape:
                    drawing.append(shape.replace("rectangle", "stroke-width 1.5 rectangle"))
        for name in sorted(used):
            shape = box(new[name], "#e02020", "#e02020")
            if shape:
                drawing.append(shape.replace("rectangle", "stroke-width 3 rectangle"))

    mvg = args.out + ".mvg"
    with open(mvg, "w") as out:
        out.write("\n".join(drawing) + "\n")
    subprocess.run(["convert", "-size", f"{width}x{height}", f"mvg:{mvg}", "-colors", "16", args.out], check=True)


if __name__ == "__main__":
    main()
