#!/usr/bin/env python3
# ============================================================================
# spef_compare.py
# Net parasitics and clock timing against sign-off's extraction
# ============================================================================

import argparse
import csv
import random
import re
import statistics
import sys


class CompareError(Exception):
    pass


UNIT_SCALE = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
# Per net, the total capacitance of the D_NET line in fF and the sum of its
# resistors in ohm. Sign-off's copy of the layout drops the escapes of its
# names, so names are compared without backslashes. The nets in keep also
# bring their RC network along.
def read_spef(path, keep=()):
    names = {}
    nets = {}
    networks = {}
    cap_scale = res_scale = None
    section = None
    net = network = None

    def node(text):
        owner, colon, rest = text.partition(":")
        return plain(names.get(owner, owner)) + colon + rest

    try:
        stream = open(path)
    except OSError as error:
        raise CompareError(f"{path}: {error.strerror}")
    with stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head in ("*I", "*P"):
                if network is not None:
                    driving = (head == "*I" and fields[2] == "O") or (head == "*P" and fields[2] == "I")
                    network["drivers" if driving else "loads"].append(node(fields[1]))
                continue
            if head.startswith("*"):
                if head == "*C_UNIT":
                    cap_scale = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
                elif head == "*R_UNIT":
                    res_scale = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
                elif head == "*NAME_MAP":
                    section = "names"
                elif head == "*D_NET":
                    if cap_scale is None or res_scale is None:
                        raise CompareError(f"{path}: D_NET ahead of the units")
                    name = plain(names.get(fields[1], fields[1]))
                    net = nets[name] = [float(fields[2]) * cap_scale, 0.0, 0]
                    network = None
                    if name in keep:
                        network = networks[name] = {"drivers": [], "loads": [], "caps": {}, "resistors": []}
                    section = None
                elif head in ("*CAP", "*RES"):
                    section = head
                elif head in ("*CONN", "*END"):
                    section = None
                elif section == "names" and len(fields) == 2:
                    names[head] = fields[1]
                continue
            if section == "*RES":
                if len(fields) != 4:
                    raise CompareError(f"{path}: resistor line not understood: {line.strip()}")
                net[1] += float(fields[3]) * res_scale
                net[2] += 1
                if network is not None:
                    network["resistors"].append((node(fields[1]), node(fields[2]), float(fields[3]) * res_scale))
            elif section == "*CAP" and network is not None:
                if len(fields) not in (3, 4):
                    raise CompareError(f"{path}: capacitor line not understood: {line.strip()}")
                # A coupling is grounded at whichever end belongs to this net.
                for end in fields[1:-1]:
                    end = node(end)
                    network["caps"][end] = network["caps"].get(end, 0.0) + float(fields[-1]) * cap_scale
    if not nets:
        raise CompareError(f"{path}: no D_NET")
    return nets, networks


# Largest Elmore delay in ps from the driver to a load of the net
def elmore(name, network):
    if len(network["drivers"]) != 1:
        raise CompareError(f"{name}: {len(network['drivers'])} drivers in the SPEF")
    root = network["drivers"][0]
    neighbours = {}
    for one, other, ohms in network["resistors"]:
        neighbours.setdefault(one, []).append((other, ohms))
        neighbours.setdefault(other, []).append((one, ohms))
    parent = {root: (None, 0.0)}
    order = [root]
    for current in order:
        for other, ohms in neighbours.get(current, []):
            if other not in parent:
                parent[other] = (current, ohms)
                order.append(other)
    downstream = {one: network["caps"].get(one, 0.0) for one in order}
    for one in reversed(order[1:]):
        downstream[parent[one][0]] += downstream[one]
    delay = {root: 0.0}
    for one in order[1:]:
        above, ohms = parent[one]
        delay[one] = delay[above] + ohms * downstream[one] / 1000.0
    missing = [load for load in network["loads"] if load not in delay]
    if missing or not network["loads"]:
        raise CompareError(f"{name}: load {missing[:1]} not reached from {root}")
    return max(delay[load] for load in network["loads"])


# ----------------------------------------------------------------------------
# DEF and LEF
# ----------------------------------------------------------------------------
def lef_vias(path):
    vias = {}
    name = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "VIA":
                name = fields[1]
                vias[name] = []
            elif name and fields[:1] == ["LAYER"] and fields[1] not in vias[name]:
                vias[name].append(fields[1])
            elif name and fields[:2] == ["END", name]:
                name = None
    return vias


