#!/usr/bin/env python3
# ============================================================================
# spare_list.py
# Spare cells of a final DEF, for chip ECO work
# ============================================================================

import argparse
import re
import sys


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", help="spares that an ECO wired")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    used = set()
    if args.used:
        with open(args.used) as used_file:
            used = {line.strip() for line in used_file if line.strip()}

    units = 1000.0
    rows = []
    component = re.compile(r"^\s*-\s+(spare_(g\d+)_(\w+))\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(args.def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = component.match(line)
            if match:
                name, group, kind, master, x, y, orient = match.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                rows.append((group, kind, name, master, int(x) / units + width / 2,
                             int(y) / units + height / 2, orient, "used" if name in used else "free"))
            elif line.startswith("END COMPONENTS"):
                break
    if not rows:
        sys.exit(f"spare_list: no spare in {args.def_path}")
    missing = used - {row[2] for row in rows}
    if missing:
        sys.exit(f"spare_list: used spares not in the DEF: {sorted(missing)[:3]}")

    with open(args.out, "w") as out:
        out.write(f"# Spare cells of {args.def_path}, written by scripts/spare_list.py\n")
        out.write(f"# {len(rows)} cells in {len({row[0] for row in rows})} groups, {len(used)} used; "
                  "locations are cell centres in um\n")
        out.write(f"{'instance':<22} {'kind':<6} {'master':<24} {'x_um':>9} {'y_um':>9} {'orient':<6} state\n")
        for group, kind, name, master, x, y, orient, state in sorted(rows, key=lambda r: (int(r[0][1:]), r[1])):
            out.write(f"{name:<22} {kind:<6} {master:<24} {x:9.3f} {y:9.3f} {orient:<6} {state}\n")


if __name__ == "__main__":
    main()
