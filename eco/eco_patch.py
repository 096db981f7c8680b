#!/usr/bin/env python3
"""Functional patch from the release layout to the resynthesised netlist.

usage: eco_patch.py RELEASE_DEF NEW_NETLIST OUT_DIR --liberty LIB... --lef LEF...

Registers, ports and macros keep their names between the two netlists, so
every net of both is given a signature by bit-parallel random simulation over
the same values at register outputs, macro outputs and input ports. A
register, clock gate, macro or output port whose input signature differs has
changed. Its fan-in cone in the new netlist is rebuilt in the release layout
from existing nets of equal signature where there are any, and from new cells
where there are none. The old cones are swept once nothing reads them.
Equal signatures are no proof: the equivalence check afterwards is.
"""

import argparse
import gzip
import hashlib
import os
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1
HELD_PORTS = {"scan_en": 0}           # functional mode, as sign-off holds it
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
INVERTER = "INVx1_ASAP7_75t_L"
CELL_PREFIX = "eco_hash_"
NET_PREFIX = "eco_hash_net_"
DEPTH_MARGIN = 1


# LIBERTY

def liberty_expression(text, inputs):
    """Translate a Liberty function into a Python expression over MASK-wide ints."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {parse_unary()})"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            raise KeyError(token)
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    result = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return result


def read_liberty(paths):
    """Cells with their input pins and the functions of their output pins.

    A cell whose outputs have no function over its inputs (flops, clock
    gates) is a leaf: its outputs are sources of the simulation."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = pin = None
            for line in handle:
                group = re.match(r"\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", line)
                if group:
                    kind, name = group.groups()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, {"inputs": [], "outputs": {}})
                    elif kind == "pin" and stack[-2:] == ["cell", "pin"] and len(stack) == 3:
                        pin = name
                    continue
                if cell is not None and pin is not None and len(stack) == 3:
                    direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if direction:
                        if direction.group(1) == "input":
                            if pin not in cell["inputs"]:
                                cell["inputs"].append(pin)
                        else:
                            cell["outputs"].setdefault(pin, None)
                    function = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if function:
                        cell["outputs"][pin] = function.group(1)
                stack_change = line.count("{") - line.count("}")
                stack.extend(["other"] * stack_change)
                for _ in range(-stack_change):
                    kind = stack.pop() if stack else None
                    if kind == "pin":
                        pin = None
                    elif kind == "cell":
                        cell = None
    library = {}
    for name, cell in cells.items():
        evaluators = {}
        combinational = bool(cell["outputs"])
        for output, function in cell["outputs"].items():
            if function is None:
                combinational = False
                break
            try:
                code = liberty_expression(function, cell["inputs"])
            except (KeyError, ValueError):
                combinational = False
                break
            evaluators[output] = eval(f"lambda v: {code}", {"MASK": MASK})
        library[name] = {
            "inputs": cell["inputs"],
            "outputs": list(cell["outputs"]),
            "eval": evaluators if combinational else None,
        }
    return library


def read_lef_pins(paths, library):
    """Macro pins and their directions; macros are leaves."""
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = library.setdefault(words[1], {"inputs": [], "outputs": [], "eval": None})
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "INPUT":
                        macro["inputs"].append(pin)
                    else:
                        macro["outputs"].append(pin)
                    pin = None


# NETLISTS
# A netlist is (cells, ports): cells maps an instance to (master, {pin: net}),
# ports maps a port bit to its direction. Names follow the database: escaped
# Verilog names keep their brackets as \[ and \], port bits are name[i].

