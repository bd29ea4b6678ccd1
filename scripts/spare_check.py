#!/usr/bin/env python3
# ============================================================================
# spare_check.py
# Spare cell groups, ties and reach on a final DEF
# ============================================================================
"""Spare cell check on one level's final DEF.

A spare is a component whose name, with DEF escapes removed, starts with
spare_. Its full name must be spare_gNN_KIND, where NN is the group (two or
more digits) and KIND one of the ten kinds in KINDS, each with one master.
Every group must hold exactly one spare of every kind. Areas are the LEF
sizes of the masters.

Pin directions come from the LEF files given. Power and ground pins are
left out. A driver is an output or inout pin, or an input port. A load is
an input or inout pin, or an output port. A pin of a non-spare component
and a port of any direction are non-spare pins. A tie net is the net on the
output of a spare tie cell (TIEHI H or TIELO L).

Every input of a spare gate or the spare flop must be on a net, and that
net must have a driver. A spare is in use when one of its inputs is on a
net other than a spare tie net, or when one of its outputs reaches a
non-spare pin. A spare that is not in use must have every input on its own
group's tie-low net and every gate or flop output open (no net, or a net
with no other pin). Its tie cells may reach spare inputs and nothing else.
A spare flop whose D, SI or QN is on a net that reaches a non-spare pin has
joined a scan chain or logic. Spares in use are allowed only when the file
given with --used lists them (one instance name a line, # starts a
comment), and then every output of theirs must reach a load. A listed name
that is no spare, or a listed spare that is not in use, fails as well.

Reach counts the standard cells of the level: components whose master has
LEF class CORE (subclasses WELLTAP and SPACER left out) and whose master is
no TAPCELL, FILLER or DECAP cell, spares left out. Macros and blocks do not
count. A cell's centre is its placement point plus half its LEF size, with
width and height swapped in the E, W, FE and FW orientations. A group's
centre is the mean of its cells' centres. Every counted cell must lie
within the reach, measured straight from its centre to the nearest group
centre. A level with no group fails.

A missing file, an unknown master or pin, an unplaced cell or a section
whose count does not match its statements fails the check.
"""

import argparse
import math
import re
import sys
import time
from collections import defaultdict

# ----------------------------------------------------------------------------
# Convention
# ----------------------------------------------------------------------------
KINDS = {
    "inv":   "INVx1_ASAP7_75t_L",
    "buf":   "BUFx2_ASAP7_75t_L",
    "nand2": "NAND2xp5_ASAP7_75t_L",
    "nor2":  "NOR2xp33_ASAP7_75t_L",
    "aoi22": "AOI22xp5_ASAP7_75t_L",
    "oai22": "OAI22xp5_ASAP7_75t_L",
    "xor2":  "XOR2xp5_ASAP7_75t_L",
    "flop":  "SDFHx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
}
TIES = ("tiehi", "tielo")
FLOP_CHAIN_PINS = ("D", "SI", "QN")

