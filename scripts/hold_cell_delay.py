#!/usr/bin/env python3
# ============================================================================
# hold_cell_delay.py
# Hold cell delay on engine paths, SS against FF
# ============================================================================
"""Sums the delay of the hold cells (instances named hold*) on each engine
input pin's worst setup path at SS and worst hold path at FF, from the JSON
paths that hold_cell_delay.tcl writes, and gives the SS-to-FF ratio."""

import argparse
import glob
import json
import os
import sys


def path_figures(file_name):
    with open(file_name) as handle:
        checks = json.load(handle)["checks"]
    if not checks:
        return None
    check = checks[0]
    points = check["source_path"]
    cells = 0
    delay = 0.0
    for before, after in zip(points, points[1:]):
        inst = after["instance"]
        if inst and inst == before["instance"] and inst.startswith("hold"):
            cells += 1
            delay += (after["arrival"] - before["arrival"]) * 1e12
    span = (points[-1]["arrival"] - points[0]["arrival"]) * 1e12
    return check["slack"] * 1e12, span, cells, delay


def corner_table(path_dir, corner):
    rows = {}
    for file_name in sorted(glob.glob(os.path.join(path_dir, f"{corner}_*.json"))):
        figures = path_figures(file_name)
        if figures is not None:
            pin = os.path.basename(file_name)[len(corner) + 1:-5]
            rows[pin] = figures
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    slow = corner_table(args.paths, "SS")
    fast = corner_table(args.paths, "FF")
    if not slow or not fast:
        print(f"hold cells: FAIL, no paths at {'SS' if not slow else 'FF'} in {args.paths}")
        return 1

    lines = ["pin                        SS slack  SS cells  SS delay   FF slack  FF cells  FF delay"]
    for pin in sorted(set(slow) | set(fast)):
        s_slack, _, s_cells, s_delay = slow.get(pin, (float("nan"), 0, 0, 0.0))
        f_slack, _, f_cells, f_delay = fast.get(pin, (float("nan"), 0, 0, 0.0))
        lines.append(f"{pin:24s} {s_slack:10.1f} {s_cells:9d} {s_delay:9.1f} {f_slack:10.1f} {f_cells:9d} {f_delay:9.1f}")

    slow_delay = sum(row[3] for row in slow.values())
    fast_delay = sum(row[3] for row in fast.values())
    worst_setup = min(row[0] for row in slow.values())
    worst_hold = min(row[0] for row in fast.values())
    lines.append(f"pins {len(slow)} at SS, {len(fast)} at FF; worst setup {worst_setup:.1f} ps, worst hold {worst_hold:.1f} ps")
    lines.append(f"hold cell delay: SS setup paths {slow_delay / len(slow):.1f} ps a pin, "
                 f"FF hold paths {fast_delay / len(fast):.1f} ps a pin")
    if fast_delay > 0:
        lines.append(f"ratio SS/FF: {(slow_delay / len(slow)) / (fast_delay / len(fast)):.2f}")
    else:
        lines.append("ratio SS/FF: none, no hold cell on the FF paths")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[-3:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
