#!/usr/bin/env python3
# ============================================================================
# rev3_new_cell.py
# Revision 3 layout with a new cell in place of a spare
# ============================================================================

import re
import sys

# deliberate test bug: in the copy of the project that a fault run makes,
# revision 3's final DEF takes a new cell of the first used spare's kind, one
# cell width to the right of it, and the new cell takes over the spare's
# connections, as if the edit had placed a cell of its own beside the spare.


def main():
    def_path, used_path = sys.argv[1], sys.argv[2]
    with open(used_path) as used_file:
        spare = used_file.readline().strip()
    if not spare:
        sys.exit("rev3_new_cell: no used spare listed")
    new_name = "rev3_new_" + spare.split("_", 2)[2]
    with open(def_path) as def_file:
        text = def_file.read()

    component = re.compile(r"^(\s*-\s+" + re.escape(spare) +
                           r"\s+(\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;)", re.M)
    match = component.search(text)
    if match is None:
        sys.exit(f"rev3_new_cell: no placed component {spare} in {def_path}")
    line, master, x, y, orient = match.groups()
    widths = {"INVx1": 648, "BUFx2": 1080, "NAND2xp5": 864, "NOR2xp33": 864, "AOI22xp5": 1296,
              "OAI22xp5": 1296, "XOR2xp5": 1944}
    shift = widths.get(master.split("_")[0], 1296)
    new_line = f"    - {new_name} {master} + PLACED ( {int(x) + shift} {y} ) {orient} ;"
    text = text.replace(line, line + "\n" + new_line, 1)

    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) + 1} ;", 1)

    # The spare's connections move to the new cell.
    pin = re.compile(r"\(\s*" + re.escape(spare) + r"\s+(\w+)\s*\)")
    nets = text.index("\nNETS ")
    head, tail = text[:nets], text[nets:]
    tail, moved = pin.subn(lambda m: f"( {new_name} {m.group(1)} )", tail)
    if moved == 0:
        sys.exit(f"rev3_new_cell: {spare} has no connection in {def_path}")
    with open(def_path, "w") as def_file:
        def_file.write(head + tail)
    print(f"rev3_new_cell: {new_name} ({master}) placed beside {spare}, {moved} pins moved to it")


if __name__ == "__main__":
    main()