def def_sections(path):
    sections = {}
    current = None
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if current is None:
                match = re.match(r"^(VIAS|NETS)\s+\d+\s*;", stripped)
                if match:
                    current = match.group(1)
                    sections[current] = []
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    sections["UNITS"] = float(stripped.split()[3])
            elif stripped == f"END {current}":
                current = None
            else:
                sections[current].append(line)
    for needed in ("UNITS", "VIAS", "NETS"):
        if needed not in sections:
            raise CompareError(f"{path}: no {needed} section")
    return sections


def def_vias(lines):
    vias = {}
    for statement in "".join(lines).split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        if "+ LAYERS" in " ".join(tokens):
            at = tokens.index("LAYERS")
            vias[tokens[1]] = tokens[at + 1:at + 4]
        else:
            layers = [tokens[at + 1] for at, token in enumerate(tokens) if token == "RECT"]
            vias[tokens[1]] = list(dict.fromkeys(layers))
    return vias


# Lengths per routing layer in um and vias per cut layer, for every net
def route_table(lines, units, via_layers, metals, cuts):
    table = {}
    for statement in "".join(lines).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise CompareError(f"DEF net statement not understood: {' '.join(tokens[:6])}")
        name = plain(tokens[1])
        net = table[name] = {"use": "SIGNAL", "pins": [], "length": {}, "cuts": {}}
        at = 2
        while at < len(tokens) and tokens[at] == "(":
            net["pins"].append((tokens[at + 1], tokens[at + 2]))
            at += 4
        while at < len(tokens):
            if tokens[at] != "+":
                raise CompareError(f"{name}: DEF token {tokens[at]} not understood")
            keyword = tokens[at + 1]
            at += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                at = route_paths(name, tokens, at, units, via_layers, metals, cuts, net)
            elif keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                if keyword == "USE":
                    net["use"] = tokens[at]
                at += 1
            else:
                raise CompareError(f"{name}: DEF net option {keyword} not understood")
    return table


def route_paths(name, tokens, at, units, via_layers, metals, cuts, net):
    layer = None
    last = None
    while at < len(tokens) and tokens[at] != "+":
        token = tokens[at]
        if token == "NEW" or layer is None:
            at += token == "NEW"
            layer = tokens[at]
            if layer not in metals:
                raise CompareError(f"{name}: {layer} is no routing layer")
            last = None
            at += 1
        elif token == "TAPER":
            at += 1
        elif token == "VIRTUAL":
            at = tokens.index(")", at) + 1
            last = None
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
        elif token == "RECT":
            at = tokens.index(")", at) + 1
        elif token == "(":
            close = tokens.index(")", at)
            x, y = tokens[at + 1], tokens[at + 2]
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None:
                span = (abs(x - last[0]) + abs(y - last[1])) / units
                net["length"][layer] = net["length"].get(layer, 0.0) + span
            last = (x, y)
            at = close + 1
        elif token in via_layers:
            layers = via_layers[token]
            for cut in layers:
                if cut in cuts:
                    net["cuts"][cut] = net["cuts"].get(cut, 0) + 1
            others = [one for one in layers if one in metals and one != layer]
            if len(others) != 1:
                raise CompareError(f"{name}: via {token} does not leave {layer}")
            layer = others[0]
            at += 1
        else:
            raise CompareError(f"{name}: DEF routing token {token} not understood")
    return at


def read_layout(def_path, lef_path):
    vias = lef_vias(lef_path)
    metals = {f"M{index}" for index in range(1, 10)} | {"Pad"}
    cuts = {f"V{index}" for index in range(0, 10)}
    sections = def_sections(def_path)
    vias.update(def_vias(sections["VIAS"]))
    return route_table(sections["NETS"], sections["UNITS"], vias, metals, cuts)


def layer_rank(layer):
    return int(layer[1:]) if layer[1:].isdigit() else 99


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
CLOCK_GROUPS = [
    ("clock trunk and H-tree", re.compile(r"^clock_(trunk|h\d)_")),
    ("clock taps", re.compile(r"^clock_tap_")),
    ("clock delay chains", re.compile(r"^clock_delay_")),
]