def database_name(identifier):
    if identifier.startswith("\\"):
        return identifier[1:].replace("[", "\\[").replace("]", "\\]")
    return identifier


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token_pattern = re.compile(r"\\\S+|\d+'[bB][01xXzZ]+|[A-Za-z_$][A-Za-z0-9_$]*|\d+|[()\[\]{},.:;=]")
    tokens = token_pattern.findall(text)
    widths = {}
    ports = {}
    cells = {}
    aliases = []
    position = 0

    def bits_of(index):
        """Bits of one expression, most significant first, and the next index."""
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                more, index = bits_of(index)
                bits.extend(more)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        constant = re.match(r"(\d+)'[bB]([01xXzZ]+)", token)
        if constant:
            digits = constant.group(2).rjust(int(constant.group(1)), "0")
            return ["1'b1" if digit == "1" else "1'b0" for digit in digits], index + 1
        name = database_name(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                index += 5
            else:
                low = high
                index += 3
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], index
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], index
        return [name], index

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            while token != ";" and token != "endmodule":
                position += 1
                token = tokens[position]
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = database_name(tokens[position])
                    if span:
                        widths[name] = span
                    if token != "wire":
                        if span:
                            high, low = span
                            step = -1 if high >= low else 1
                            for i in range(high, low + step, step):
                                ports[f"{name}[{i}]"] = token
                        else:
                            ports[name] = token
                position += 1
            position += 1
            continue
        if token == "assign":
            left, position = bits_of(position + 1)
            right, position = bits_of(position + 1)
            aliases.extend(zip(left, right))
            position += 1
            continue
        master = token
        instance = database_name(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                bits = []
            else:
                bits, position = bits_of(position)
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        position += 2
        cells[instance] = (master, pins)

    # assign statements join nets; the port keeps its name
    if aliases:
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            a, b = find(left), find(right)
            if a != b:
                if b in ports or b.startswith("1'b"):
                    parent[a] = b
                else:
                    parent[b] = a
        for instance, (master, pins) in cells.items():
            for pin, net in pins.items():
                pins[pin] = find(net)
        extra_buffers = 0
        for port, direction in ports.items():
            root = find(port)
            if root != port and direction == "output":
                cells[f"assign_{extra_buffers}"] = ("BUFx2_ASAP7_75t_L", {"A": root, "Y": port})
                extra_buffers += 1
    return cells, ports


def read_def(path):
    """Cells, ports and cell locations (lower left, in database units)."""
    cells = {}
    ports = {}
    places = {}
    section = None
    net = None
    in_header = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                words = line.split()
                if words and words[0] == "-":
                    cells[words[1]] = (words[2], {})
                    if "(" in words:
                        at = words.index("(")
                        places[words[1]] = (int(words[at + 1]), int(words[at + 2]))
            elif section == "PINS":
                words = line.split()
                if words and words[0] == "-":
                    net = words[1]
                if "DIRECTION" in words:
                    ports[net] = words[words.index("DIRECTION") + 1].lower()
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    places.setdefault(("port", net), (int(words[at + 1]), int(words[at + 2])))
            elif section == "NETS":
                words = line.split()
                if not words:
                    continue
                if words[0] == "-":
                    net = words[1]
                    in_header = net not in ("VDD", "VSS")
                    words = words[2:]
                if in_header:
                    index = 0
                    while index < len(words):
                        if words[index] == "(":
                            instance, pin = words[index + 1], words[index + 2]
                            if instance != "PIN":
                                cells[instance][1][pin] = net
                            index += 4
                        elif words[index] in ("+", ";"):
                            in_header = False
                            break
                        else:
                            index += 1
    ports = {name: direction for name, direction in ports.items() if name not in ("VDD", "VSS")}
    return cells, ports, places


# SIMULATION

def leaf_value(key):
    return int.from_bytes(hashlib.blake2b(key.encode(), digest_size=WIDTH // 8).digest(), "little")


class Netlist:
    def __init__(self, cells, ports, library):
        self.cells = cells
        self.ports = ports
        self.library = library
        self.driver = {}
        self.loads = {}
        for instance, (master, pins) in cells.items():
            cell = library.get(master)
            if cell is None:
                if pins:
                    raise SystemExit(f"eco_patch: no Liberty or LEF view of {master} ({instance})")
                continue
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, direction in ports.items():
            if direction == "output":
                self.loads.setdefault(port, []).append(("port", port))

    def is_leaf(self, instance):
        return self.library[self.cells[instance][0]]["eval"] is None

    def simulate(self):
        values = {"1'b0": 0, "1'b1": MASK}
        for port, direction in self.ports.items():
            if direction == "input":
                values[port] = HELD_PORTS.get(port, leaf_value("port:" + port))
        for net, (instance, pin) in self.driver.items():
            if self.is_leaf(instance):
                values[net] = leaf_value(f"leaf:{instance}:{pin}")
        for start in list(self.driver):
            if start in values:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                instance, pin = self.driver[net]
                master, pins = self.cells[instance]
                cell = self.library[master]
                missing = [pins[p] for p in cell["inputs"] if p in pins and pins[p] not in values
                           and pins[p] in self.driver]
                if missing:
                    stack.extend(missing)
                    if len(stack) > 10 * len(self.driver):
                        raise SystemExit(f"eco_patch: combinational loop through {instance}")
                    continue
                inputs = [values.get(pins.get(p), 0) for p in cell["inputs"]]
                for output, evaluate in cell["eval"].items():
                    if output in pins:
                        values[pins[output]] = evaluate(inputs)
                stack.pop()
        self.values = values
        return values

    def endpoints(self):
        """Inputs of leaf cells and output ports, keyed by (instance, pin)."""
        points = {}
        for instance, (master, pins) in self.cells.items():
            cell = self.library.get(master)
            if cell is None or cell["eval"] is not None:
                continue
            for pin, net in pins.items():
                if pin in cell["inputs"] and pin not in CLOCK_PINS:
                    points[(instance, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points

    def depths(self):
        """Logic gates from a leaf or port to each net; buffers and inverters count as none."""
        depth = {}
        for start in self.driver:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in depth:
                    stack.pop()
                    continue
                instance, _ = self.driver[net]
                master, pins = self.cells[instance]
                cell = self.library[master]
                if cell["eval"] is None:
                    depth[net] = 0
                    stack.pop()
                    continue
                inputs = [pins[p] for p in cell["inputs"] if p in pins]
                missing = [i for i in inputs if i not in depth and i in self.driver]
                if missing:
                    stack.extend(missing)
                    continue
                step = 0 if len(inputs) == 1 else 1
                depth[net] = step + max([depth.get(i, 0) for i in inputs] or [0])
                stack.pop()
        return depth

    def fanout_of(self, start):
        """Nets reached from a net through combinational cells."""
        reached = {start}
        stack = [start]
        while stack:
            net = stack.pop()
            for instance, pin in self.loads.get(net, []):
                if instance == "port" or self.is_leaf(instance):
                    continue
                for output in self.library[self.cells[instance][0]]["outputs"]:
                    out_net = self.cells[instance][1].get(output)
                    if out_net and out_net not in reached:
                        reached.add(out_net)
                        stack.append(out_net)
        return reached


# PATCH

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release_def")
    parser.add_argument("new_netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--points", nargs="*", default=[],
                        help="nets that the patched RTL keeps ahead of a late selection")
    parser.add_argument("--reference", help="the release RTL synthesised with the same nets kept")
    parser.add_argument("--point-netlist", help="the point's function synthesised on its own")
    parser.add_argument("--point-inputs", nargs="*", default=[],
                        help="POINT=PORT:NET,... nets of the new netlist on the point netlist's input ports")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    read_lef_pins(arguments.lef, library)
    old_cells, old_ports, places = read_def(arguments.release_def)
    new_cells, new_ports = read_verilog(arguments.new_netlist)
    old = Netlist(old_cells, old_ports, library)
    new = Netlist(new_cells, new_ports, library)
    print(f"eco_patch: release {len(old_cells)} cells, new netlist {len(new_cells)} cells")

    # Leaves must pair up by name, or the signatures mean nothing.
    old_leaves = {i for i in old_cells if old_cells[i][0] in library and old.is_leaf(i) and old_cells[i][1]}
    new_leaves = {i for i in new_cells if new.is_leaf(i)}
    unpaired = sorted(new_leaves - old_leaves)
    if unpaired:
        raise SystemExit(f"eco_patch: {len(unpaired)} registers or macros of the new netlist are not in the "
                         f"release layout: {unpaired[:10]}")
    if set(new_ports) != set(old_ports):
        raise SystemExit(f"eco_patch: the ports differ: {sorted(set(new_ports) ^ set(old_ports))[:10]}")

    old_values = old.simulate()
    new_values = new.simulate()

    # CHANGED ENDPOINTS
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    for point, new_net in sorted(new_points.items()):
        if point not in old_points:
            continue
        if old_values.get(old_points[point], 0) != new_values.get(new_net, 0):
            changed.append(point)
    if not changed:
        raise SystemExit("eco_patch: no register, macro or output changed its function")
    print(f"eco_patch: {len(changed)} changed endpoints")

    # REUSABLE NETS
    # Nets that read scan_en are left out: with scan_en held at 0 they look
    # like functional nets, but would carry scan_en into the new cone.
    test_nets = old.fanout_of("scan_en")
    by_value = {}
    for net, value in old_values.items():
        if net.startswith("1'b") or net in test_nets:
            continue
        if net not in old.driver and net not in old_ports:
            continue
        by_value.setdefault(value, []).append(net)

    def place_of_net(net):
        if net in old.driver:
            return places.get(old.driver[net][0])
        return places.get(("port", net))

    def nearest(candidates, target):
        if target is None:
            return candidates[0]
        return min(candidates, key=lambda n: (abs((place_of_net(n) or (1 << 40, 0))[0] - target[0])
                                              + abs((place_of_net(n) or (1 << 40, 0))[1] - target[1]), n))

    # CONE
    added_cells = {}      # name -> (master, {pin: net})
    added_nets = []
    resolved = {}
    reused = set()
    counter = [0]

    def new_name(prefix):
        counter[0] += 1
        return f"{prefix}{counter[0]}"

    # A release net is reused only if it lies no deeper in logic than the
    # new net that it stands for, plus DEPTH_MARGIN. A deeper one carries a
    # late path: in the first patch a shader bit was taken from the release's
    # op selection and the new logic missed setup at SS by 251 ps.
    old_depth = old.depths()
    new_depth = new.depths()

    def early(candidates, net):
        limit = new_depth.get(net, 0) + DEPTH_MARGIN
        return [candidate for candidate in candidates if old_depth.get(candidate, 0) <= limit]

    def resolve(net, target):
        if net in resolved:
            return resolved[net]
        if net.startswith("1'b"):
            raise SystemExit(f"eco_patch: constant {net} in a changed cone")
        value = new_values.get(net, 0)
        if early(by_value.get(value, []), net):
            result = nearest(early(by_value[value], net), target)
            reused.add(result)
            resolved[net] = result
            return result
        driver = new.driver.get(net)
        if early(by_value.get(MASK ^ value, []), net):
            source = nearest(early(by_value[MASK ^ value], net), target)
            reused.add(source)
            name = new_name(CELL_PREFIX)
            output = new_name(NET_PREFIX)
            added_cells[name] = (INVERTER, {"A": source, "Y": output})
            added_nets.append(output)
            resolved[net] = output
            return output
        if driver is None or new.is_leaf(driver[0]):
            raise SystemExit(f"eco_patch: {net} has no match in the release layout and no gate to copy")
        instance, _ = driver
        master, pins = new_cells[instance]
        name = new_name(CELL_PREFIX)
        connections = {}
        for pin in library[master]["outputs"]:
            if pin in pins:
                output = new_name(NET_PREFIX)
                connections[pin] = output
                added_nets.append(output)
                resolved[pins[pin]] = output
        for pin in library[master]["inputs"]:
            if pin in pins:
                connections[pin] = resolve(pins[pin], target)
        added_cells[name] = (master, connections)
        return resolved[net]

    reconnections = []
    all_changed = list(changed)

    # RECTIFICATION POINTS
    # A point is a net that the patched RTL keeps by name ahead of a late
    # selection. Its release function comes from the release RTL synthesised
    # with the same nets kept, and the release net that carries it is found
    # by signature. That net is then driven from a copy of the point's cone
    # in the new netlist, and its loads, the late selection among them, stay
    # as they are. Endpoints that still differ get their own cones below.
    # A point's cone in the new netlist may be built from late nets, since
    # synthesis shares logic with the selection after it. Such a point is
    # built from its function synthesised on its own instead, one copy per
    # point, with each input port on a net of the new netlist.
    point_inputs = {}
    for entry in arguments.point_inputs:
        point, _, mapping = entry.partition("=")
        point_inputs[point] = dict(pair.split(":", 1) for pair in mapping.split(","))
    point_cells, point_ports = read_verilog(arguments.point_netlist) if point_inputs else ({}, {})
    point_outputs = {}

    # A point input is a kept net of the new netlist, or the output of a
    # register, named reg:NAME, whose Q the new netlist may only have inverted.
    def point_source(name):
        if name.startswith("reg:"):
            register = name[4:]
            for instance, (master, pins) in new_cells.items():
                if instance.startswith(register + "$") and new.is_leaf(instance):
                    if "Q" in pins:
                        return new_values[pins["Q"]]
                    if "QN" in pins:
                        return MASK ^ new_values[pins["QN"]]
            raise SystemExit(f"eco_patch: no register {register} in the new netlist")
        if name not in new_values:
            raise SystemExit(f"eco_patch: {name} is not a net of the new netlist")
        return ("net", name)

    value_nets = {}

    def value_net(source, target):
        if isinstance(source, tuple):
            return resolve(source[1], target)
        if source in value_nets:
            return value_nets[source]
        value_nets[source] = register_net(source, target)
        return value_nets[source]

    def register_net(source, target):
        early_nets = [net for net in by_value.get(source, []) if old_depth.get(net, 0) <= DEPTH_MARGIN]
        if early_nets:
            result = nearest(early_nets, target)
            reused.add(result)
            return result
        early_nets = [net for net in by_value.get(MASK ^ source, []) if old_depth.get(net, 0) <= DEPTH_MARGIN]
        if not early_nets:
            raise SystemExit("eco_patch: a register output of the point netlist is not in the release layout")
        result = nearest(early_nets, target)
        reused.add(result)
        name = new_name(CELL_PREFIX)
        output = new_name(NET_PREFIX)
        added_cells[name] = (INVERTER, {"A": result, "Y": output})
        added_nets.append(output)
        return output

    def point_net(point, bit, target):
        if point not in point_outputs:
            nets = {}
            for port, direction in point_ports.items():
                if direction != "input":
                    continue
                name, _, index = port.partition("[")
                if name not in point_inputs[point]:
                    raise SystemExit(f"eco_patch: no net for port {name} of the point netlist")
                nets[port] = point_inputs[point][name] + ("\\[" + index[:-1] + "\\]" if index else "")
            local = {}

            def local_net(name):
                if name in nets:
                    return value_net(point_source(nets[name]), target)
                if name.startswith("1'b"):
                    return name
                if name not in local:
                    local[name] = new_name(NET_PREFIX)
                    added_nets.append(local[name])
                return local[name]

            for instance, (master, pins) in point_cells.items():
                added_cells[new_name(CELL_PREFIX)] = (master, {pin: local_net(net) for pin, net in pins.items()})
            point_outputs[point] = {port: local_net(port) for port, direction in point_ports.items()
                                    if direction == "output"}
        index = bit[bit.rindex("\\[") + 2:-2]
        outputs = [net for port, net in point_outputs[point].items() if port.endswith(f"[{index}]")]
        if len(outputs) != 1:
            raise SystemExit(f"eco_patch: the point netlist has no output bit {index} for {bit}")
        return outputs[0]

    if arguments.points:
        if not arguments.reference:
            raise SystemExit("eco_patch: --points needs --reference")
        reference_cells, reference_ports = read_verilog(arguments.reference)
        reference = Netlist(reference_cells, reference_ports, library)
        reference_values = reference.simulate()
        for point in arguments.points:
            bits = sorted(net for net in new.driver if net == point or net.startswith(point + "\\["))
            if not bits:
                raise SystemExit(f"eco_patch: point {point} is not a net of the new netlist")
            for bit in bits:
                if bit not in reference.driver:
                    raise SystemExit(f"eco_patch: point {bit} is not a net of the reference netlist")
                old_value = reference_values[bit]
                inverted = old_value not in by_value
                release_nets = by_value.get(MASK ^ old_value if inverted else old_value, [])
                if len(release_nets) != 1:
                    raise SystemExit(f"eco_patch: point {bit} has {len(release_nets)} release nets, not one")
                release_net = release_nets[0]
                loads = [point_load for point_load in old.loads.get(release_net, []) if point_load[0] != "port"]
                target = places.get(loads[0][0]) if loads else None
                net = point_net(point, bit, target) if point in point_inputs else resolve(bit, target)
                if inverted:
                    name = new_name(CELL_PREFIX)
                    output = new_name(NET_PREFIX)
                    added_cells[name] = (INVERTER, {"A": net, "Y": output})
                    added_nets.append(output)
                    net = output
                for instance, pin in loads:
                    reconnections.append((instance, pin, release_net, net))
                print(f"eco_patch: point {bit} is release net {release_net}{' inverted' if inverted else ''}, "
                      f"{len(loads)} loads moved")

        # Endpoints that the points already put right drop out.
        patched_cells = {name: (master, dict(pins)) for name, (master, pins) in old_cells.items()}
        patched_cells.update(added_cells)
        for instance, pin, old_net, net in reconnections:
            patched_cells[instance][1][pin] = net
        patched = Netlist(patched_cells, old_ports, library)
        patched_values = patched.simulate()
        patched_points = patched.endpoints()
        changed = [point for point in changed
                   if patched_values.get(patched_points[point], 0) != new_values.get(new_points[point], 0)]
        print(f"eco_patch: {len(changed)} endpoints still differ after the points")

    for instance, pin in changed:
        if instance == "port":
            raise SystemExit(f"eco_patch: output port {pin} changed; only registers are patched")
        target = places.get(instance)
        net = resolve(new_points[(instance, pin)], target)
        reconnections.append((instance, pin, old_points[(instance, pin)], net))

    # new-netlist cone size, back to leaves
    cone = set()
    stack = [new_points[point] for point in all_changed]
    while stack:
        net = stack.pop()
        driver = new.driver.get(net)
        if driver is None or new.is_leaf(driver[0]) or driver[0] in cone:
            continue
        cone.add(driver[0])
        master, pins = new_cells[driver[0]]
        stack.extend(pins[p] for p in library[master]["inputs"] if p in pins)

    # SWEEP
    loads = {net: list(points) for net, points in old.loads.items()}
    for instance, pin, old_net, net in reconnections:
        loads[old_net].remove((instance, pin))
        loads.setdefault(net, []).append((instance, pin))
    for name, (master, pins) in added_cells.items():
        for pin in library[master]["inputs"]:
            loads.setdefault(pins[pin], []).append((name, pin))
    removed_cells = []
    removed_nets = []
    touched_nets = set(old_net for _, _, old_net, _ in reconnections)
    stack = [old_net for _, _, old_net, _ in reconnections]
    while stack:
        net = stack.pop()
        if loads.get(net) or net not in old.driver:
            continue
        instance = old.driver[net][0]
        if instance in removed_cells or old.is_leaf(instance):
            continue
        master, pins = old_cells[instance]
        outputs = [pins[p] for p in library[master]["outputs"] if p in pins]
        if any(loads.get(o) for o in outputs):
            continue
        removed_cells.append(instance)
        removed_nets.extend(o for o in outputs if o not in removed_nets)
        for pin in library[master]["inputs"]:
            if pin in pins:
                loads[pins[pin]].remove((instance, pin))
                touched_nets.add(pins[pin])
                stack.append(pins[pin])
    touched_nets -= set(removed_nets)
    touched_nets.update(reused)
    touched_nets.update(net for _, _, _, net in reconnections)
    touched_nets -= set(added_nets)

    # PATCHED NETLIST
    # The release netlist with the patch applied must give every endpoint the
    # new netlist's signature on the same random values.
    patched_cells = {name: (master, dict(pins)) for name, (master, pins) in old_cells.items()
                     if name not in removed_cells}
    patched_cells.update(added_cells)
    for instance, pin, old_net, net in reconnections:
        patched_cells[instance][1][pin] = net
    patched = Netlist(patched_cells, old_ports, library)
    patched_values = patched.simulate()
    patched_points = patched.endpoints()
    mismatches = [point for point, new_net in new_points.items() if point in patched_points
                  and patched_values.get(patched_points[point], 0) != new_values.get(new_net, 0)]
    if mismatches:
        raise SystemExit(f"eco_patch: the patched netlist differs at {len(mismatches)} endpoints: {mismatches[:10]}")
    print(f"eco_patch: patched netlist simulates like the new netlist at {len(new_points)} endpoints")

    # PLACES
    # A new cell starts at the mean of the cells it connects to; chains of
    # new cells settle over a few rounds.
    position = {}
    for name in added_cells:
        position[name] = None
    neighbours = {name: [] for name in added_cells}
    net_members = {}
    for name, (master, pins) in added_cells.items():
        for net in pins.values():
            net_members.setdefault(net, []).append(name)
    for instance, pin, old_net, net in reconnections:
        net_members.setdefault(net, []).append(instance)
    for name, (master, pins) in added_cells.items():
        for net in pins.values():
            for other in net_members.get(net, []):
                if other != name:
                    neighbours[name].append(other)
            if net in old.driver:
                neighbours[name].append(old.driver[net][0])
    for _ in range(30):
        for name in added_cells:
            points = [places.get(n) if n in places else position.get(n) for n in neighbours[name]]
            points = [p for p in points if p is not None]
            if points:
                position[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    unplaced = [name for name, p in position.items() if p is None]
    if unplaced:
        raise SystemExit(f"eco_patch: no place for {unplaced[:10]}")

    # OUTPUTS
    os.makedirs(arguments.out_dir, exist_ok=True)
    with open(os.path.join(arguments.out_dir, "eco_patch.tcl"), "w") as out:
        out.write("# NEW NETS\n")
        for net in added_nets:
            out.write(f"eco_add_net {{{net}}}\n")
        out.write("\n# NEW CELLS\n")
        for name, (master, pins) in added_cells.items():
            x, y = position[name]
            out.write(f"eco_add_cell {{{name}}} {master} {x} {y}\n")
            for pin, net in pins.items():
                out.write(f"eco_connect {{{name}}} {pin} {{{net}}}\n")
        out.write("\n# CHANGED REGISTER INPUTS\n")
        for instance, pin, old_net, net in reconnections:
            out.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")
        out.write("\n# DEAD CELLS\n")
        for instance in removed_cells:
            out.write(f"eco_remove_cell {{{instance}}}\n")
        for net in removed_nets:
            out.write(f"eco_remove_net {{{net}}}\n")
    with open(os.path.join(arguments.out_dir, "eco_changes.txt"), "w") as out:
        out.write(f"changed_endpoints {len(all_changed)}\n")
        out.write(f"cone_cells {len(cone)}\n")
        out.write(f"reused_nets {len(reused)}\n")
        out.write(f"cells_added {len(added_cells)}\n")
        out.write(f"cells_removed {len(removed_cells)}\n")
        out.write(f"nets_added {len(added_nets)}\n")
        out.write(f"nets_removed {len(removed_nets)}\n")
        out.write(f"nets_changed {len(touched_nets)}\n")
        for instance, pin in all_changed:
            out.write(f"changed {instance} {pin}\n")
        for name, (master, _) in added_cells.items():
            out.write(f"added {name} {master}\n")
        for instance in removed_cells:
            out.write(f"removed {instance} {old_cells[instance][0]}\n")
        for net in sorted(touched_nets):
            out.write(f"changed_net {net}\n")
        for net in sorted(reused):
            out.write(f"reused_net {net}\n")
    print(f"eco_patch: {len(all_changed)} changed endpoints, cone of {len(cone)} cells, "
          f"{len(reused)} nets reused, {len(added_cells)} cells added, {len(removed_cells)} removed, "
          f"{len(touched_nets)} existing nets changed")


if __name__ == "__main__":
    sys.exit(main())
