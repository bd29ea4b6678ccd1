#!/usr/bin/env python3
# ============================================================================
# add_spares.py
# Spare groups on a grid in a copy of a DEF
# ============================================================================
"""Test input for the spare check, written before the spare stage's own
layouts existed. Each group is one row of ten spares, placed over the
design's cells without legalization, with every input on the group's
tie-low net. --escape writes every second group's names with escaped
underscores."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from spare_check import KINDS, TIES, read_lefs, signal_pins  # noqa: E402


def rows_of(text):
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(x), int(y), orient, int(count), int(step)))
    if not rows:
        raise SystemExit("add_spares: no ROW statements")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--grid", nargs=2, type=int, default=(5, 4), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--escape", action="store_true")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    text = open(args.input).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = rows_of(text)
    left = min(row[0] for row in rows)
    right = max(row[0] + row[3] * row[4] for row in rows)
    bottom = min(row[1] for row in rows)
    top = max(row[1] for row in rows)

    components, nets = [], []
    columns, lines = args.grid
    for column in range(columns):
        for line in range(lines):
            group = f"g{column * lines + line:02d}"
            x = left + (right - left) * (column + 0.5) / columns
            y = bottom + (top - bottom) * (line + 0.5) / lines
            row = min(rows, key=lambda r: (abs(r[1] - y), 0 if r[0] <= x < r[0] + r[3] * r[4] else 1))
            step = row[4]
            width = sum(masters[master].width for master in KINDS.values()) * units
            x = row[0] + int((x - width / 2 - row[0]) // step) * step
            escaped = args.escape and (column * lines + line) % 2
            name = (lambda kind: f"spare\\_{group}\\_{kind}") if escaped else (lambda kind: f"spare_{group}_{kind}")
            low = [f"( {name('tielo')} L )"]
            for kind, master_name in KINDS.items():
                master = masters[master_name]
                components.append(f"    - {name(kind)} {master_name} + SOURCE DIST + PLACED ( {x} {row[1]} ) "
                                  f"{row[2]} ;")
                x += int(round(master.width * units / step)) * step
                if kind not in TIES:
                    low += [f"( {name(kind)} {pin} )" for pin in signal_pins(master)[0]]
            nets.append(f"    - spare_{group}_low {' '.join(low)} + USE SIGNAL ;")

    def extend(section, lines_added, text):
        count = re.search(rf"^{section} (\d+) ;", text, re.M)
        total = int(count.group(1)) + len(lines_added)
        text = text[:count.start()] + f"{section} {total} ;" + text[count.end():]
        end = text.index(f"\nEND {section}\n")
        return text[:end] + "\n" + "\n".join(lines_added) + text[end:]

    text = extend("COMPONENTS", components, text)
    text = extend("NETS", nets, text)
    with open(args.output, "w") as out:
        out.write(text)
    print(f"add_spares: {columns * lines} groups, {len(components)} spares, written to {args.output}")


if __name__ == "__main__":
    main()
