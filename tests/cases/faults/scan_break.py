#!/usr/bin/env python3
# ============================================================================
# scan_break.py
# Fabric netlist copies with a broken scan chain
# ============================================================================

import os
import re
import sys

# deliberate test bug: each case below breaks one chain of the fabric's final
# netlist in the copy of the project that a fault run makes.


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def swapped_in(text):
    # Top chains 0 and 1 take each other's scan_in bit, so chain 0 leaves on
    # scan_out[1] and chain 1 on scan_out[0].
    first, second = "scan_in[0]", "scan_in[1]"
    for name in (first, second):
        count = len(re.findall(r"\.\w+\(" + re.escape(name) + r"\)", text))
        if count != 1:
            raise SystemExit(f"scan_break: {name} drives {count} pins, one expected")
    text = text.replace(f"({first})", "(\0)")
    text = text.replace(f"({second})", f"({first})")
    return text.replace("(\0)", f"({second})")


def cut_link(text):
    # The first scan flop of the top loses its clock. Its chain is still
    # wired from scan_in to scan_out, but that link never shifts.
    changed, count = re.subn(r"(\n\s*SDF\w+\s+\S+\s*\(\s*\.CLK\()[^)]*(\))", r"\g<1>1'b0\2", text, count=1)
    if not count:
        raise SystemExit("scan_break: no scan flop clock found")
    return changed


CASES = {function.__name__: function for function in (swapped_in, cut_link)}


# ----------------------------------------------------------------------------
# Damage in place
# ----------------------------------------------------------------------------
# The netlist is replaced by rename, never rewritten, so a file that shares
# its data with the signed-off one is left alone. A path through a linked
# folder is refused, because it may lead to the real build.
def linked(path):
    parts = os.path.normpath(path).split(os.sep)
    return any(os.path.islink(os.sep.join(parts[:end])) for end in range(1, len(parts) + 1) if parts[:end] != [""])


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in CASES:
        raise SystemExit(f"usage: scan_break.py {{{','.join(CASES)}}} NETLIST")
    case, netlist = sys.argv[1:]
    if os.path.isabs(netlist) or linked(netlist):
        raise SystemExit(f"scan_break: {netlist} is absolute or reached through a link, not damaged")
    with open(netlist) as source:
        text = CASES[case](source.read())
    with open(netlist + ".broken", "w") as out:
        out.write(text)
    os.replace(netlist + ".broken", netlist)
    print(f"scan_break: {case} planted in {netlist}")
