#!/usr/bin/env python3
# ============================================================================
# bump_grid.py
# Supply bump list for a fabric die
# ============================================================================

import argparse
import sys

# Each rail's bumps lie 40 um apart on M9, the VSS grid 20 um off the VDD
# grid, both on crossings of their own rail's M8 and M9 straps.
PITCH_UM = 40.0
FIRST_UM = {"VDD": 31.08, "VSS": 11.08}


def points(rail, width, height):
    rows = []
    y = FIRST_UM[rail]
    while y < height:
        row = []
        x = FIRST_UM[rail]
        while x < width:
            row.append(f'["M9", {x:.2f}, {y:.2f}]')
            x += PITCH_UM
        rows.append(row)
        y += PITCH_UM
    return rows


def main():
    parser = argparse.ArgumentParser(description="Print the [power] sources of a die for the sign-off configuration.")
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    args = parser.parse_args()

    print(f"# Written by scripts/bump_grid.py {args.width:.2f} {args.height:.2f}")
    print("[power]")
    for rail in ("VDD", "VSS"):
        rows = points(rail, args.width, args.height)
        count = sum(len(row) for row in rows)
        print(f"# {rail}: {len(rows[0])} x {len(rows)} = {count} bumps")
        print(f"sources.{rail} = [")
        for row in rows:
            print("  " + ", ".join(row) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
