#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan targets of a placed DEF
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

STAGES = ["synth", "floorplan", "place", "cts", "route", "final"]
WITHDRAWN = {"fakeram_256x64"}

# Slice utilization is (cells, taps and macros) over the core, as signoff
# counts it. The 53% is the specification's target. It is judged on the
# placed slice, the last stage that CI builds, and the clock tree and hold
# buffers add about 3 points after placement, so a placed slice may lie 3
# points either side.
SLICE_UTILIZATION = (53.0, 3.0)
SLICE_ASPECT = (1.3, 0.05)
TOP_ASPECT = (2.0, 0.02)
MAX_CHANNEL_UM = 12.0
MAX_EDGE_GAP_UM = 12.0
PLAN_TOLERANCE_UM = 0.25
ROW_UM = 0.27
ENGINE_ROWS = 4
MIN_KEEPOUT_UM = 1.0
CORNER_UM = 15.0
EDGE_UM = 1.0
PIN_ALIGN_UM = 0.01
POWER_REACH_UM = 45.0
BUFFER_MASTERS = ("BUF", "HB", "INV")

LEVELS = {
    "lcf_slice": {"signal_top": "M6", "supply_top": "M6", "chains": 16},
    "lcf_fabric": {"signal_top": "M7", "supply_top": "M9", "chains": 8,
                   "power_layers": ["M8", "M9"], "slices": 8, "slice_chains": 16},
}

# The compact derivative has the fabric's netlist and slices on a smaller
# die, and its channels and row ends must also match the settings.
LEVELS["lcf_fabric_compact"] = dict(LEVELS["lcf_fabric"], planned_channels=True)


class ReadError(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise ReadError(f"unknown layer {name}")
    return int(match.group(1))


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path, macros):
    tokens = Path(path).read_text().replace(";", " ; ").split()
    index = 0
    while index < len(tokens):
        if tokens[index] == "PROPERTYDEFINITIONS":
            index = tokens.index("PROPERTYDEFINITIONS", index + 1)
        elif tokens[index] == "MACRO":
            name = tokens[index + 1]
            macro = {"size": None, "class": "", "pins": {}}
            index += 2
            pin = None
            layer = None
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
                word = tokens[index]
                if word == "SIZE":
                    macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                elif word == "CLASS" and not macro["class"]:
                    macro["class"] = tokens[index + 1]
                elif word == "PIN":
                    pin = tokens[index + 1]
                    macro["pins"][pin] = []
                elif word == "OBS":
                    pin = None
                elif word == "LAYER":
                    layer = tokens[index + 1]
                elif word == "RECT" and pin is not None:
                    coords = [float(value) for value in tokens[index + 1:index + 5]]
                    macro["pins"][pin].append((layer, coords))
                index += 1
            if macro["size"] is None:
                raise ReadError(f"{path}: macro {name} has no SIZE")
            macros[name] = macro
        index += 1


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def section(tokens, index):
    items = []
    current = []
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and not current:
            return index + 2, items
        if word == ";":
            items.append(current)
            current = []
        else:
            current.append(word)
        index += 1
    raise ReadError("section without END")


def read_def(path):
    text = Path(path).read_text()
    tokens = text.replace(";", " ; ").split()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {},
              "pins": {}, "nets": {}, "special_layers": {}, "wire_layers": set(),
              "blockages": []}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "UNITS" and tokens[index + 1] == "DISTANCE":
            design["units"] = float(tokens[index + 3])
            index += 4
        elif word == "DIEAREA":
            values = [float(value) for value in tokens[index + 1:index + 9] if value not in "()"]
            design["die"] = [value / design["units"] for value in values[:4]]
            index += 1
        elif word == "ROW":
            row = tokens[index:tokens.index(";", index)]
            x, y = float(row[3]), float(row[4])
            count_x, count_y = int(row[7]), int(row[9])
            step_x = float(row[11]) if len(row) > 11 else 0.0
            design["rows"].append((x, y, count_x, count_y, step_x))
            index += len(row)
        elif word == "COMPONENTS":
            index, items = section(tokens, tokens.index(";", index) + 1)
            for item in items:
                read_component(item, design)
        elif word == "PINS":
            index, items = section(tokens, tokens.index(";", index) + 1)
            for item in items:
                read_pin(item, design)
        elif word == "SPECIALNETS":
            index, items = section(tokens, tokens.index(";", index) + 1)
            for item in items:
                read_special_net(item, design)
        elif word == "NETS":
            index, items = section(tokens, tokens.index(";", index) + 1)
            for item in items:
                read_net(item, design)
        elif word == "BLOCKAGES":
            index, items = section(tokens, tokens.index(";", index) + 1)
        else:
            index += 1
    if design["die"] is None:
        raise ReadError(f"{path}: no DIEAREA")
    units = design["units"]
    design["rows"] = [(x / units, y / units, count_x, count_y, step_x / units)
                      for x, y, count_x, count_y, step_x in design["rows"]]
    return design