def clock_groups(nets, clock_port):
    groups = {title: [] for title, _ in CLOCK_GROUPS}
    for name, net in nets.items():
        if ("PIN", clock_port) in net["pins"]:
            groups[CLOCK_GROUPS[0][0]].append(name)
            continue
        drivers = [plain(instance) for instance, pin in net["pins"] if pin == "Y" and instance != "PIN"]
        for title, pattern in CLOCK_GROUPS:
            if any(pattern.match(driver) for driver in drivers):
                groups[title].append(name)
                break
    if not any(("PIN", clock_port) in nets[name]["pins"] for name in groups[CLOCK_GROUPS[0][0]]):
        raise CompareError(f"no net of the port {clock_port}")
    return groups


def dominant_layer(net):
    if not net["length"]:
        return None
    return max(net["length"], key=lambda layer: net["length"][layer])


def signal_groups(nets, taken, min_length, per_layer, seed):
    by_layer = {}
    for name, net in nets.items():
        if name in taken or net["use"] != "SIGNAL":
            continue
        total = sum(net["length"].values())
        if total < min_length:
            continue
        by_layer.setdefault(dominant_layer(net), []).append(name)
    draw = random.Random(seed)
    groups = {}
    for layer in sorted(by_layer, key=layer_rank):
        names = sorted(by_layer[layer])
        if len(names) > per_layer:
            names = sorted(draw.sample(names, per_layer))
        groups[f"signal, mostly {layer}"] = names
    return groups


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def relative(value, reference):
    return (value - reference) / reference if reference > 0 else None


def group_rows(groups, reference, others):
    rows = []
    for title, names in groups.items():
        for label, nets in others.items():
            cap = []
            res = []
            for name in names:
                if name not in reference or name not in nets:
                    continue
                cap.append(relative(nets[name][0], reference[name][0]))
                change = relative(nets[name][1], reference[name][1])
                if change is not None:
                    res.append(change)
            cap = [value for value in cap if value is not None]
            if not cap or not res:
                raise CompareError(f"{title}: no net of the group in both {label} and the reference")
            rows.append([title, label, len(cap),
                         100 * statistics.fmean(cap), 100 * max(cap, key=abs),
                         100 * statistics.fmean(res), 100 * max(res, key=abs)])
    return rows


def format_table(header, rows, formats):
    text = [[cell if isinstance(cell, str) else re.sub(r"^[-+](0\.0*)$", r"\1", form.format(cell))
             for cell, form in zip(row, formats)]
            for row in rows]
    widths = [max(len(str(item)) for item in column) for column in zip(header, *text)]
    lines = ["  ".join(str(item).ljust(width) if index == 0 else str(item).rjust(width)
                       for index, (item, width) in enumerate(zip(line, widths)))
             for line in [header] + text]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def net_rows(names, layout, reference, others):
    rows = []
    for name in sorted(names):
        if name not in reference[0]:
            raise CompareError(f"{name}: not in the reference SPEF")
        cap, res, _ = reference[0][name]
        row = [name, cap, res]
        for label, (nets, _) in others.items():
            if name not in nets:
                raise CompareError(f"{name}: not in {label}")
            row += [100 * relative(nets[name][0], cap), 100 * (relative(nets[name][1], res) or 0.0)]
        length = sum(layout[name]["length"].values())
        row += [length, sum(layout[name]["cuts"].values())]
        rows.append(row)
    return rows


