#!/usr/bin/env python3
# ============================================================================
# liberty_cells.py
# Cell names of Liberty files, one a line
# ============================================================================

import gzip
import re
import sys

names = set()
for path in sys.argv[1:]:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)', line)
            if match:
                names.add(match.group(1))
if not names:
    sys.exit("liberty_cells: no cells read")
print("\n".join(sorted(names)))