def placement(item, units):
    for key in ("PLACED", "FIXED", "COVER"):
        if key in item:
            at = item.index(key)
            return float(item[at + 2]) / units, float(item[at + 3]) / units, item[at + 5]
    return None


def read_component(item, design):
    name, master = plain(item[1]), item[2]
    units = design["units"]
    halo = None
    if "HALO" in item:
        at = item.index("HALO")
        if item[at + 1] == "SOFT":
            at += 1
        halo = [float(value) / units for value in item[at + 1:at + 5]]
    design["components"][name] = {"master": master, "place": placement(item, units), "halo": halo}


def read_pin(item, design):
    units = design["units"]
    name = plain(item[1])
    layers = [item[at + 1] for at, word in enumerate(item) if word == "LAYER"]
    supply = "USE" in item and item[item.index("USE") + 1] in ("POWER", "GROUND")
    design["pins"][name] = {"layers": layers, "place": placement(item, units), "supply": supply}


def read_special_net(item, design):
    name = plain(item[1])
    layers = design["special_layers"].setdefault(name, {})
    units = design["units"]
    layer = None
    at = item.index("+") if "+" in item else len(item)
    while at < len(item):
        word = item[at]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON") and at + 1 < len(item) \
                and re.fullmatch(r"M\d+", item[at + 1]):
            layer = item[at + 1]
            layers.setdefault(layer, [float("inf"), float("inf"), float("-inf"), float("-inf")])
            at += 2
        elif word == "(" and layer is not None:
            box = layers[layer]
            for axis, text in enumerate(item[at + 1:at + 3]):
                if text != "*":
                    box[axis] = min(box[axis], float(text) / units)
                    box[axis + 2] = max(box[axis + 2], float(text) / units)
            at = item.index(")", at) + 1
        else:
            at += 1


def read_net(item, design):
    name = plain(item[1])
    connections = []
    at = 2
    while at < len(item) and item[at] == "(":
        connections.append((plain(item[at + 1]), plain(item[at + 2])))
        at += 4
    design["nets"][name] = connections
    for position, word in enumerate(item[at:], start=at):
        if word in ("ROUTED", "FIXED", "NEW") and position + 1 < len(item):
            design["wire_layers"].add(item[position + 1])


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def read_settings(paths):
    settings = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*(?:set|export)\s+(\w+)\s*=?\s*(\S+)", text, re.M):
            settings.setdefault(match.group(1), match.group(2))
        match = re.search(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)", text)
        if match:
            settings.setdefault("MIN_ROUTING_LAYER", match.group(1))
            settings.setdefault("MAX_ROUTING_LAYER", match.group(2))
        match = re.search(r"scan::stitch\s+\S+\s+(\d+)", text)
        if match:
            settings.setdefault("SCAN_CHAINS", match.group(1))
            settings.setdefault("SCAN_STITCH_STAGE", Path(path).stem)
    return settings


def setting_um(settings, name):
    value = settings.get(name)
    if value is None:
        raise ReadError(f"no {name} in the settings")
    try:
        return float(value)
    except ValueError:
        raise ReadError(f"{name} is {value}, not a number")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box_of(component, macros):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def transform(component, macros, local_x, local_y):
    """Point of a macro's own frame in die coordinates."""
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient == "N":
        return x + local_x, y + local_y
    if orient == "FS":
        return x + local_x, y + height - local_y
    if orient == "FN":
        return x + width - local_x, y + local_y
    if orient == "S":
        return x + width - local_x, y + height - local_y
    raise ReadError(f"orientation {orient} is not handled")