def network_rows(names, reference, others):
    rows = []
    for name in sorted(names):
        delay = elmore(name, reference[1][name])
        row = [name, reference[0][name][2]] + [nets[name][2] for nets, _ in others.values()] + [delay]
        row += [elmore(name, networks[name]) - delay for _, networks in others.values()]
        rows.append(row)
    return rows


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Each session's file holds lines of key and values, as the timing session
# writes them.
def read_timing(path):
    figures = {"arrival": {}, "paths": {}, "sink": {}, "tap": {}, "setting": {}, "input_hold": {}, "derate": {},
               "settings": []}
    try:
        stream = open(path)
    except OSError as error:
        raise CompareError(f"{path}: {error.strerror}")
    with stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "arrival" and len(fields) == 5:
                path_name, pin, late, early = fields[1:]
                figures["paths"].setdefault(path_name, []).append(pin)
                figures["arrival"][pin] = (float(late), float(early))
            elif fields[0] in ("sink", "tap") and len(fields) == 4:
                figures[fields[0]][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "setting" and len(fields) == 10:
                figures["setting"][fields[2]] = dict(zip(
                    ("kind", "global", "trunk", "htree", "sinks_before", "sinks_after", "taps_before", "taps_after"),
                    [fields[1]] + [float(value) for value in fields[3:]]))
            elif fields[0] == "derate" and len(fields) == 4:
                figures["derate"].setdefault(fields[2], {})[fields[1]] = float(fields[3])
            elif fields[0] == "settings" and len(fields) == 2:
                figures["settings"].append(fields[1])
            elif fields[0] == "input_hold" and len(fields) == 4:
                figures["input_hold"][fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "latency" and len(fields) == 6:
                figures["latency"] = dict(zip(("side", "count", "min", "mean", "max"),
                                              [fields[1], int(fields[2])] + [float(value) for value in fields[3:]]))
            elif fields[0] in ("setup_wns", "hold_wns") and len(fields) == 2:
                figures[fields[0]] = float(fields[1])
            elif fields[0] == "port_hold" and len(fields) == 7:
                figures["port_hold"] = dict(zip(("port", "slack", "endpoint", "capture", "reference", "reference_arrival"),
                                                fields[1:]))
            elif fields[0] == "reference" and len(fields) == 3:
                figures.setdefault("reference", {})[fields[1]] = fields[2]
            elif fields[0] in ("corner", "spef", "sdc"):
                figures[fields[0]] = fields[1]
            else:
                raise CompareError(f"{path}: line not understood: {line.strip()}")
    return figures


def stage_rows(path_name, sessions, side):
    labels = list(sessions)
    pins = sessions[labels[0]]["paths"].get(path_name)
    if not pins:
        raise CompareError(f"no {path_name} path in {labels[0]}")
    for label in labels[1:]:
        if sessions[label]["paths"].get(path_name) != pins:
            raise CompareError(f"the {path_name} path differs between {labels[0]} and {label}")
    rows = []
    previous = None
    for pin in pins:
        arrivals = [sessions[label]["arrival"][pin][side] for label in labels]
        row = [pin, arrivals[0]] + [value - arrivals[0] for value in arrivals[1:]]
        if previous is None:
            row += ["", ""] + [""] * (len(labels) - 1)
        else:
            stages = [now - before for now, before in zip(arrivals, previous)]
            row += [stages[0]] + [stage - stages[0] for stage in stages[1:]]
        rows.append(row)
        previous = arrivals
    return rows


def timing_text(sessions_by_corner, reference_label):
    text = []
    for corner, sessions in sessions_by_corner.items():
        labels = list(sessions)
        if labels[0] != reference_label:
            raise CompareError(f"{corner}: the first timing session must be {reference_label}")
        side = 0 if corner == "SS" else 1
        edge = "late" if side == 0 else "early"
        if not sessions[labels[0]]["paths"]:
            raise CompareError(f"{corner} {labels[0]}: no clock arrivals")
        for path_name in sessions[labels[0]]["paths"]:
            header = ["pin", f"{labels[0]} ps"] + [f"{label} d" for label in labels[1:]] + \
                     [f"stage {labels[0]}"] + [f"stage {label} d" for label in labels[1:]]
            rows = stage_rows(path_name, sessions, side)
            text.append(f"{corner}, {edge} rising arrival on the path to {path_name}, and each stage "
                        f"(d is the difference from {labels[0]}, in ps):\n")
            text.append(format_table(header, rows, ["{}"] + ["{:.1f}"] * (len(header) - 1)))
            text.append("")
    return "\n".join(text)


# ----------------------------------------------------------------------------
# Clock trunk setting
# ----------------------------------------------------------------------------
def figure(figures, key, where):
    if key not in figures or figures[key] in (None, {}, ""):
        raise CompareError(f"{where}: no {key}")
    return figures[key]


# Signed difference of the largest size over the pins of the reference
def largest_difference(figures, reference, key, side, where):
    differences = []
    for pin, arrival in reference[key].items():
        if pin not in figures[key]:
            raise CompareError(f"{where}: no arrival at {pin}")
        differences.append(figures[key][pin][side] - arrival[side])
    if not differences:
        raise CompareError(f"{where}: no {key} arrivals")
    return max(differences, key=abs)


def setting_text(sessions_by_corner, reference_label, chosen, bare, tolerance):
    text = []
    failures = []
    for corner in ("SS", "FF"):
        if corner not in sessions_by_corner:
            raise CompareError(f"no {corner} timing sessions")

    # A session that reads the SDC again fits the same factors and arrivals
    # as its first reading, so only the first is tabled.
    again = "_again"
    for corner, sessions in sessions_by_corner.items():
        for label, figures in sessions.items():
            if label.endswith(again):
                first = sessions.get(label[:-len(again)])
                if first is None:
                    raise CompareError(f"{corner} {label}: no session {label[:-len(again)]}")
                if (figures["setting"], figures["sink"]) != (first["setting"], first["sink"]):
                    raise CompareError(f"{corner} {label}: factors or arrivals differ from {label[:-len(again)]}")

    fitted = [(corner, label, figures) for corner, sessions in sessions_by_corner.items()
              for label, figures in sessions.items() if figures["setting"] and not label.endswith(again)]
    if not any(label == chosen for _, label, _ in fitted):
        raise CompareError(f"no session fitted the {chosen} setting")
    rows = []
    for corner, label, figures in fitted:
        for edge in ("late", "early"):
            setting = figure(figures["setting"], edge, f"{corner} {label} setting")
            rows.append([label, corner, edge, setting["global"], setting["trunk"], setting["htree"],
                         setting["sinks_before"], setting["sinks_after"], setting["taps_before"], setting["taps_after"]])
            if label == chosen and setting["sinks_after"] > tolerance:
                failures.append(f"{label} {corner} {edge} sinks missed by {setting['sinks_after']:.2f} ps")

    # Sessions with fixed factors, measured here against the reference
    checked = [chosen]
    for corner, sessions in sessions_by_corner.items():
        reference = sessions[reference_label]
        for label, figures in sessions.items():
            if not figures["derate"] or label.endswith(again):
                continue
            if bare not in sessions:
                raise CompareError(f"{corner}: no session {bare} to measure {label} against")
            for side, edge in enumerate(("late", "early")):
                factors = figure(figures["derate"], edge, f"{corner} {label} derate")
                if set(factors) != {"trunk", "htree"}:
                    raise CompareError(f"{corner} {label}: {edge} derate groups {sorted(factors)}")
                where = f"{corner} {label}"
                sinks = [abs(largest_difference(session, reference, "sink", side, where))
                         for session in (sessions[bare], figures)]
                taps = [abs(largest_difference(session, reference, "tap", side, where))
                        for session in (sessions[bare], figures)]
                rows.append([label, corner, edge, "", factors["trunk"], factors["htree"], *sinks, *taps])
                if label not in checked:
                    checked.append(label)
                if sinks[1] > tolerance:
                    failures.append(f"{label} {corner} {edge} sinks missed by {sinks[1]:.2f} ps")
    text.append("Factors, fitted or fixed, and the largest arrival difference from sign-off at the sinks that "
                "they are fitted to and at the taps of the top's own registers, without and with them (ps):\n")
    text.append(format_table(["session", "corner", "side", "SDC global", "trunk", "H-tree", "sinks flow",
                              "sinks set", "taps flow", "taps set"], rows,
                             ["{}", "{}", "{}", "{:.4f}", "{:.4f}", "{:.4f}", "{:.2f}", "{:.2f}", "{:.2f}", "{:.2f}"]))
    text.append("")
    if failures:
        text.append(f"Beyond the {tolerance:g} ps limit: {'; '.join(failures)}.")
    else:
        text.append(f"Every sink of {' and '.join(checked)} is within {tolerance:g} ps of sign-off at SS and FF.")
    text.append("")

    for corner, sessions in sessions_by_corner.items():
        labels = [label for label in sessions if label != reference_label and not label.endswith(again)]
        reference = sessions[reference_label]
        sinks = figure(reference, "sink", f"{corner} {reference_label}")
        rows = []
        for pin, (late, early) in sinks.items():
            row = [pin, late]
            for label in labels:
                arrival = sessions[label]["sink"].get(pin)
                if arrival is None:
                    raise CompareError(f"{corner} {label}: no arrival at {pin}")
                row.append(arrival[0] - late)
            row.append(early)
            row += [sessions[label]["sink"][pin][1] - early for label in labels]
            rows.append(row)
        header = ["sink", f"late {reference_label}"] + [f"{label} d" for label in labels] + \
                 [f"early {reference_label}"] + [f"{label} d" for label in labels]
        text.append(f"{corner}, rising arrival at the sinks (ps, d is the difference from {reference_label}):\n")
        text.append(format_table(header, rows, ["{}"] + ["{:.2f}"] * (len(header) - 1)))
        text.append("")

    labels = list(sessions_by_corner["SS"])
    if list(sessions_by_corner["FF"]) != labels:
        raise CompareError("the SS and FF sessions differ")
    port = None
    rows = []
    names = []
    for label in labels:
        slow = sessions_by_corner["SS"][label]
        fast = sessions_by_corner["FF"][label]
        hold = figure(fast, "port_hold", f"FF {label}")
        port = hold["port"]
        inputs = figure(fast, "input_hold", f"FF {label}")
        row = [label, figure(slow, "setup_wns", f"SS {label}"), figure(fast, "hold_wns", f"FF {label}"),
               float(hold["slack"])]
        for group in ("coprocessor", "axi", "engine"):
            if group not in inputs:
                raise CompareError(f"FF {label}: no worst {group} input")
            row.append(inputs[group][1])
        row += [float(hold["capture"]), float(hold["reference_arrival"])]
        rows.append(row)
        references = [figure(session, "reference", f"{corner} {label}").get("core_clk")
                      for corner, session in (("SS", slow), ("FF", fast))]
        if None in references:
            raise CompareError(f"{label}: no reference register of core_clk")
        names.append([label] + [inputs[group][0] for group in ("coprocessor", "axi", "engine")] + references)
    text.append(f"Worst setup slack at SS and hold slacks at FF (ps); the last two columns are the capture "
                f"clock and the input delay's reference clock of the {port} path:\n")
    text.append(format_table(["session", "SS setup", "FF hold", port, "coprocessor in", "AXI4-Lite in",
                              "engine in", "capture", "reference"], rows,
                             ["{}"] + ["{:.1f}"] * 8))
    text.append("")
    text.append("The worst input of each group at FF, and the register that the port budgets count from:\n")
    text.append(format_table(["session", "coprocessor", "AXI4-Lite", "engine", "reference SS", "reference FF"],
                             names, ["{}"] * 6))
    text.append("")
    return "\n".join(text), failures


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
def slice_text(sessions_by_corner, reference_label):
    rows = []
    labels = None
    for corner in ("SS", "FF"):
        if corner not in sessions_by_corner:
            raise CompareError(f"no {corner} slice sessions")
        if labels is None:
            labels = list(sessions_by_corner[corner])
        elif list(sessions_by_corner[corner]) != labels:
            raise CompareError("the SS and FF slice sessions differ")
    if labels[0] != reference_label:
        raise CompareError(f"the first slice session must be {reference_label}")
    values = {}
    for label in labels:
        slow = sessions_by_corner["SS"][label]
        fast = sessions_by_corner["FF"][label]
        late = figure(slow, "latency", f"slice SS {label}")
        early = figure(fast, "latency", f"slice FF {label}")
        values[label] = [late["count"], late["min"], late["mean"], late["max"], early["min"], early["mean"],
                         early["max"], figure(slow, "setup_wns", f"slice SS {label}"),
                         figure(fast, "hold_wns", f"slice FF {label}")]
        rows.append([label] + values[label])
    for label in labels[1:]:
        rows.append([f"{label} d"] + [one - other for one, other in zip(values[label], values[reference_label])])
    header = ["parasitics", "registers", "SS late min", "mean", "max", "FF early min", "mean", "max",
              "SS setup", "FF hold"]
    return format_table(header, rows, ["{}", "{}"] + ["{:.2f}"] * 8)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def labelled(pairs, option):
    result = {}
    for pair in pairs:
        if "=" not in pair:
            raise CompareError(f"{option} {pair}: LABEL=FILE expected")
        label, path = pair.split("=", 1)
        result[label] = path
    return result


def write_layers_csv(path, layout):
    metals = sorted({layer for net in layout.values() for layer in net["length"]}, key=layer_rank)
    cuts = sorted({cut for net in layout.values() for cut in net["cuts"]}, key=layer_rank)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "use", "dominant", "length_um"] + [f"{one}_um" for one in metals] +
                        [f"{one}_vias" for one in cuts])
        for name in sorted(layout):
            net = layout[name]
            writer.writerow([name, net["use"], dominant_layer(net) or "", f"{sum(net['length'].values()):.3f}"] +
                            [f"{net['length'].get(one, 0.0):.3f}" for one in metals] +
                            [net["cuts"].get(one, 0) for one in cuts])


