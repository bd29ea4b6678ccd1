#!/usr/bin/env python3
# ============================================================================
# rev3_new_cell.py
# Revision 3 layout with a new cell in place of a spare
# ============================================================================

import re
import sys

# deliberate test bug: the first spare that revision 3 used is renamed in its
# final DEF, in the copy of the project that a fault run makes. The layout
# then holds a new cell of the same kind where the spare stood, and the
# spare itself is gone, as if the edit had placed a cell of its own.

def main():
    def_path, used_path = sys.argv[1], sys.argv[2]
    with open(used_path) as used_file:
        spare = used_file.readline().strip()
    if not spare:
        sys.exit("rev3_new_cell: no used spare listed")
    new_name = "rev3_new_" + spare.split("_", 2)[2]
    with open(def_path) as def_file:
        text = def_file.read()
    pattern = re.compile(r"(?<![\w\\$.\[\]])" + re.escape(spare) + r"(?![\w\\$.\[\]])")
    text, count = pattern.subn(new_name, text)
    if count < 2:
        sys.exit(f"rev3_new_cell: {spare} found {count} times in {def_path}")
    with open(def_path, "w") as def_file:
        def_file.write(text)
    print(f"rev3_new_cell: {spare} renamed {new_name}, {count} places")


if __name__ == "__main__":
    main()
