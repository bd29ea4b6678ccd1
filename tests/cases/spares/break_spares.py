#!/usr/bin/env python3
# ============================================================================
# break_spares.py
# Broken copies of a DEF with spare groups
# ============================================================================
"""Usage:
  break_spares.py remove_region X0 Y0 X1 Y1 INPUT OUTPUT --lef LEF...
  break_spares.py flop_in_chain INPUT OUTPUT --lef LEF... [--flop NAME]

remove_region takes out every spare group whose centre lies in the box (um),
with the group's connections. flop_in_chain routes the scan chain into the
nearest non-spare scan flop through a spare flop: the spare's SI takes the
flop's SI net, and the flop's SI moves to the spare's QN net. Nets that lose
or gain a pin lose their routing, so the copy stays consistent as an
unrouted change."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from spare_check import SPARE_NAME, centre, read_def, read_lefs, unescape  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")


# ----------------------------------------------------------------------------
# Copy with edits
# ----------------------------------------------------------------------------
def split_net(lines):
    """Name, connections (raw owner, raw pin) and the USE value of a net
    statement given as its lines."""
    tokens = []
    for line in lines:
        words = line.split()
        if "+" in words:
            tokens += words[:words.index("+")]
            break
        tokens += words
        if line.rstrip().endswith(";"):
            break
    tokens = [token for token in tokens if token != ";"]
    connections = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "(":
            raise SystemExit(f"break_spares: unparsed net statement {tokens[1]}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = tokens.index(")", index) + 1
    use = re.search(r"\+ USE (\w+)", "".join(lines))
    return tokens[1], connections, use.group(1) if use else None


def copy_def(source, target, drop_components, edit_net, new_nets):
    """Copies source to target. drop_components holds unescaped names.
    edit_net(name, connections, raw_names) returns None to keep a net as it
    is, an empty list to drop it, or its new connections. new_nets(raw_names)
    gives the statements of added nets. raw_names maps the unescaped names
    of the components to their DEF spelling, and is complete before the
    first net, since COMPONENTS precede NETS."""
    raw_names = {}
    section = None
    statement = []
    counts = {}
    headers = {}
    copy = []

    with open(source) as text:
        for line in text:
            words = line.split()
            if words and line[0] not in " \t":
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    counts[section] = int(words[1])
                    headers[section] = len(copy)
                    copy.append(line)
                    continue
                if words[0] == "END" and words[1:2] == ["NETS"]:
                    for added in new_nets(raw_names):
                        copy.append(added + "\n")
                        counts["NETS"] += 1
                if words[0] == "END":
                    section = None
            if section == "COMPONENTS" and words:
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                lines, statement = statement, []
                raw = "".join(lines).split()[1]
                raw_names[unescape(raw)] = raw
                if unescape(raw) in drop_components:
                    counts["COMPONENTS"] -= 1
                else:
                    copy.extend(lines)
                continue
            if section == "NETS" and words:
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                lines, statement = statement, []
                name, connections, use = split_net(lines)
                change = edit_net(unescape(name), connections, raw_names)
                if change is None:
                    copy.extend(lines)
                elif not change:
                    counts["NETS"] -= 1
                else:
                    pins = " ".join(f"( {owner} {pin} )" for owner, pin in change)
                    copy.append(f"    - {name} {pins}" + (f" + USE {use}" if use else "") + " ;\n")
                continue
            copy.append(line)

    for section, index in headers.items():
        copy[index] = f"{section} {counts[section]} ;\n"
    with open(target, "w") as out:
        out.writelines(copy)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def spare_groups(design):
    groups = {}
    for name in design.components:
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    if not groups:
        raise SystemExit("break_spares: no spare group in the DEF")
    return groups


def remove_region(args, masters, design):
    x0, x1 = sorted((args.box[0], args.box[2]))
    y0, y1 = sorted((args.box[1], args.box[3]))
    removed = set()
    for group, names in sorted(spare_groups(design).items()):
        points = [centre(design, masters, name) for name in names]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        if x0 <= x <= x1 and y0 <= y <= y1:
            removed.update(names)
            print(f"break_spares: g{group} at ({x:.2f}, {y:.2f}) um removed")
    if not removed:
        raise SystemExit("break_spares: no group centre in the box")

    def edit_net(name, connections, raw_names):
        kept = [(owner, pin) for owner, pin in connections if unescape(owner) not in removed]
        return None if len(kept) == len(connections) else kept

    copy_def(args.input, args.output, removed, edit_net, lambda raw_names: [])


def flop_in_chain(args, masters, design):
    flops = sorted(name for names in spare_groups(design).values() for name in names if name.endswith("_flop"))
    spare = args.flop or (flops[0] if flops else None)
    if spare not in design.components:
        raise SystemExit(f"break_spares: no spare flop {spare}")
    pin_net = {}
    for net, pins in design.nets.items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net

    here = centre(design, masters, spare)
    candidates = []
    for name, (master, _) in design.components.items():
        if name.startswith("spare_") or not SCAN_FLOP.match(master) or (name, "SI") not in pin_net:
            continue
        point = centre(design, masters, name)
        candidates.append((math.hypot(point[0] - here[0], point[1] - here[1]), name))
    if not candidates:
        raise SystemExit("break_spares: no scan flop with its SI on a net")
    victim = min(candidates)[1]
    chain_net = pin_net[(victim, "SI")]
    tie_net = pin_net.get((spare, "SI"))
    out_net = pin_net.get((spare, "QN"))
    new_net = None if out_net else spare.replace("_flop", "_chain")
    print(f"break_spares: {victim} SI net {chain_net} now runs through {spare}, "
          f"whose QN net {out_net or new_net} feeds {victim}/SI")

    def on(item, instance, wanted):
        return unescape(item[0]) == instance and item[1] == wanted

    def edit_net(name, connections, raw_names):
        if name == tie_net:
            return [item for item in connections if not on(item, spare, "SI")]
        if name == chain_net:
            return [item for item in connections if not on(item, victim, "SI")] + [(raw_names[spare], "SI")]
        if name == out_net:
            return connections + [(raw_names[victim], "SI")]
        return None

    def new_nets(raw_names):
        if not new_net:
            return []
        return [f"    - {new_net} ( {raw_names[spare]} QN ) ( {raw_names[victim]} SI ) + USE SIGNAL ;"]

    copy_def(args.input, args.output, set(), edit_net, new_nets)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("case", choices=("remove_region", "flop_in_chain"))
    parser.add_argument("values", nargs="+")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flop")
    args = parser.parse_args()
    if args.case == "remove_region":
        if len(args.values) != 6:
            parser.error("remove_region takes X0 Y0 X1 Y1 INPUT OUTPUT")
        args.box = [float(value) for value in args.values[:4]]
    elif len(args.values) != 2:
        parser.error("flop_in_chain takes INPUT OUTPUT")
    args.input, args.output = args.values[-2:]

    masters = read_lefs(args.lef)
    design = read_def(args.input, masters)
    {"remove_region": remove_region, "flop_in_chain": flop_in_chain}[args.case](args, masters, design)


if __name__ == "__main__":
    main()