def pin_centre(component, macros, pin):
    shapes = macros[component["master"]]["pins"].get(pin)
    if not shapes:
        raise ReadError(f"{component['master']} has no pin {pin}")
    x0, y0, x1, y1 = shapes[0][1]
    return transform(component, macros, (x0 + x1) / 2, (y0 + y1) / 2)


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_UM else "inside"


def macro_instances(design, macros):
    found = {}
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro and macro["class"] == "BLOCK":
            if component["place"] is None:
                raise ReadError(f"macro {name} is not placed")
            found[name] = component
    return found


# ----------------------------------------------------------------------------
# Checks of both levels
# ----------------------------------------------------------------------------
def check_withdrawn(design, macros, level):
    found = sorted(name for name, component in design["components"].items()
                   if component["master"] in WITHDRAWN)
    if found:
        return False, f"{len(found)} instances of fakeram_256x64, such as {found[0]}"
    return True, "no instance of fakeram_256x64"


def check_keepout(design, macros, level):
    die = design["die"]
    missing = []
    blocks = macro_instances(design, macros)
    if not blocks:
        return False, "no macro found"
    for name, component in blocks.items():
        if component["halo"] is not None:
            if min(component["halo"]) < MIN_KEEPOUT_UM:
                missing.append(f"{name} halo {min(component['halo']):.2f} um")
            continue
        x0, y0, x1, y1 = box_of(component, macros)
        grown = [max(die[0], x0 - MIN_KEEPOUT_UM), max(die[1], y0 - MIN_KEEPOUT_UM),
                 min(die[2], x1 + MIN_KEEPOUT_UM), min(die[3], y1 + MIN_KEEPOUT_UM)]
        for row_x, row_y, count_x, count_y, step_x in design["rows"]:
            row = [row_x, row_y, row_x + count_x * step_x, row_y + ROW_UM * count_y]
            if row[0] < grown[2] and row[2] > grown[0] and row[1] < grown[3] and row[3] > grown[1]:
                missing.append(f"{name} has rows within {MIN_KEEPOUT_UM} um")
                break
    if missing:
        return False, f"{len(missing)} of {len(blocks)} macros lack a keep-out: {missing[0]}"
    return True, f"{len(blocks)} macros with a keep-out of at least {MIN_KEEPOUT_UM} um"


def check_layers(design, macros, level, settings):
    rules = LEVELS[level]
    problems = []
    top = settings.get("MAX_ROUTING_LAYER")
    if top is None:
        raise ReadError("no MAX_ROUTING_LAYER or set_routing_layers in the settings")
    if top != rules["signal_top"]:
        problems.append(f"flow routes signals to {top}")
    limit = layer_number(rules["signal_top"])
    high_pins = [name for name, pin in design["pins"].items() if not pin["supply"]
                 and any(layer_number(layer) > limit for layer in pin["layers"])]
    if high_pins:
        problems.append(f"{len(high_pins)} pins above {rules['signal_top']}, such as {high_pins[0]}")
    high_wires = [layer for layer in design["wire_layers"] if layer_number(layer) > limit]
    if high_wires:
        problems.append(f"signal wires on {sorted(high_wires)}")
    supply_layers = set()
    for layers in design["special_layers"].values():
        supply_layers |= set(layers)
    if not supply_layers:
        problems.append("no supply wires")
    elif max(layer_number(layer) for layer in supply_layers) > layer_number(rules["supply_top"]):
        problems.append(f"supply wires above {rules['supply_top']}")
    die = design["die"]
    for layer in rules.get("power_layers", []):
        for net in ("VDD", "VSS"):
            box = design["special_layers"].get(net, {}).get(layer)
            if box is None:
                problems.append(f"no {net} on {layer}")
            elif max(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3]) > POWER_REACH_UM:
                problems.append(f"{net} on {layer} stops over {POWER_REACH_UM:.0f} um short of a die edge")
    detail = f"signals to {top}, supply on {','.join(sorted(supply_layers, key=layer_number))}"
    if problems:
        return False, "; ".join(problems)
    return True, detail