SPARE = re.compile(r"^spare_")
SPARE_NAME = re.compile(r"^spare_g(\d{2,})_([a-z0-9]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SWAPPED = {"E", "W", "FE", "FW"}
LISTED_LINES = 40


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.subclass = None
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def category(self):
        if PHYSICAL.match(self.name):
            return "physical"
        if self.kind == "CORE":
            return "physical" if self.subclass in ("WELLTAP", "SPACER") else "cell"
        if self.kind in ("BLOCK", "RING", "PAD", "COVER"):
            return "block"
        return "physical"


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif key == "PIN" and len(words) > 1:
                    pin = unescape(words[1])
                    master.pins[pin] = ["INPUT", "SIGNAL"]
                elif key == "DIRECTION" and pin:
                    master.pins[pin][0] = words[1].rstrip(";")
                elif key == "USE" and pin:
                    master.pins[pin][1] = words[1].rstrip(";")
                elif key == "CLASS" and pin is None:
                    master.kind = words[1].rstrip(";")
                    master.subclass = words[2] if len(words) > 3 else None
                elif key == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "END" and len(words) > 1:
                    if words[1] == master.name:
                        master = pin = None
                    elif pin and unescape(words[1]) == pin:
                        pin = None
    if not masters:
        raise CheckError("no MACRO in the LEF files")
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Design:
    def __init__(self):
        self.name = None
        self.units = 1000
        self.components = {}
        self.unknown_masters = defaultdict(int)
        self.ports = {}
        self.nets = {}
        self.special = {}
        self.counts = defaultdict(int)


def read_def(path, masters):
    design = Design()
    declared = {}
    section = None
    pending = []
    net_state = "idle"
    net_pins = None
    category = {}

    def component(tokens):
        name, master = unescape(tokens[1]), tokens[2]
        kind = category.get(master)
        if kind is None:
            kind = masters[master].category if master in masters else "unknown"
            category[master] = kind
        if kind == "physical":
            return
        if kind == "unknown":
            design.unknown_masters[master] += 1
            return
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                break
        design.components[name] = (master, place)

    def port(tokens):
        name = unescape(tokens[1])
        direction = "INPUT"
        if "DIRECTION" in tokens:
            direction = tokens[tokens.index("DIRECTION") + 1]
        design.ports[name] = direction

    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line[:1] not in (" ", "\t", "\n", ""):
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if pending or net_state != "idle":
                        raise CheckError(f"{path}:{number}: unfinished statement before END {section}")
                    section = None
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        design.name = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        design.units = int(words[3])
                    continue
            if section in ("COMPONENTS", "PINS"):
                tokens = line.split()
                if not tokens:
                    continue
                if pending:
                    tokens = pending + tokens
                if tokens[-1] != ";" and not tokens[-1].endswith(";"):
                    pending = tokens
                    continue
                pending = []
                if tokens[0] != "-" or len(tokens) < 3:
                    raise CheckError(f"{path}:{number}: unparsed {section} statement")
                design.counts[section] += 1
                if section == "COMPONENTS":
                    component(tokens)
                else:
                    port(tokens)
            elif section in ("NETS", "SPECIALNETS"):
                if net_state == "skip":
                    if line.rstrip().endswith(";"):
                        net_state = "idle"
                    continue
                tokens = line.split()
                if not tokens:
                    continue
                index = 0
                if net_state == "idle":
                    if tokens[0] != "-" or len(tokens) < 2:
                        raise CheckError(f"{path}:{number}: unparsed {section} statement")
                    net = unescape(tokens[1])
                    design.counts[section] += 1
                    net_pins = design.nets.setdefault(net, []) if section == "NETS" else None
                    index = 2
                    net_state = "connections"
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        close = tokens.index(")", index)
                        owner, pin = tokens[index + 1], unescape(tokens[index + 2])
                        if section == "NETS":
                            net_pins.append((None if owner == "PIN" else unescape(owner), pin))
                        elif owner not in ("*", "PIN"):
                            design.special[(unescape(owner), pin)] = net
                        index = close + 1
                    elif token == ";":
                        net_state = "idle"
                        break
                    elif token == "+":
                        net_state = "idle" if line.rstrip().endswith(";") else "skip"
                        break
                    else:
                        raise CheckError(f"{path}:{number}: unparsed connection '{token}' of net {net}")

    if design.name is None:
        raise CheckError(f"{path}: no DESIGN statement")
    for section_name, count in declared.items():
        if design.counts[section_name] != count:
            raise CheckError(f"{path}: {section_name} declares {count}, {design.counts[section_name]} read")
    for section_name in ("COMPONENTS", "NETS"):
        if section_name not in declared:
            raise CheckError(f"{path}: no {section_name} section")
    return design


# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
class Connectivity:
    def __init__(self, design, masters, spares):
        self.design = design
        self.masters = masters
        self.spares = spares
        self.pin_net = defaultdict(dict)
        for net, pins in design.nets.items():
            for owner, pin in pins:
                if owner in spares:
                    self.pin_net[owner][pin] = net
        self.cache = {}

    def direction(self, owner, pin, net):
        if owner is None:
            if pin not in self.design.ports:
                raise CheckError(f"net {net} names port {pin}, which PINS does not hold")
            port = self.design.ports[pin]
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port, "INOUT")
        entry = self.design.components.get(owner)
        if entry is None:
            raise CheckError(f"net {net} names {owner}, which is no component of a known master")
        master = self.masters[entry[0]]
        if pin not in master.pins:
            raise CheckError(f"net {net}: pin {pin} of {owner} is not in LEF macro {master.name}")
        return master.pins[pin][0]

    def summary(self, net):
        """Drivers, loads and non-spare pins of a net, each as (owner, pin)."""
        if net not in self.cache:
            drivers, loads, foreign = [], [], []
            for owner, pin in self.design.nets.get(net, []):
                direction = self.direction(owner, pin, net)
                if direction in ("OUTPUT", "INOUT") or direction.startswith("OUTPUT"):
                    drivers.append((owner, pin))
                if direction in ("INPUT", "INOUT"):
                    loads.append((owner, pin))
                if owner is None or owner not in self.spares:
                    foreign.append((owner, pin))
            self.cache[net] = (drivers, loads, foreign)
        return self.cache[net]


