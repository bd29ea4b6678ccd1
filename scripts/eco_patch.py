#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Netlist patch from two syntheses, by structural match
# ============================================================================
"""Gate change from a new synthesis onto a released routed netlist.

Both netlists are simulated on one set of random values at their sources
(register and macro outputs, input ports), a source having the same values
in both when it has the same name. An endpoint (register, clock-gate or
macro input, output port) whose values differ is changed. Its cone in the
new synthesis is copied gate by gate down to nets whose values some routed
net has, and those routed nets are used. Released gates left without loads
are removed. The match only decides where a copy stops: the equivalence
check proves the edited netlist.
"""

import argparse
import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|lcf_slice)")
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_directions(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:]")
    for match in pattern.finditer(text):
        yield match.group(0)


def read_netlist(path):
    """Instances (name -> cell, pins) and the directions of the ports."""
    with open(path) as netlist:
        words = list(tokens(netlist.read()))
    instances = {}
    ports = {}
    position = 0

    def item_at(index):
        """One term of a connection, as a list of bit nets, most significant first."""
        name = words[index]
        if "'" in name:
            bits = name.split("'")[1][1:]
            return [f"constant_{b}" for b in bits], index + 1
        name = name.lstrip("\\")
        if index + 3 < len(words) and words[index + 1] == "[":
            if words[index + 3] == ":":
                high, low = int(words[index + 2]), int(words[index + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{b}]" for b in range(high, low + step, step)], index + 6
            return [f"{name}[{words[index + 2]}]"], index + 4
        return [name], index + 1

    def connection_at(index):
        if words[index] != "{":
            return item_at(index)
        bits = []
        index += 1
        while words[index] != "}":
            if words[index] == ",":
                index += 1
                continue
            more, index = item_at(index)
            bits.extend(more)
        return bits, index + 1

    while position < len(words):
        word = words[position]
        if word in ("input", "output"):
            position += 1
            width = 1
            low = 0
            if words[position] == "[":
                high, low = int(words[position + 1]), int(words[position + 3])
                width = high - low + 1
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = words[position].lstrip("\\")
                    for bit in range(width):
                        ports[f"{name}[{low + bit}]" if width > 1 else name] = word
                position += 1
            continue
        if word in ("module", "wire", "assign"):
            while words[position] != ";":
                position += 1
            position += 1
            continue
        if word == "endmodule":
            break
        if position + 2 < len(words) and words[position + 2] == "(" and word not in (";",):
            cell = word
            name = words[position + 1].lstrip("\\")
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    position += 3
                    if words[position] == ")":
                        position += 1
                        continue
                    bits, position = connection_at(position)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    position += 1
                else:
                    position += 1
            instances[name] = (cell, pins)
            position += 2
            continue
        position += 1
    return instances, ports


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
def read_functions(liberty_paths):
    """Output pin functions of every cell, as Python expressions on pin names."""
    functions = defaultdict(dict)
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = text
    return functions


def source_value(name):
    """Random values of a source, the same for one name in every netlist."""
    seed = hashlib.sha256(name.encode()).digest()
    return int.from_bytes(b"".join(hashlib.sha256(seed + bytes([i % 256, i // 256])).digest()
                                   for i in range(PATTERNS // 256)), "little") & MASK


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, outputs, functions):
        self.instances, self.ports = read_netlist(path)
        self.outputs = outputs
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}

    def is_source(self, name):
        cell = self.instances[name][0]
        return bool(SEQUENTIAL.match(cell))

    def value(self, net):
        """Simulated values of a net, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("constant_"):
                self.values[current] = MASK if current.endswith("1") else 0
            elif current not in self.driver:
                self.values[current] = source_value("port " + current if current in self.ports
                                                    else "open " + current)
            else:
                name, pin = self.driver[current]
                cell, pins = self.instances[name]
                if self.is_source(name):
                    self.values[current] = source_value(f"{name}/{pin}")
                else:
                    inputs = {p: n for p, n in pins.items() if p not in self.outputs[cell]}
                    waiting = [n for n in inputs.values() if n not in self.values]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    text = self.functions[cell].get(pin)
                    if text is None:
                        sys.exit(f"eco_patch: no function for {cell}/{pin}")
                    scope = {p: self.values[n] for p, n in inputs.items()}
                    self.values[current] = eval(text, {"__builtins__": {}}, scope) & MASK
            stack.pop()
        return self.values[net]


def endpoints(netlist, skip=()):
    """Functional inputs of registers, clock gates and macros, and output ports."""
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        if not SEQUENTIAL.match(cell) or name.startswith(skip):
            continue
        for pin, net in pins.items():
            if pin in netlist.outputs[cell] or pin in ("CLK", "SE", "SI"):
                continue
            if pin.startswith("scan_") or "clk" in pin:
                continue
            points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            points[("port", port)] = port
    return points


def preference(netlist, net):
    """Order of routed nets of equal values: registers, then synthesized gates."""
    if net in netlist.ports:
        return (0, net)
    name = netlist.driver[net][0]
    if netlist.is_source(name):
        return (1, net)
    return (2 if name.startswith("_") else 3, net)


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="rev2_")
    parser.add_argument("--revision", default="2")
    parser.add_argument("--skip", action="append", default=[],
                        help="name prefix of routed cells that are not the design's, such as spares")
    parser.add_argument("--keep", action="store_true", help="remove no released gate")
    parser.add_argument("--inner", action="store_true", help="read no output port's net, whose pin may lie on an upper layer")
    parser.add_argument("--merge", metavar="NOR2,NAND2,INV[,AOI22]",
                        help="cells that join a changed input's released net with one routed net, where that suffices")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    functions = read_functions(args.liberty)
    new = Netlist(args.patched, outputs, functions)
    routed = Netlist(args.routed, outputs, functions)

    # Routed nets by their values
    routed_by_value = {}
    skip = tuple(args.skip)
    candidates = [n for n in routed.driver if not routed.instances[routed.driver[n][0]][0].startswith(("FILL", "TAP", "DECAP"))
                  and not routed.driver[n][0].startswith(skip)
                  and not (args.inner and routed.ports.get(n) == "output")]
    candidates += [p for p, d in routed.ports.items() if d == "input"]
    for net in sorted(candidates, key=lambda n: preference(routed, n)):
        routed_by_value.setdefault(routed.value(net), net)

    new_points = endpoints(new)
    routed_points = endpoints(routed, skip)
    changed = []
    added_registers = []
    for point, net in sorted(new_points.items()):
        if point not in routed_points:
            if point[0] in routed.instances:
                sys.exit(f"eco_patch: {point} has no routed counterpart")
            if point[0] not in added_registers:
                added_registers.append(point[0])
            continue
        if new.value(net) != routed.value(routed_points[point]):
            changed.append(point)
    removed_points = sorted(set(p[0] for p in routed_points) - set(p[0] for p in new_points) - {"port"})
    if removed_points:
        sys.exit(f"eco_patch: registers removed by the change, not handled: {removed_points[:5]}")

    copied = {}
    connections = {}
    new_nets = {}
    order = []

    def net_for(net):
        value = new.value(net)
        if value in routed_by_value and net not in new_nets:
            return routed_by_value[value]
        if net in new_nets:
            return new_nets[net]
        if merge_cells and (~value & MASK) in routed_by_value:
            # A routed net of the opposite values, behind one inverter
            invert = f"merge_{len(order)}"
            new_nets[net] = f"{args.prefix}n{len(new_nets)}"
            new.instances[invert] = (merge_cells[2], {"A": "merge_a", "Y": net})
            copied[invert] = f"{args.prefix}{len(copied)}"
            order.append(invert)
            connections[invert] = {"A": routed_by_value[~value & MASK]}
            return new_nets[net]
        name, pin = new.driver[net]
        cell, pins = new.instances[name]
        if new.is_source(name) and name not in added_registers:
            sys.exit(f"eco_patch: source {name} has no routed match")
        new_nets[net] = f"{args.prefix}n{len(new_nets)}"
        if name not in copied:
            copied[name] = name if new.is_source(name) else f"{args.prefix}{len(copied)}"
            order.append(name)
            connections[name] = {}
            for p, n in sorted(pins.items()):
                if p in outputs[cell]:
                    if n != net and n not in new_nets:
                        new_nets[n] = f"{args.prefix}n{len(new_nets)}"
                else:
                    connections[name][p] = net_for(n)
        return new_nets[net]

    # A changed input whose new values are its released net's values joined
    # with those of one other routed net, by OR or by AND, takes that one
    # gate (a NOR2 or NAND2 and an inverter) in place of a copied cone.
    def merged(point):
        old_net = routed_points[point]
        old = routed.value(old_net)
        target = new.value(new_points[point])
        if old & ~target == 0:
            gate, wanted = 0, lambda value: value & ~target == 0 and value | old == target
        elif target & ~old == 0:
            gate, wanted = 1, lambda value: target & ~value == 0 and value & old == target
        else:
            return None
        found = next((net for value, net in routed_by_value.items() if wanted(value)), None)
        if found is None and gate == 0 and len(merge_cells) > 3:
            # Or the AND of two routed nets, as one AOI22 with the released net
            extra = target & ~old
            covering = [(value, net) for value, net in routed_by_value.items() if value & extra == extra]
            pair = next(((a, b) for i, (va, a) in enumerate(covering) for vb, b in covering[i + 1:]
                         if va & vb & ~target == 0), None)
            if pair is not None:
                join, invert = f"merge_{len(order)}", f"merge_{len(order) + 1}"
                middle, result = f"merge_n{len(new_nets)}", f"merge_n{len(new_nets) + 1}"
                new_nets[middle] = f"{args.prefix}n{len(new_nets)}"
                new_nets[result] = f"{args.prefix}n{len(new_nets)}"
                new.instances[join] = (merge_cells[3], {"A1": "a", "A2": "b", "B1": "c", "B2": "d", "Y": middle})
                new.instances[invert] = (merge_cells[2], {"A": middle, "Y": result})
                for name in (join, invert):
                    copied[name] = f"{args.prefix}{len(copied)}"
                    order.append(name)
                connections[join] = {"A1": pair[0], "A2": pair[1], "B1": old_net, "B2": old_net}
                connections[invert] = {"A": new_nets[middle]}
                print(f"  merged {point[0]} {point[1]}: OR with the AND of {pair[0]} and {pair[1]}")
                return new_nets[result]
        if found is None:
            # Else the smallest cone of the new synthesis that gives such a net
            best = None
            for net in new.driver:
                if wanted(new.value(net)):
                    size = cone_size(net, set())
                    if size is not None and (best is None or size < best[0]):
                        best = (size, net)
            if best is None:
                return None
            found = net_for(best[1])
        join_cell, invert_cell = merge_cells[gate], merge_cells[2]
        join, invert = f"merge_{len(order)}", f"merge_{len(order) + 1}"
        middle, result = f"merge_n{len(new_nets)}", f"merge_n{len(new_nets) + 1}"
        new_nets[middle] = f"{args.prefix}n{len(new_nets)}"
        new_nets[result] = f"{args.prefix}n{len(new_nets)}"
        new.instances[join] = (join_cell, {"A": "merge_a", "B": "merge_b", "Y": middle})
        new.instances[invert] = (invert_cell, {"A": middle, "Y": result})
        for name in (join, invert):
            copied[name] = f"{args.prefix}{len(copied)}"
            order.append(name)
        connections[join] = {"A": old_net, "B": found}
        connections[invert] = {"A": new_nets[middle]}
        print(f"  merged {point[0]} {point[1]}: {'OR' if gate == 0 else 'AND'} with {found}")
        return new_nets[result]

    def cone_size(net, seen, limit=40):
        """Gates that copying a net's cone takes, or None past the limit."""
        if new.value(net) in routed_by_value:
            return 0
        if merge_cells and (~new.value(net) & MASK) in routed_by_value:
            return 1
        if net not in new.driver:
            return None
        name = new.driver[net][0]
        if new.is_source(name):
            return None
        if name in seen:
            return 0
        seen.add(name)
        cell, pins = new.instances[name]
        total = 1
        for p, n in pins.items():
            if p in outputs[cell]:
                continue
            size = cone_size(n, seen, limit)
            if size is None:
                return None
            total += size
            if total > limit:
                return None
        return total

    merge_cells = args.merge.split(",") if args.merge else []
    reconnect = []
    for point in changed:
        if point[0] != "port" and merge_cells:
            result = merged(point)
            if result is not None:
                reconnect.append((point[0], point[1], result))
                continue
        if point[0] == "port":
            buffer = routed.driver[point[1]][0]
            if not routed.instances[buffer][0].startswith("BUF"):
                sys.exit(f"eco_patch: port {point[1]} has no buffer in the routed netlist")
            reconnect.append((buffer, "A", net_for(point[1])))
        else:
            reconnect.append((point[0], point[1], net_for(new_points[point])))
    for register in added_registers:
        cell, pins = new.instances[register]
        out_net = next(n for p, n in pins.items() if p in outputs[cell])
        net_for(out_net)

    # Each new register takes the clock net of a released register on the
    # same clock, the one whose name shares most with its own.
    neighbours = {}
    for register in added_registers:
        clock = new.value(new.instances[register][1]["CLK"])
        best = None
        for name, (cell, pins) in routed.instances.items():
            if not cell.startswith("SDF") or routed.value(pins["CLK"]) != clock:
                continue
            shared = len(os.path.commonprefix([name, register]))
            if best is None or (shared, -len(name)) > best[0]:
                best = ((shared, -len(name)), name)
        if best is None:
            sys.exit(f"eco_patch: no released register shares the clock of {register}")
        neighbours[register] = best[1]
        connections[register]["CLK"] = routed.instances[best[1]][1]["CLK"]

    # Released gates left without loads. A released net that a copied gate
    # reads keeps its driver.
    used = {target for pins in connections.values() for target in pins.values()}
    detached = defaultdict(int)
    for instance, pin, _ in reconnect:
        detached[routed.instances[instance][1][pin]] += 1
    removed = []
    queue = [] if args.keep else list(detached)
    while queue:
        net = queue.pop()
        if net not in routed.driver or net in routed.ports or net in used:
            continue
        if len(routed.loads.get(net, [])) > detached[net]:
            continue
        name, _ = routed.driver[net]
        cell, pins = routed.instances[name]
        if routed.is_source(name) or name in removed:
            continue
        if any(len(routed.loads.get(n, [])) > detached[n] for p, n in pins.items() if p in outputs[cell] and n != net):
            continue
        removed.append(name)
        for p, n in pins.items():
            if p not in outputs[cell]:
                detached[n] += 1
                queue.append(n)

    # Output
    def braced(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write("# " + "=" * 76 + "\n# " + args.out.split("/")[-1].removesuffix(".tmp") +
                  f"\n# Netlist patch of revision {args.revision}, written by eco_patch.py\n# " + "=" * 76 + "\n\n")
        out.write(f"# {len(order)} cells added, {len(removed)} removed, {len(reconnect)} pins reconnected\n\n")
        out.write("# Cells of the changed cones\n")
        for name in order:
            out.write(f"eco::add_cell {braced(copied[name])} {new.instances[name][0]}\n")
        out.write("\n# Nets of the copied gates\n")
        for net in new_nets.values():
            out.write(f"eco::add_net {net}\n")
        out.write("\n# Connections of the copied gates\n")
        for name in order:
            cell, pins = new.instances[name]
            for p, n in sorted(pins.items()):
                target = new_nets[n] if p in outputs[cell] else connections[name][p]
                out.write(f"eco::connect {braced(copied[name])} {p} {braced(target)}\n")
        out.write("\n# Clock, scan enable and chain place of the new registers\n")
        for register, neighbour in neighbours.items():
            out.write(f"eco::scan_neighbour {braced(register)} {braced(neighbour)}\n")
        out.write("\n# Changed register inputs and port buffers\n")
        for instance, pin, target in reconnect:
            out.write(f"eco::reconnect {braced(instance)} {pin} {braced(target)}\n")
        out.write("\n# Released gates that drive nothing now\n")
        for name in removed:
            out.write(f"eco::remove_cell {braced(name)}\n")
    print(f"eco_patch: {len(changed)} changed endpoints, {len(order)} cells added "
          f"({len(added_registers)} registers), {len(removed)} removed")
    for point in changed:
        print(f"  changed {point[0]} {point[1]}")
    for register in added_registers:
        print(f"  added register {register}")


if __name__ == "__main__":
    main()
