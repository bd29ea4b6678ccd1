#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Signal pin table of a floorplan, for later layouts
# ============================================================================
"""Writes the signal pins of a DEF as a short DEF file (units and the PINS
section) that the floorplan's pin copy reads."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS")
    if not units or start < 0 or end < 0:
        sys.exit("pin table: no units or PINS section in " + args.def_file)

    entries = []
    for entry in re.findall(r"\n\s+- [^;]+;", text[start:end]):
        name = re.match(r"\s+- (\S+) \+ NET (\S+)", entry)
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or not shapes:
            sys.exit("pin table: %s is not placed or has no shape" % name.group(1))
        parts = ["- %s + NET %s" % (name.group(1), name.group(2))]
        parts += ["+ LAYER %s ( %s %s ) ( %s %s )" % shape for shape in shapes]
        parts.append("+ %s ( %s %s ) %s ;" % place.groups())
        entries.append(" ".join(parts))

    with open(args.out, "w") as out:
        out.write("# Written by scripts/pin_table.py from %s\n" % args.source)
        out.write("UNITS DISTANCE MICRONS %s ;\n" % units.group(1))
        out.write("PINS %d ;\n" % len(entries))
        for entry in entries:
            out.write("  " + entry + "\n")
        out.write("END PINS\n")
    print("pin table: %d signal pins written to %s" % (len(entries), args.out))


if __name__ == "__main__":
    main()
