#!/usr/bin/env python3
# ============================================================================
# spare_plan.py
# Spare group sites from reach over a placed DEF
# ============================================================================
"""Sites of the spare groups of one level, chosen so that every standard
cell lies within a radius of a site.

Cells are the placed standard cells of the DEF's own level whose LEF class
is CORE (taps, fill, blocks and memories are left out). Distances are
straight-line between centres. Candidate sites are the mean centres of the
cells in each square of a grid, so a site lies where cells already stand.
Sites are taken greedily, each time the one that reaches the most cells not
yet reached, until none is left.
"""

import argparse
import re
import sys

import numpy


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": "", "size": (0.0, 0.0)}
                elif macro and words[0] == "CLASS":
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return cells


def read_placed_cells(def_path, cells):
    units = 1000.0
    points = []
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    text = ""
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                text += line
                if not line.rstrip().endswith(";"):
                    continue
                statement, text = text, ""
                match = component.match(statement.replace("\n", " "))
                if not match or "PLACED" not in statement and "FIXED" not in statement:
                    continue
                name, master, x, y, orient = match.groups()
                lef = cells.get(master)
                if lef is None or lef["class"] != "CORE":
                    continue
                width, height = lef["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                points.append((int(x) / units + width / 2, int(y) / units + height / 2))
    return numpy.array(points)


def read_row_points(def_path, step):
    """Points every step um along every row of the DEF, where cells can stand."""
    units = 1000.0
    points = []
    row = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)")
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = row.match(line)
            if match:
                x, y, count, pitch = (int(value) for value in match.groups())
                length = count * pitch / units
                for offset in numpy.arange(step / 2, length, step):
                    points.append((x / units + offset, y / units))
            elif line.startswith("COMPONENTS"):
                break
    return numpy.array(points)


def plan(points, radius, grid):
    keys = numpy.floor(points / grid).astype(numpy.int64)
    _, inverse = numpy.unique(keys, axis=0, return_inverse=True)
    inverse = inverse.reshape(-1)
    count = inverse.max() + 1
    sums = numpy.zeros((count, 2))
    numpy.add.at(sums, inverse, points)
    candidates = sums / numpy.bincount(inverse)[:, None]

    # Reach of every candidate, in chunks to bound memory
    reach = []
    limit = radius * radius
    for start in range(0, len(candidates), 512):
        block = candidates[start:start + 512]
        distance = ((block[:, None, :] - points[None, :, :]) ** 2).sum(axis=2)
        reach.extend(numpy.nonzero(row <= limit)[0] for row in distance)

    open_cells = numpy.ones(len(points), dtype=bool)
    sites = []
    while open_cells.any():
        gains = numpy.array([open_cells[r].sum() for r in reach])
        best = int(gains.argmax())
        if gains[best] == 0:
            raise RuntimeError("cells left that no candidate reaches")
        sites.append(candidates[best])
        open_cells[reach[best]] = False
    return sorted(sites, key=lambda site: (round(site[1], 3), site[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--reach", type=float, required=True, help="reach that the check holds, in um")
    parser.add_argument("--margin", type=float, default=0.0, help="reach kept back for later moves, in um")
    parser.add_argument("--grid", type=float, default=2.0, help="candidate grid in um")
    parser.add_argument("--rows", action="store_true", help="reach every row as well, where later stages may put cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_lef_cells(args.lef)
    points = read_placed_cells(args.def_path, cells)
    if len(points) == 0:
        sys.exit("spare plan: no standard cells read from " + args.def_path)
    if args.rows:
        rows = read_row_points(args.def_path, args.grid)
        points = numpy.concatenate([points, rows[::2]])
    radius = args.reach - args.margin
    sites = plan(points, radius, args.grid)

    with open(args.out, "w") as out:
        out.write("# Spare group sites, written by scripts/spare_plan.py\n")
        out.write(f"# {len(points)} cells, reach {radius} um, {len(sites)} groups\n")
        for index, (x, y) in enumerate(sites):
            out.write(f"g{index:02d} {x:.3f} {y:.3f}\n")
    print(f"spare plan: {len(sites)} groups reach {len(points)} cells within {radius} um")


if __name__ == "__main__":
    main()