def pin_label(owner, pin):
    return f"port {pin}" if owner is None else f"{owner}/{pin}"


def signal_pins(master):
    inputs = [pin for pin, (direction, use) in master.pins.items()
              if use not in ("POWER", "GROUND") and direction == "INPUT"]
    outputs = [pin for pin, (direction, use) in master.pins.items()
               if use not in ("POWER", "GROUND") and direction.startswith("OUTPUT")]
    return sorted(inputs), sorted(outputs)


def check_connections(design, masters, spares, used):
    """Faults of the spares' connections, and the spares in use."""
    faults = []
    links = Connectivity(design, masters, spares)

    tie_nets = {}
    for name, (group, kind) in spares.items():
        if kind in TIES:
            net = links.pin_net[name].get("H" if kind == "tiehi" else "L")
            if net:
                tie_nets[net] = (group, kind)

    in_use = set()
    for name in sorted(spares):
        group, kind = spares[name]
        master = masters[design.components[name][0]]
        inputs, outputs = signal_pins(master)
        listed = name in used
        reasons = []

        # inputs
        for pin in inputs:
            net = links.pin_net[name].get(pin)
            special = design.special.get((name, pin))
            if net is None and special:
                faults.append(f"{name}: input {pin} is on supply net {special}, not on a tie net")
                continue
            if net is None:
                faults.append(f"{name}: input {pin} floats (on no net)")
                continue
            drivers, _, foreign = links.summary(net)
            if not drivers:
                faults.append(f"{name}: input {pin} floats (net {net} has no driver)")
            elif len(drivers) > 1:
                faults.append(f"{name}: input {pin} on net {net} with {len(drivers)} drivers")
            if net in tie_nets:
                if tie_nets[net] != (group, "tielo") and not listed:
                    owner_group, owner_kind = tie_nets[net]
                    faults.append(f"{name}: input {pin} on the {owner_kind} net of g{owner_group} ({net}), "
                                  f"not on its own group's tie-low net")
            else:
                reasons.append(f"input {pin} on net {net}")
            if kind == "flop" and pin in FLOP_CHAIN_PINS and foreign and net not in tie_nets and not listed:
                source = next((item for item in drivers if item in foreign), foreign[0])
                faults.append(f"{name}: {pin} on net {net}, which reaches {pin_label(*source)}: "
                              f"joined a chain or logic")

        # outputs
        for pin in outputs:
            net = links.pin_net[name].get(pin)
            if net is None:
                if listed:
                    faults.append(f"{name}: used, but output {pin} is on no net")
                continue
            drivers, loads, foreign = links.summary(net)
            others = [item for item in design.nets[net] if item != (name, pin)]
            if len(drivers) > 1:
                faults.append(f"{name}: output {pin} on net {net} with {len(drivers)} drivers")
            if foreign:
                reasons.append(f"output {pin} drives {pin_label(*foreign[0])}"
                               + (f" and {len(foreign) - 1} more" if len(foreign) > 1 else ""))
                if kind == "flop" and pin in FLOP_CHAIN_PINS and not listed:
                    faults.append(f"{name}: {pin} on net {net}, which reaches {pin_label(*foreign[0])}: "
                                  f"joined a chain or logic")
            if listed:
                if not [item for item in loads if item != (name, pin)]:
                    faults.append(f"{name}: used, but output {pin} (net {net}) has no load")
            elif kind not in TIES and others and not foreign:
                faults.append(f"{name}: output {pin} is not open (net {net} reaches "
                              f"{pin_label(*others[0])})")

        if reasons:
            in_use.add(name)
            if not listed:
                faults.append(f"{name}: in use, but not listed as used ({'; '.join(reasons)})")
        elif listed:
            faults.append(f"{name}: listed as used, but not in use")

    for name in sorted(used - set(spares)):
        faults.append(f"{name}: listed as used, but no such spare in the DEF")
    return faults, in_use


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
def centre(design, masters, name):
    master_name, place = design.components[name]
    master = masters[master_name]
    if place is None:
        return None
    x, y, orient = place
    width, height = master.width, master.height
    if orient in SWAPPED:
        width, height = height, width
    return x / design.units + width / 2, y / design.units + height / 2