def through_buffers(design, net, pins_of, masters):
    """Nets that a net reaches through buffers and inverters."""
    reached = [net]
    for current in reached:
        for instance, pin in design["nets"].get(current, []):
            master = masters.get(instance, "")
            if pin == "A" and master.startswith(BUFFER_MASTERS):
                output = pins_of.get(instance, {}).get("Y")
                if output and output not in reached:
                    reached.append(output)
    return reached


def chain_from(design, start_net, pins_of, masters):
    """Follows a chain from a scan input's net to a scan_out port."""
    net = start_net
    flops = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        nets = through_buffers(design, net, pins_of, masters)
        step = None
        for current in nets:
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN" and pin.startswith("scan_out["):
                    return pin, flops
                if pin == "SI" and step is None:
                    step = instance
        if step is None:
            return None, flops
        flops += 1
        net = pins_of.get(step, {}).get("QN") or pins_of.get(step, {}).get("Q")
    return None, flops


def check_scan(design, macros, level, settings, stage):
    rules = LEVELS[level]
    stitch_stage = settings.get("SCAN_STITCH_STAGE")
    if stitch_stage not in STAGES:
        raise ReadError("no SCAN_STITCH_STAGE or scan::stitch in the settings")
    if not design["nets"]:
        raise ReadError("DEF has no NETS")
    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net
    masters = {name: component["master"] for name, component in design["components"].items()}
    stitched = []
    for chain in range(rules["chains"]):
        start = pins_of.get("PIN", {}).get(f"scan_in[{chain}]")
        if start is None:
            raise ReadError(f"no net on scan_in[{chain}]")
        end, flops = chain_from(design, start, pins_of, masters)
        if end == f"scan_out[{chain}]" and flops > 0:
            stitched.append(flops)
    # Spare flops (name prefix spare_) are no design register, join no chain
    # and are held by the spare check instead.
    scan_flops = [name for name, component in design["components"].items()
                  if "SI" in macros.get(component["master"], {}).get("pins", {}) and not name.startswith("spare_")]
    detail = f"{len(stitched)} of {rules['chains']} own chains stitched"
    if stitched:
        detail += f", {min(stitched)} to {max(stitched)} flops"
    ok = len(stitched) == rules["chains"]
    if stitched and sum(stitched) != len(scan_flops):
        detail += f", {len(scan_flops) - sum(stitched)} of {len(scan_flops)} scan flops outside them"
        ok = False
    if "slices" in rules:
        joined = 0
        for slice_index in range(rules["slices"]):
            instance = pins_of.get(f"u_slice_{slice_index}", {})
            for chain in range(rules["slice_chains"]):
                port = 8 + rules["slice_chains"] * slice_index + chain
                top_in = pins_of["PIN"].get(f"scan_in[{port}]")
                top_out = pins_of["PIN"].get(f"scan_out[{port}]")
                slice_in = instance.get(f"scan_in[{chain}]")
                slice_out = instance.get(f"scan_out[{chain}]")
                if top_in and slice_out and \
                   slice_in in through_buffers(design, top_in, pins_of, masters) and \
                   top_out in through_buffers(design, slice_out, pins_of, masters):
                    joined += 1
        expected = rules["slices"] * rules["slice_chains"]
        detail += f", {joined} of {expected} slice chains on their ports"
        ok = ok and joined == expected
    if not stitched and STAGES.index(stage) < STAGES.index(stitch_stage):
        return True, f"not stitched, as expected before the {stitch_stage} stage ({detail})"
    if not stitched:
        return False, f"not stitched at the {stage} stage ({detail})"
    return ok, detail


# ----------------------------------------------------------------------------
# Slice checks
# ----------------------------------------------------------------------------
def check_slice_utilization(design, macros, level):
    die = design["die"]
    core = (die[2] - die[0]) * (die[3] - die[1])
    area = 0.0
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            raise ReadError(f"no LEF for {component['master']}")
        if macro["class"] in ("CORE", "BLOCK", "ENDCAP") or macro["class"] == "CORE_WELLTAP":
            if component["master"].startswith(("FILLER", "DECAP")):
                continue
            area += macro["size"][0] * macro["size"][1]
    value = 100.0 * area / core
    target, tolerance = SLICE_UTILIZATION
    detail = f"{value:.1f}% (target {target:.0f} +/- {tolerance:.0f})"
    return abs(value - target) <= tolerance, detail


def check_slice_aspect(design, macros, level):
    die = design["die"]
    value = (die[2] - die[0]) / (die[3] - die[1])
    target, tolerance = SLICE_ASPECT
    return abs(value - target) <= tolerance, f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {value:.3f}:1"


def engine_index(pin, level):
    match = re.fullmatch(r"(eng_\w+?)(?:\[(\d+)\])?", pin)
    bit = int(match.group(2) or 0)
    width = {"eng_req_data": 48, "eng_rsp_tag": 17, "eng_rsp_data": 64}.get(match.group(1), 1)
    return bit // width


def check_slice_pins(design, macros, level):
    die = design["die"]
    wrong = []
    spans = {}
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = edge_of(pin["place"][:2], die)
        if name.startswith("eng_"):
            port = engine_index(name, level)
            spans.setdefault(port, []).append(pin["place"][0])
            if side != "north":
                wrong.append(f"{name} on {side}")
        elif name in ("VDD", "VSS"):
            continue
        elif name == "core_clk":
            centre = (die[0] + die[2]) / 2
            if side != "south" or abs(pin["place"][0] - centre) > 1.0:
                wrong.append(f"core_clk at {pin['place'][0]:.2f} on {side}, not the south centre")
        elif side != "south":
            wrong.append(f"{name} on {side}")
    for port in range(3):
        if port in spans and port + 1 in spans and max(spans[port]) >= min(spans[port + 1]):
            wrong.append(f"engine port {port} overlaps port {port + 1}")
    if len(spans) != 4:
        wrong.append(f"{len(spans)} engine ports found")
    if wrong:
        return False, f"{len(wrong)} misplaced: {wrong[0]}"
    return True, "engine ports 0 to 3 on the north edge, west to east; band pins and core_clk on the south edge"


def check_slice_macros(design, macros, level):
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    middle = (die[1] + die[3]) / 2
    wrong = []
    blocks = macro_instances(design, macros)
    for name, component in blocks.items():
        macro = macros[component["master"]]
        x0, y0, x1, y1 = box_of(component, macros)
        pin_x = [transform(component, macros, (shape[1][0] + shape[1][2]) / 2, 0.0)[0]
                 for pin, shapes in macro["pins"].items() if pin not in ("VDD", "VSS") for shape in shapes[:1]]
        pin_side = sum(pin_x) / len(pin_x)
        facing = "east" if pin_side > (x0 + x1) / 2 else "west"
        inward = "east" if (x0 + x1) / 2 < centre else "west"
        if facing != inward:
            wrong.append(f"{name} ({component['place'][2]}) has its pins to the {facing}")
        if component["master"] == "fakeram7_128x64" and y0 - die[1] > EDGE_UM:
            wrong.append(f"{name} is {y0 - die[1]:.2f} um off the south edge")
        if component["master"] == "fakeram7_64x28":
            if min(x0 - die[0], die[2] - x1) > EDGE_UM:
                wrong.append(f"{name} is off the west and east edges")
            if y0 < middle:
                wrong.append(f"{name} lies in the south half")
    if not blocks:
        return False, "no macro found"
    if wrong:
        return False, f"{len(wrong)} wrong: {wrong[0]}"
    return True, f"{len(blocks)} SRAMs on their edges, pins facing the centre"


# ----------------------------------------------------------------------------
# Fabric checks
# ----------------------------------------------------------------------------
def slices(design):
    found = {}
    for name, component in design["components"].items():
        match = re.fullmatch(r"u_slice_(\d)", name)
        if match:
            found[int(match.group(1))] = component
    if sorted(found) != list(range(LEVELS["lcf_fabric"]["slices"])):
        raise ReadError(f"slices found: {sorted(found)}")
    for index, component in found.items():
        if component["place"] is None:
            raise ReadError(f"u_slice_{index} is not placed")
    return found


def check_top_outline(design, macros, level):
    die = design["die"]
    value = (die[2] - die[0]) / (die[3] - die[1])
    target, tolerance = TOP_ASPECT
    return abs(value - target) <= tolerance, f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {value:.3f}:1"


def check_top_channels(design, macros, level, settings):
    die = design["die"]
    found = slices(design)
    gaps = []
    for row in (range(0, 4), range(4, 8)):
        boxes = sorted((box_of(found[index], macros) for index in row), key=lambda box: box[0])
        edges = [die[0]] + [value for box in boxes for value in (box[0], box[2])] + [die[2]]
        gaps.append([edges[at + 1] - edges[at] for at in range(0, len(edges), 2)])
    widest = max(max(row) for row in gaps)
    narrowest = min(min(row) for row in gaps)
    text = " / ".join(" ".join(f"{gap:.2f}" for gap in row) for row in gaps)
    ok = widest <= MAX_CHANNEL_UM and narrowest >= 0.0
    detail = f"row ends and channels, north / south: {text} um (limit {MAX_CHANNEL_UM:.0f}"
    if not LEVELS[level].get("planned_channels"):
        return ok, detail + ")"

    # planned channel and row end
    channel = setting_um(settings, "slice_channel_um")
    slice_width = macros[found[0]["master"]]["size"][0]
    row_end = (die[2] - die[0] - 4 * slice_width - 3 * channel) / 2
    planned = [row_end, channel, channel, channel, row_end]
    off = [f"{gap:.2f} against {plan:.2f}" for row in gaps for gap, plan in zip(row, planned)
           if abs(gap - plan) > PLAN_TOLERANCE_UM]
    detail += f", planned {row_end:.2f} and {channel:.2f} +/- {PLAN_TOLERANCE_UM})"
    if off:
        return False, f"{detail}; {len(off)} off the plan, such as {off[0]}"
    return ok, detail


def check_engine_rows(design, macros, level, settings):
    die = design["die"]
    found = slices(design)
    halo = setting_um(settings, "slice_halo_um")

    # Without core_margin_um, the rows' lower left corner gives the core
    # margin, which is the same on every side.
    if "core_margin_um" in settings:
        margin = setting_um(settings, "core_margin_um")
    elif design["rows"]:
        margin = min(min(row[0] for row in design["rows"]) - die[0],
                     min(row[1] for row in design["rows"]) - die[1])
    else:
        raise ReadError("no core_margin_um in the settings and no rows in the DEF")

    # The small term keeps an exact fit of four rows from rounding down to
    # three.
    counts = {}
    for index, component in found.items():
        x0, y0, x1, y1 = box_of(component, macros)
        gap = die[3] - y1 if index < 4 else y0 - die[1]
        counts[index] = (gap, max(0, math.floor((gap - margin - halo) / ROW_UM + 1e-6)))
    short = [f"u_slice_{index} leaves {rows} rows at {gap:.3f} um"
             for index, (gap, rows) in sorted(counts.items()) if rows < ENGINE_ROWS]
    gaps = [gap for gap, rows in counts.values()]
    fewest = min(rows for gap, rows in counts.values())
    detail = (f"engine edges {min(gaps):.3f} to {max(gaps):.3f} um from the die edge, "
              f"at least {fewest} rows between the {margin:.2f} um margin and the {halo:.2f} um halo "
              f"({ENGINE_ROWS} needed)")
    if short:
        return False, f"{detail}; {len(short)} short: {short[0]}"
    return True, detail


def check_top_macros(design, macros, level):
    die = design["die"]
    found = slices(design)
    wrong = []
    for index, component in found.items():
        x0, y0, x1, y1 = box_of(component, macros)
        north = index < 4
        orient = component["place"][2]
        if orient != ("N" if north else "FS"):
            wrong.append(f"u_slice_{index} is {orient}")
        gap = die[3] - y1 if north else y0 - die[1]
        if gap > MAX_EDGE_GAP_UM or gap < 0:
            wrong.append(f"u_slice_{index} is {gap:.2f} um from its engine edge")
    for row in (range(0, 4), range(4, 8)):
        order = [index for index in sorted(row, key=lambda index: found[index]["place"][0])]
        if order != list(row):
            wrong.append(f"row order {order}")
    for column in range(4):
        if abs(found[column]["place"][0] - found[column + 4]["place"][0]) > PIN_ALIGN_UM:
            wrong.append(f"u_slice_{column} and u_slice_{column + 4} are not in one column")
    if wrong:
        return False, f"{len(wrong)} wrong: {wrong[0]}"
    return True, "slices 0 to 3 R0 on the north edge, 4 to 7 MX on the south edge, in order"


def check_top_pins(design, macros, level):
    die = design["die"]
    found = slices(design)
    slice_pins = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance.startswith("u_slice_") and pin.startswith("eng_"):
                slice_pins[net] = (int(instance[-1]), pin)
    if not slice_pins:
        raise ReadError("no net joins a slice's engine pin")
    net_of = {pin: net for net, connections in design["nets"].items()
              for instance, pin in connections if instance == "PIN"}
    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net
    masters = {name: component["master"] for name, component in design["components"].items()}
    for net in list(slice_pins):
        for reached in through_buffers(design, net, pins_of, masters):
            slice_pins.setdefault(reached, slice_pins[net])
    wrong = []
    counts = {"north": 0, "south": 0, "east": 0, "west": 0}
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        point = pin["place"][:2]
        side = edge_of(point, die)
        if name.startswith("eng_"):
            slice_index = engine_index(name, level) // 4
            expected = "north" if slice_index < 4 else "south"
            target = slice_pins.get(net_of.get(name))
            if target is None:
                for reached in through_buffers(design, net_of.get(name), pins_of, masters):
                    target = target or slice_pins.get(reached)
            if target is None or target[0] != slice_index:
                wrong.append(f"{name} does not reach u_slice_{slice_index}")
            else:
                x, _ = pin_centre(found[slice_index], macros, target[1])
                if abs(x - point[0]) > PIN_ALIGN_UM:
                    wrong.append(f"{name} is {point[0] - x:+.3f} um off its slice pin")
        elif name.startswith("cop_"):
            expected = "east"
        elif name == "core_clk":
            corner = (side == "west" and point[1] - die[1] <= CORNER_UM) or \
                     (side == "south" and point[0] - die[0] <= CORNER_UM)
            if not corner:
                wrong.append(f"core_clk at ({point[0]:.2f}, {point[1]:.2f}), not the southwest corner")
            continue
        elif name.startswith(("axi_", "scan_")) or name in ("core_rst_n", "cfg_rst_n", "cfg_phase"):
            expected = "west"
        else:
            wrong.append(f"{name} belongs to no interface")
            continue
        if side != expected:
            wrong.append(f"{name} on {side}, not {expected}")
        elif side in counts:
            counts[side] += 1
    detail = ", ".join(f"{count} {side}" for side, count in counts.items())
    if wrong:
        return False, f"{len(wrong)} misplaced ({wrong[0]}); {detail}"
    return True, f"{detail}, engine pins on their slice pins, core_clk at the southwest corner"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--stage", required=True, choices=STAGES)
    args = parser.parse_args()

    try:
        macros = {}
        for lef in args.lef:
            read_lef(lef, macros)
        settings = read_settings(args.settings)
        design = read_def(args.def_file)
    except (OSError, ReadError, ValueError, IndexError) as error:
        print(f"FAIL  read: {error}")
        return 2

    if args.level == "lcf_slice":
        checks = [("utilization", check_slice_utilization), ("aspect", check_slice_aspect),
                  ("keepout", check_keepout), ("pin_sides", check_slice_pins),
                  ("macro_orientation", check_slice_macros)]
    else:
        checks = [("outline", check_top_outline),
                  ("channels", lambda d, m, l: check_top_channels(d, m, l, settings)),
                  ("engine_rows", lambda d, m, l: check_engine_rows(d, m, l, settings)),
                  ("keepout", check_keepout), ("pin_sides", check_top_pins),
                  ("macro_orientation", check_top_macros)]
    checks += [("routing_layers", lambda d, m, l: check_layers(d, m, l, settings)),
               ("scan_chains", lambda d, m, l: check_scan(d, m, l, settings, args.stage)),
               ("withdrawn_macro", check_withdrawn)]

    failures = 0
    for name, check in checks:
        try:
            ok, detail = check(design, macros, args.level)
        except (ReadError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            ok, detail = False, f"can't read: {error}"
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        failures += 0 if ok else 1
    print(f"{args.level}: {len(checks) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