def sessions(pairs, option):
    found = {}
    for pair in pairs:
        if "=" not in pair or ":" not in pair.split("=", 1)[0]:
            raise CompareError(f"{option} {pair}: CORNER:LABEL=FILE expected")
        key, path = pair.split("=", 1)
        corner, label = key.split(":", 1)
        found.setdefault(corner, {})[label] = read_timing(path)
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare SPEF files net by net against a reference.")
    parser.add_argument("--reference", required=True, help="LABEL=SPEF of sign-off")
    parser.add_argument("--spef", action="append", default=[], help="LABEL=SPEF to compare, repeated")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same layout")
    parser.add_argument("--lef", required=True, help="technology LEF, for its vias")
    parser.add_argument("--clock-port", default="core_clk")
    parser.add_argument("--min-length", type=float, default=10.0, help="um of wire for a signal net to count")
    parser.add_argument("--per-layer", type=int, default=500, help="signal nets drawn per layer")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--layers-csv", help="per-net lengths and cuts, written here")
    parser.add_argument("--note", action="append", default=[], help="line for the head of the report, repeated")
    parser.add_argument("--timing", action="append", default=[], help="CORNER:LABEL=FILE of a timing session")
    parser.add_argument("--stages", default="signoff,flow", help="labels of the stage tables, comma-separated")
    parser.add_argument("--setting", default="flow_net", help="label of the sessions with the chosen setting")
    parser.add_argument("--bare", default="flow", help="label of the sessions without a setting")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps allowed at the sinks with the setting")
    parser.add_argument("--slice-timing", action="append", default=[], help="CORNER:LABEL=FILE of a slice session")
    parser.add_argument("--slice-db", default="", help="slice layout, for the report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        reference_label, reference_path = next(iter(labelled([args.reference], "--reference").items()))
        others_paths = labelled(args.spef, "--spef")
        if not others_paths:
            raise CompareError("no SPEF to compare")
        layout = read_layout(args.def_path, args.lef)
        if args.layers_csv:
            write_layers_csv(args.layers_csv, layout)

        clocks = clock_groups(layout, args.clock_port)
        taken = {name for names in clocks.values() for name in names}
        signals = signal_groups(layout, taken, args.min_length, args.per_layer, args.seed)
        groups = {**clocks, **signals}
        for title, names in groups.items():
            if not names:
                raise CompareError(f"{title}: no net found")
        trunk = clocks[CLOCK_GROUPS[0][0]]

        spefs = {label: read_spef(path, set(trunk)) for label, path in others_paths.items()}
        reference_spef = read_spef(reference_path, set(trunk))
        reference = reference_spef[0]
        others = {label: nets for label, (nets, _) in spefs.items()}

        text = [f"Reference {reference_label}: {reference_path}"]
        text += [f"Compared {label}: {path}" for label, path in others_paths.items()]
        text.append(f"Layout: {args.def_path}")
        text += args.note
        text.append("")

        text.append("Nets in each file:\n")
        count_rows = [[reference_label, len(reference), 0, 0]]
        for label, nets in others.items():
            count_rows.append([label, len(nets), len(set(nets) - set(reference)), len(set(reference) - set(nets))])
        text.append(format_table(["parasitics", "nets", f"not in {reference_label}", f"only in {reference_label}"],
                                 count_rows, ["{}", "{}", "{}", "{}"]))
        text.append("")

        text.append("Relative difference from the reference, in percent (mean, and the largest by size):\n")
        header = ["group", "parasitics", "nets", "C mean", "C max", "R mean", "R max"]
        text.append(format_table(header, group_rows(groups, reference, others),
                                 ["{}", "{}", "{}", "{:+.1f}", "{:+.1f}", "{:+.1f}", "{:+.1f}"]))
        text.append("")

        text.append(f"Clock trunk and H-tree nets ({reference_label} C in fF and R in ohm, others in percent):\n")
        header = ["net", "C", "R"]
        for label in others:
            header += [f"C {label}", f"R {label}"]
        header += ["wire um", "vias"]
        text.append(format_table(header, net_rows(trunk, layout, reference_spef, spefs),
                                 ["{}", "{:.2f}", "{:.1f}"] + ["{:+.1f}"] * (2 * len(others)) + ["{:.1f}", "{}"]))
        text.append("")

        text.append("Their RC networks: resistors in each file, and the largest Elmore delay from the driver "
                    f"to a load, couplings grounded ({reference_label} in ps, others as the difference):\n")
        header = ["net", f"resistors {reference_label}"] + [f"resistors {label}" for label in others] + \
                 [f"Elmore {reference_label}"] + [f"Elmore {label} d" for label in others]
        text.append(format_table(header, network_rows(trunk, reference_spef, spefs),
                                 ["{}"] + ["{}"] * (len(others) + 1) + ["{:.2f}"] + ["{:+.2f}"] * len(others)))
        text.append("")

        timing = sessions(args.timing, "--timing")
        if not timing:
            raise CompareError("no timing session")
        constraints = sorted({figures.get("sdc", "?") for by_label in timing.values() for figures in by_label.values()})
        text.append(f"Timing: one session for each corner and set of parasitics, {', '.join(sorted(timing))}, "
                    f"with {' '.join(constraints)} and scan_en held low.")
        text.append("")
        stage_labels = args.stages.split(",")
        text.append(timing_text({corner: {label: by_label[label] for label in stage_labels if label in by_label}
                                 for corner, by_label in timing.items()}, reference_label))

        text.append("Clock trunk setting")
        text.append("")
        text.append("Each fitted session derates the trunk buffers (clock_trunk_*) and the H-tree buffers "
                    "(clock_h0_*, clock_h1_*, clock_h2_*), or the nets that they and the core_clk port drive, "
                    "with one factor for each group and side, fitted by least squares to sign-off's arrivals at "
                    "u_slice_0..7/core_clk and clock_tap_divider/A of the same corner. The SDC global column "
                    "is the factor that gives the flow's own arrivals, found from the group derated by 1 and by "
                    "2. It equals the SDC's 1.05 and 0.95, so a per-object derate replaces the global one "
                    "rather than scaling it, and the fitted factors are given in full. The derates are set "
                    "after the SDC is read. The _again sessions then read the SDC once more, so that the port "
                    "budgets count from the register at the mean of the corrected tree. The chosen setting is "
                    f"{args.setting}, the kind of derate that the layout flow sets, which must bring every sink "
                    f"within {args.tolerance:g} ps of sign-off.")
        fixed = {label: figures["settings"] for by_label in timing.values() for label, figures in by_label.items()
                 if figures["derate"]}
        for label, files in fixed.items():
            if not files:
                raise CompareError(f"{label}: no settings file named")
            text.append("")
            text.append(f"The {label} sessions are not fitted. They read {' and then '.join(files)}, set its "
                        "clock_net_derate on the same nets with lcf::derate_clock_nets, as the layout flow's ECO "
                        "stages do, and then read the SDC again. The same limit applies to them, and their "
                        f"columns without the setting are the {args.bare} sessions.")
        text.append("")
        setting, failures = setting_text(timing, reference_label, args.setting, args.bare, args.tolerance)
        text.append(setting)

        slices = sessions(args.slice_timing, "--slice-timing")
        if not slices:
            text.append("Slice: not compared in this run.")
        else:
            text.append(f"Slice: {args.slice_db}, one session for each corner and set of parasitics, with "
                        f"{' '.join(sorted({f.get('sdc', '?') for s in slices.values() for f in s.values()}))}. "
                        "Latency of the rising-edge registers of core_clk (SRAMs left out), and slack, in ps:\n")
            text.append(slice_text(slices, reference_label))
    except CompareError as error:
        print(f"spef compare: FAIL: {error}", file=sys.stderr)
        return 1

    with open(args.report, "w") as stream:
        stream.write("\n".join(text).rstrip() + "\n")
    print("\n".join(text))
    if failures:
        print(f"spef compare: FAIL: beyond {args.tolerance:g} ps: {'; '.join(failures)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