def nearest_groups(points, centres, reach):
    """Nearest group index and distance for each point, from a grid of
    buckets of the reach's size. A point with no group within reach is
    measured against every group."""
    buckets = defaultdict(list)
    for index, (x, y) in enumerate(centres):
        buckets[(math.floor(x / reach), math.floor(y / reach))].append(index)
    results = []
    for x, y in points:
        column, row = math.floor(x / reach), math.floor(y / reach)
        best, best_distance = None, math.inf
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((column + dx, row + dy), ()):
                    distance = math.hypot(x - centres[index][0], y - centres[index][1])
                    if distance < best_distance:
                        best, best_distance = index, distance
        if best_distance > reach:
            for index, (gx, gy) in enumerate(centres):
                distance = math.hypot(x - gx, y - gy)
                if distance < best_distance:
                    best, best_distance = index, distance
        results.append((best, best_distance))
    return results


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def add_faults(lines, faults):
    for fault in faults[:LISTED_LINES]:
        lines.append(f"    {fault}")
    if len(faults) > LISTED_LINES:
        lines.append(f"    and {len(faults) - LISTED_LINES} more")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEF files")
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--used", help="names of the spares that an ECO used")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.reach <= 0:
        raise CheckError(f"reach {args.reach} must be positive")
    start = time.time()

    masters = read_lefs(args.lef)
    design = read_def(args.def_file, masters)
    if design.unknown_masters:
        names = ", ".join(f"{master} ({count})" for master, count in sorted(design.unknown_masters.items()))
        raise CheckError(f"{args.def_file}: masters in no LEF given: {names}")
    used = set()
    if args.used:
        with open(args.used) as names:
            for line in names:
                word = line.split("#")[0].strip()
                if word:
                    used.add(unescape(word))

    # spares by name
    group_faults = []
    spares = {}
    for name, (master, _) in design.components.items():
        if not SPARE.match(name):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in KINDS:
            group_faults.append(f"{name}: name outside the spare convention")
            continue
        group, kind = match.group(1), match.group(2)
        if master != KINDS[kind]:
            group_faults.append(f"{name}: master {master}, not {KINDS[kind]}")
        spares[name] = (group, kind)

    groups = defaultdict(dict)
    for name, (group, kind) in spares.items():
        groups[group][kind] = name
    for group in sorted(groups, key=int):
        missing = [kind for kind in KINDS if kind not in groups[group]]
        if missing:
            group_faults.append(f"g{group}: no {', '.join(missing)}")
    if not groups:
        group_faults.append("no spare group in the DEF")

    area = {name: masters[design.components[name][0]].width * masters[design.components[name][0]].height
            for name in spares}

    # group centres
    place_faults = []
    group_order = sorted(groups, key=int)
    centres = []
    for group in group_order:
        points = []
        for name in groups[group].values():
            point = centre(design, masters, name)
            if point is None:
                group_faults.append(f"{name}: unplaced")
            else:
                points.append(point)
        centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                       if points else (math.inf, math.inf))

    connection_faults, in_use = check_connections(design, masters, spares, used)

    # reach
    cells, points = [], []
    for name, (master, _) in design.components.items():
        if name in spares or SPARE.match(name) or masters[master].category != "cell":
            continue
        point = centre(design, masters, name)
        if point is None:
            place_faults.append(f"{name}: unplaced")
            continue
        cells.append(name)
        points.append(point)
    # A group with no placed cell has no centre and reaches nothing.
    placed = [index for index, point in enumerate(centres) if math.isfinite(point[0])]
    nearest = [(placed[index] if index is not None else None, distance) for index, distance in
               nearest_groups(points, [centres[index] for index in placed], args.reach)]
    served = defaultdict(int)
    beyond = []
    worst = None
    for name, point, (index, distance) in zip(cells, points, nearest):
        if index is not None:
            served[index] += 1
        if distance > args.reach:
            beyond.append((distance, name, point, index))
        if worst is None or distance > worst[0]:
            worst = (distance, name, point, index)
    beyond.sort(reverse=True)

    # report
    lines = [
        f"Spare cells of {design.name}, {args.def_file}, reach {args.reach:g} um"
        + (f", used spares from {args.used}" if args.used else ", no spare in use allowed"),
        "  A spare is named spare_gNN_KIND, and every group holds one spare of each kind below.",
        "  A spare not listed as used has every input on its own group's tie-low net, and its gate and",
        "  flop outputs open. Tie outputs reach spare inputs alone. A load is any non-spare pin or port.",
        "  Every spare input is on a net with a driver. A spare flop with D, SI or QN on a net that",
        "  reaches a non-spare pin has joined a chain or logic.",
        "  Reach counts the CORE cells of this level (no spare, tap, fill, decap, spacer, macro or block),",
        "  measured from the cell's centre to the nearest group centre, the mean of its cells' centres.",
        "",
        "  Spares by kind",
        f"    {'kind':<8}{'master':<24}{'count':>6}{'area (um2)':>12}",
    ]
    for kind, master in KINDS.items():
        names = [name for name, (_, spare_kind) in spares.items() if spare_kind == kind]
        lines.append(f"    {kind:<8}{master:<24}{len(names):>6}{sum(area[n] for n in names):>12.3f}")
    lines.append(f"    {'total':<32}{len(spares):>6}{sum(area.values()):>12.3f}")

    lines += ["", f"  Groups: {len(groups)}",
              f"    {'group':<8}{'spares':>7}{'area (um2)':>12}{'centre x (um)':>15}{'centre y (um)':>15}"
              f"{'nearest cells':>15}"]
    for index, group in enumerate(group_order):
        members = groups[group].values()
        x, y = centres[index]
        where = f"{x:>15.2f}{y:>15.2f}" if math.isfinite(x) else f"{'unplaced':>30}"
        lines.append(f"    {'g' + group:<8}{len(members):>7}{sum(area[n] for n in members):>12.3f}"
                     f"{where}{served[index]:>15}")
    lines.append(f"    groups: {'FAIL' if group_faults else 'PASS'}")
    add_faults(lines, group_faults)

    lines += ["", f"  Connections: {len(in_use)} spares in use, {len(used)} listed as used",
              f"    connections: {'FAIL' if connection_faults else 'PASS'}"]
    add_faults(lines, connection_faults)

    lines += ["", f"  Reach: {len(cells)} standard cells"]
    if worst and placed:
        distance, name, (x, y), index = worst
        lines.append(f"    worst {name}, centre ({x:.2f}, {y:.2f}) um, {distance:.2f} um from g{group_order[index]}")
    reach_fault = bool(beyond) or not cells or place_faults
    lines.append(f"    reach {args.reach:g} um: {len(beyond)} cells beyond, "
                 f"{'FAIL' if reach_fault else 'PASS'}")
    if placed:
        add_faults(lines, [f"{name}, centre ({x:.2f}, {y:.2f}) um, {distance:.2f} um from g{group_order[index]}"
                       for distance, name, (x, y), index in beyond] + place_faults)
    else:
        add_faults(lines, ["no group, so no cell is within reach"] + place_faults)

    failed = [label for label, fault in (("groups", group_faults), ("connections", connection_faults),
                                         ("reach", reach_fault)) if fault]
    lines += ["", f"  read and checked in {time.time() - start:.1f} s",
              f"spare cells: {design.name} " + (f"FAIL ({', '.join(failed)})" if failed else "PASS")]

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"spare cells: FAIL: {error}")
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"spare cells: FAIL: {type(error).__name__}: {error}")
    sys.exit(1)
