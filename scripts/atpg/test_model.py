#!/usr/bin/env python3
"""usage: test_model.py NETLIST OUT_DIR --liberty FILE... [--black-box VERILOG...] [--box-chains MODULE=JSON...]"""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


# liberty

group_start = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
simple_attribute = re.compile(r'^\s*(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    pin = None
    quoted = False
    with opener(path, "rt") as text:
        for line in text:
            # braces inside strings that span lines (statetable) do not count
            parts = line.split('"')
            outside = "".join(parts[1::2] if quoted else parts[0::2])
            if len(parts) % 2 == 0:
                quoted = not quoted
            match = None if "{" not in outside else group_start.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "ff": None, "latch": None, "gating": None}
                    cells[name] = cell
                elif cell is not None and len(stack) == 3 and kind == "pin":
                    pin = {"direction": None}
                    cell["pins"][name] = pin
                elif cell is not None and len(stack) == 3 and kind in ("ff", "latch"):
                    variables = [v.strip() for v in name.split(",")]
                    cell[kind] = {"variables": variables}
                    pin = cell[kind]
                elif cell is not None and len(stack) == 3 and kind == "statetable":
                    pin = None
                continue
            closes = outside.count("}")
            if closes:
                for _ in range(closes):
                    kind = stack.pop()
                    if len(stack) == 2:
                        pin = None
                    if len(stack) == 1 and kind == "cell":
                        cell = None
                continue
            match = simple_attribute.match(line)
            if not match or cell is None:
                continue
            key, value = match.group(1), match.group(2).strip('"')
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["gating"] = value
            elif len(stack) == 3 and pin is not None and key in (
                    "direction", "function", "state_function", "next_state", "clocked_on", "data_in",
                    "enable", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin",
                    "clock_gate_out_pin", "clock"):
                pin[key] = value


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = alternative()
            if take() != ")":
                fail(f"liberty function {text!r}: unbalanced parentheses")
            result = inner
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def product():
        terms = [primary()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                terms.append(primary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                terms.append(primary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def alternative():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    tree = alternative()
    if position != len(tokens):
        fail(f"liberty function {text!r}: cannot parse")
    return tree


# verilog netlist

token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = token_pattern.findall(text)
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule",):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


def parse_net_list(tokens, position, vectors):
    """Reads one connection expression, returns (list of bits, new position)."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_net_list(tokens, position, vectors)
            bits.extend(part)
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if not token.startswith("\\") and position < len(tokens) and tokens[position] == "[":
        index = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if index > low else 1
            bits = [f"{name}[{i}]" for i in range(index, low + step, step)]
            return bits, position + 5
        return [f"{name}[{index}]"], position + 3
    if name in vectors:
        high, low = vectors[name]
        step = -1 if high > low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)], position
    return [name], position


def read_modules(path):
    modules = {}
    current = None
    with open(path) as handle:
        text = handle.read()
    for statement in split_statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            current = {"name": statement[1], "ports": [], "directions": {}, "vectors": {}, "instances": [],
                       "assigns": []}
            modules[current["name"]] = current
            # ports declared in the header
            direction = None
            high = low = None
            position = 2
            while position < len(statement):
                token = statement[position]
                if token in ("input", "output", "inout"):
                    direction = token
                    high = low = None
                elif token == "[" and direction:
                    high, low = int(statement[position + 1]), int(statement[position + 3])
                    position += 4
                elif direction and re.match(r"[A-Za-z_\\]", token) and token not in ("wire", "reg", "logic"):
                    name = token[1:] if token.startswith("\\") else token
                    current["directions"][name] = direction
                    current["ports"].append(name)
                    if high is not None:
                        current["vectors"][name] = (high, low)
                position += 1
            continue
        if head == "endmodule":
            current = None
            continue
        if current is None:
            continue
        if head in ("input", "output", "inout", "wire"):
            position = 1
            if statement[position] == "[":
                high, low = int(statement[position + 1]), int(statement[position + 3])
                position += 5
            else:
                high = low = None
            for token in statement[position:]:
                if token == ",":
                    continue
                name = token[1:] if token.startswith("\\") else token
                if high is not None:
                    current["vectors"][name] = (high, low)
                if head != "wire":
                    current["directions"][name] = head
                    current["ports"].append(name)
            continue
        if head == "assign":
            equal = statement.index("=")
            left, _ = parse_net_list(statement, 1, current["vectors"])
            right, _ = parse_net_list(statement, equal + 1, current["vectors"])
            if len(left) != len(right):
                fail(f"{path}: assign of unequal widths")
            current["assigns"].extend(zip(left, right))
            continue
        master = head
        name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == "." and statement[position + 2] == "(":
                pin = statement[position + 1]
                if statement[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                else:
                    bits, position = parse_net_list(statement, position + 3, current["vectors"])
                    pins[pin] = bits
                    if statement[position] != ")":
                        fail(f"{path}: instance {name}: cannot read pin {pin}")
                    position += 1
            else:
                position += 1
        current["instances"].append((master, name, pins))
    return modules


def port_bits(module, port):
    if port in module["vectors"]:
        high, low = module["vectors"][port]
        step = -1 if high > low else 1
        return [f"{port}[{i}]" for i in range(high, low + step, step)]
    return [port]


# model

class Model:
    def __init__(self):
        self.kinds = []
        self.fanins = []
        self.names = {}

    def add(self, kind, fanins=(), name=None):
        self.kinds.append(kind)
        self.fanins.append(list(fanins))
        if name is not None:
            self.names[len(self.kinds) - 1] = name
        return len(self.kinds) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--top")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--box-chains", nargs="*", default=[],
                        help="MODULE=CHAINS_JSON for black boxes whose scan chains the level's chains pass through")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    if not cells:
        fail("no cells read from the liberty files")

    boxes = {}
    for path in arguments.black_box:
        for name, module in read_modules(path).items():
            boxes[name] = {port: module["directions"][port] for port in module["ports"]}
            boxes[name] = {"directions": boxes[name], "vectors": module["vectors"]}

    modules = read_modules(arguments.netlist)
    top_name = arguments.top or next(iter(modules))
    if top_name not in modules:
        fail(f"{arguments.netlist}: no module {top_name}")
    top = modules[top_name]

    # kit cell of every instance, any Vt flavor mapped onto the one read
    def library_cell(master):
        if master in cells:
            return master
        base = re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)
        for suffix in ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"):
            if base + suffix in cells:
                return base + suffix
        return None

    # nets joined by assign statements
    alias = {}

    def canonical(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in top["assigns"]:
        left, right = canonical(left), canonical(right)
        if left != right:
            alias[left] = right

    drivers = {}
    loads = defaultdict(list)
    inputs = []
    outputs = []
    for port in top["ports"]:
        for bit in port_bits(top, port):
            net = canonical(bit)
            if top["directions"][port] == "input":
                drivers[net] = ("port", bit)
                inputs.append(bit)
            else:
                loads[net].append(("port", bit))
                outputs.append((bit, net))

    box_chains = {}
    for item in arguments.box_chains:
        module, path = item.split("=", 1)
        with open(path) as handle:
            box_chains[module] = json.load(handle)["chains"]

    instances = {}
    box_pin_net = {}
    for master, name, pins in top["instances"]:
        cell_name = library_cell(master)
        if not any(pins.values()):
            # Tap cells have no signal pin. A logic cell with none connected
            # stops the model here rather than lose its faults.
            if cell_name is not None and any(d.get("direction") in ("input", "output")
                                             for d in cells[cell_name]["pins"].values()):
                fail(f"instance {name}: {master} has no pin connected")
            continue
        if cell_name is not None:
            cell = cells[cell_name]
            signal_pins = {p: d for p, d in cell["pins"].items() if d.get("direction") in ("input", "output")}
            if not signal_pins:
                continue
            kind = "comb"
            if cell["ff"]:
                kind = "flop"
            elif cell["gating"]:
                kind = "gate"
            elif cell["latch"]:
                fail(f"instance {name}: latch {master} is not supported in the test model")
            instances[name] = {"master": master, "cell": cell, "kind": kind, "pins": {}}
            for pin, bits in pins.items():
                if pin not in signal_pins:
                    continue
                if len(bits) > 1:
                    fail(f"instance {name}: bus on pin {pin}")
                if not bits:
                    continue
                net = canonical(bits[0])
                instances[name]["pins"][pin] = net
                if signal_pins[pin]["direction"] == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = ("pin", name, pin)
                else:
                    loads[net].append(("pin", name, pin))
            for pin, data in signal_pins.items():
                if data["direction"] == "input" and pin not in instances[name]["pins"]:
                    fail(f"instance {name}: input {pin} unconnected")
        elif master in boxes:
            box = boxes[master]
            instances[name] = {"master": master, "kind": "box", "pins": {}}
            for pin, bits in pins.items():
                direction = box["directions"].get(pin)
                if direction is None:
                    fail(f"instance {name}: {master} has no port {pin}")
                for index, bit in enumerate(bits):
                    net = canonical(bit)
                    if pin in box["vectors"]:
                        high, low = box["vectors"][pin]
                        key = f"{pin}[{high - index if high >= low else high + index}]"
                    else:
                        key = pin
                    box_pin_net[(name, key)] = net
                    if direction == "output":
                        if net in drivers:
                            fail(f"net {net} has two drivers")
                        drivers[net] = ("box", name, key)
                    else:
                        loads[net].append(("box", name, key))
        else:
            fail(f"instance {name}: {master} is neither a liberty cell nor a black box")

    # Spare cells are found by name and kept out of the model while they stay
    # spares: every input tied, apart from a flip-flop's clock, and no output
    # connected. A spare that an ECO has taken into use is modelled as logic.
    def constant_cell(instance):
        return instance["kind"] == "comb" and not any(
            d.get("direction") == "input" for d in instance["cell"]["pins"].values())

    def tie_cell(name):
        return name in instances and constant_cell(instances[name])

    def tied(net):
        driver = drivers.get(net)
        return net in ("1'b0", "1'b1") or (driver is not None and driver[0] == "pin" and tie_cell(driver[1]))

    spares = {}
    spares_in_use = []
    for name, instance in instances.items():
        if not name.startswith(arguments.spare_prefix) or instance["kind"] == "box" or tie_cell(name):
            continue
        cell = instance["cell"]
        clock_pin = cell["ff"]["clocked_on"] if cell["ff"] else None
        idle = all(
            (pin not in instance["pins"]) if data.get("direction") == "output"
            else (pin == clock_pin or tied(instance["pins"][pin]))
            for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output"))
        if idle and instance["kind"] in ("comb", "flop"):
            spares[name] = instance
        else:
            spares_in_use.append(name)
    for name, instance in instances.items():
        if name.startswith(arguments.spare_prefix) and tie_cell(name):
            net = next(iter(instance["pins"].values()), None)
            if net is None or all(load[0] == "pin" and load[1] in spares for load in loads.get(net, [])):
                spares[name] = instance
            else:
                spares_in_use.append(name)

    # Clock buffers that drive only spare flip-flops are there for the spares
    # alone, so their faults are counted with them.
    spare_buffers = 0
    grown = True
    while grown:
        grown = False
        for name, instance in instances.items():
            if name in spares or instance["kind"] != "comb":
                continue
            cell_pins = instance["cell"]["pins"]
            cell_inputs = [p for p, d in cell_pins.items() if d.get("direction") == "input"]
            cell_outputs = [p for p, d in cell_pins.items() if d.get("direction") == "output"]
            if len(cell_inputs) != 1 or any(p not in instance["pins"] for p in cell_outputs):
                continue
            if all(loads.get(instance["pins"][p]) and all(load[0] == "pin" and load[1] in spares
                                                         for load in loads[instance["pins"][p]])
                   for p in cell_outputs):
                spares[name] = instance
                spare_buffers += 1
                grown = True

    for name, instance in spares.items():
        del instances[name]
        for net in instance["pins"].values():
            if drivers.get(net, (None, None))[1] == name:
                del drivers[net]
            if net in loads:
                loads[net] = [load for load in loads[net] if load[0] != "pin" or load[1] != name]
    spare_flops = sum(1 for instance in spares.values() if instance["kind"] == "flop")
    spare_ties = sum(1 for instance in spares.values() if constant_cell(instance))
    print(f"spares: {len(spares) - spare_buffers} cells named {arguments.spare_prefix}* ({spare_flops} flip-flops, "
          f"{spare_ties} tie cells) and {spare_buffers} clock buffers that drive only them, out of the model")
    if spares_in_use:
        print(f"spares: {len(spares_in_use)} cells named {arguments.spare_prefix}* in use and modelled as logic, "
              f"first {sorted(spares_in_use)[0]}")

    # clock network: flip-flop clocks traced back to the clock port or a gate
    clock_pins = set()
    clock_nets = set()
    gate_of_flop = {}

    def trace_clock(net, owner):
        path = []
        while True:
            path.append(net)
            driver = drivers.get(net)
            if driver is None:
                fail(f"{owner}: clock net {net} has no driver")
            if driver == ("port", arguments.clock):
                return None, path
            if driver[0] == "pin":
                instance = instances[driver[1]]
                if instance["kind"] == "gate":
                    return driver[1], path
                cell_inputs = [p for p, d in instance["cell"]["pins"].items() if d.get("direction") == "input"]
                if instance["kind"] == "comb" and len(cell_inputs) == 1:
                    clock_pins.add((driver[1], driver[2]))
                    clock_pins.add((driver[1], cell_inputs[0]))
                    net = instance["pins"][cell_inputs[0]]
                    continue
            fail(f"{owner}: clock net {net} is driven by {driver}, not by {arguments.clock} or a clock gate")

    flops = [name for name, inst in instances.items() if inst["kind"] == "flop"]
    gates = [name for name, inst in instances.items() if inst["kind"] == "gate"]
    for name in flops:
        cell = instances[name]["cell"]
        clock_pin = cell["ff"]["clocked_on"]
        if not re.fullmatch(r"\w+", clock_pin):
            fail(f"{name}: clock {clock_pin} is not a plain pin")
        gate, path = trace_clock(instances[name]["pins"][clock_pin], name)
        clock_nets.update(path)
        clock_pins.add((name, clock_pin))
        gate_of_flop[name] = gate
    gate_pins = {}
    for name in gates:
        cell = instances[name]["cell"]
        roles = {}
        for pin, data in cell["pins"].items():
            for role in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"):
                if data.get(role) == "true":
                    roles[role] = pin
        if cell["gating"] != "latch_posedge_precontrol" or len(roles) != 4:
            fail(f"{name}: clock gate {instances[name]['master']} of kind {cell['gating']} is not supported")
        gate_pins[name] = roles
        _, path = trace_clock(instances[name]["pins"][roles["clock_gate_clock_pin"]], name)
        clock_nets.update(path)
        clock_pins.add((name, roles["clock_gate_clock_pin"]))
        clock_pins.add((name, roles["clock_gate_out_pin"]))

    # scan chains, through buffers and inverters between flip-flops
    flop_data = {}
    for name in flops:
        cell = instances[name]["cell"]
        ff = cell["ff"]
        next_state = parse_function(ff["next_state"])
        outputs_of = {p: parse_function(d["function"]) for p, d in cell["pins"].items()
                      if d.get("direction") == "output"}
        pins_used = set(re.findall(r"[A-Za-z_]\w*", ff["next_state"]))
        flop_data[name] = {"next": next_state, "outputs": outputs_of, "variables": ff["variables"],
                           "pins_used": pins_used}

    def evaluate(tree, values):
        kind = tree[0]
        if kind == "const":
            return tree[1]
        if kind == "pin":
            return values[tree[1]]
        if kind == "not":
            return 1 - evaluate(tree[1], values)
        results = [evaluate(t, values) for t in tree[1:]]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2

    # scan enable network, through buffers from the port
    enable_pins = set()
    enable_nets = set()
    stack = [canonical(arguments.scan_enable)]
    while stack:
        net = stack.pop()
        if net in enable_nets:
            continue
        enable_nets.add(net)
        for load in loads.get(net, []):
            if load[0] != "pin":
                continue
            enable_pins.add((load[1], load[2]))
            instance = instances[load[1]]
            if instance["kind"] == "comb":
                cell_pins = instance["cell"]["pins"]
                cell_inputs = [p for p, d in cell_pins.items() if d.get("direction") == "input"]
                cell_outputs = [p for p, d in cell_pins.items() if d.get("direction") == "output"]
                if len(cell_inputs) == 1 and len(cell_outputs) == 1:
                    tree = parse_function(cell_pins[cell_outputs[0]]["function"])
                    if evaluate(tree, {cell_inputs[0]: 0}) == 0:
                        enable_pins.add((load[1], cell_outputs[0]))
                        stack.append(instance["pins"][cell_outputs[0]])

    # scan data and scan enable pins from the shift behaviour: the scan data pin
    # is the one that next_state follows with scan enable high
    scan_pins = {}
    for name in flops:
        data = flop_data[name]
        pins_in = sorted(data["pins_used"])
        found = None
        for enable in pins_in:
            for scan in pins_in:
                if scan == enable:
                    continue
                follows = True
                parity = None
                for combination in range(1 << len(pins_in)):
                    values = {p: (combination >> i) & 1 for i, p in enumerate(pins_in)}
                    if values[enable] != 1:
                        continue
                    result = evaluate(data["next"], values)
                    this = result ^ values[scan]
                    if parity is None:
                        parity = this
                    elif parity != this:
                        follows = False
                        break
                if follows and instances[name]["pins"].get(enable) in enable_nets:
                    found = (enable, scan, parity)
        if found is None:
            fail(f"{name}: no scan enable pin on {arguments.scan_enable}")
        scan_pins[name] = found

    # one output pin per flip-flop and the inversion from state to it
    flop_output = {}
    for name in flops:
        data = flop_data[name]
        connected = [p for p in data["outputs"] if p in instances[name]["pins"]]
        if len(connected) != 1:
            fail(f"{name}: {len(connected)} outputs connected, one expected")
        pin = connected[0]
        state = data["variables"][0]
        inverse = data["variables"][1]
        zero = evaluate(data["outputs"][pin], {state: 0, inverse: 1})
        one = evaluate(data["outputs"][pin], {state: 1, inverse: 0})
        if zero == one:
            fail(f"{name}: output {pin} does not follow the state")
        flop_output[name] = (pin, zero)

    scan_input_of = {}
    for name in flops:
        net = instances[name]["pins"][scan_pins[name][1]]
        scan_input_of.setdefault(net, []).append(name)

    def follow(net):
        """Flip-flop scan inputs and output ports reached from a net through single-input cells."""
        found = []
        stack = [(net, 0, [])]
        seen = set()
        while stack:
            current, parity, path = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in loads.get(current, []):
                if load[0] == "port":
                    found.append(("port", load[1], parity, path))
                elif load[0] == "box":
                    master = instances[load[1]]["master"]
                    if master in box_chains and load[2].startswith("scan_in["):
                        found.append(("box", (load[1], int(load[2][8:-1])), parity, path))
                elif load[0] == "pin":
                    instance = instances[load[1]]
                    if instance["kind"] == "flop" and load[2] == scan_pins[load[1]][1]:
                        found.append(("flop", load[1], parity, path))
                    elif instance["kind"] == "comb":
                        cell_pins = instance["cell"]["pins"]
                        cell_inputs = [p for p, d in cell_pins.items() if d.get("direction") == "input"]
                        cell_outputs = [p for p, d in cell_pins.items() if d.get("direction") == "output"]
                        if len(cell_inputs) == 1 and len(cell_outputs) == 1 and cell_outputs[0] in instance["pins"]:
                            tree = parse_function(cell_pins[cell_outputs[0]]["function"])
                            inverted = evaluate(tree, {cell_inputs[0]: 0})
                            stack.append((instance["pins"][cell_outputs[0]], parity ^ inverted,
                                          path + [(load[1], cell_inputs[0]), (load[1], cell_outputs[0])]))
        return found

    chains = []
    chain_pins = set()
    chained = set()
    scan_inputs = sorted((bit for bit in inputs if bit.startswith("scan_in[")), key=lambda b: int(b[8:-1]))
    if not scan_inputs:
        fail("no scan_in ports")
    for scan_in in scan_inputs:
        chain = {"scan_in": scan_in, "flops": [], "scan_out": None}
        net = canonical(scan_in)
        carried = 0
        while True:
            reached = [f for f in follow(net) if f[0] in ("flop", "box") or f[1].startswith("scan_out[")]
            if len(reached) != 1:
                fail(f"chain from {scan_in}: {len(reached)} scan loads after net {net}")
            kind, target, parity, path = reached[0]
            parity ^= carried
            carried = 0
            chain_pins.update(path)
            if kind == "box":
                # the black box's own chain, as its test model traced it
                instance, index = target
                segment = box_chains[instances[instance]["master"]][index]
                for position, flop in enumerate(segment["flops"]):
                    chain["flops"].append({"name": f"{instance}/{flop['name']}", "virtual": True,
                                           "path_parity": flop["path_parity"] ^ (parity if position == 0 else 0),
                                           "shift_parity": flop["shift_parity"],
                                           "output_inverts": flop["output_inverts"]})
                carried = segment["out_parity"]
                net = box_pin_net.get((instance, f"scan_out[{index}]"))
                if net is None:
                    fail(f"chain from {scan_in}: {instance} has no scan_out[{index}] connection")
                continue
            if kind == "port":
                chain["scan_out"] = target
                chain["out_parity"] = parity
                break
            if target in chained:
                fail(f"chain from {scan_in}: {target} is on two chains")
            chained.add(target)
            enable, scan, shift_parity = scan_pins[target]
            output_pin, output_inverts = flop_output[target]
            chain_pins.add((target, scan))
            chain_pins.add((target, output_pin))
            chain["flops"].append({"name": target, "path_parity": parity, "shift_parity": shift_parity,
                                   "output_inverts": output_inverts})
            net = instances[target]["pins"][output_pin]
        chains.append(chain)
    missing = [f for f in flops if f not in chained]
    if missing:
        fail(f"{len(missing)} flip-flops on no chain, first {missing[0]}")

    # capture model
    model = Model()
    net_node = {}
    constant = {0: model.add("c0"), 1: model.add("c1")}
    free_inputs = []
    unknown_inputs = []
    clock_node = None
    for bit in inputs:
        net = canonical(bit)
        if bit == arguments.scan_enable:
            node = model.add("c0", name=f"port {bit}")
        elif bit == arguments.clock:
            # the clock only reaches clock pins and the black boxes' clocks
            node = model.add("x", name=f"port {bit}")
            clock_node = node
        elif bit.startswith("scan_in["):
            node = model.add("c0", name=f"port {bit}")
        else:
            node = model.add("in", name=f"port {bit}")
            free_inputs.append((bit, node))
        net_node[net] = node
    for net, driver in drivers.items():
        if driver[0] == "box":
            node = model.add("x", name=f"box {driver[1]}/{driver[2]}")
            unknown_inputs.append((f"{instances[driver[1]]['master']} {driver[1]}/{driver[2]}", node))
            net_node[net] = node
    state_node = {}
    for name in flops:
        node = model.add("in", name=f"state {name}")
        state_node[name] = node
        pin, output_inverts = flop_output[name]
        output = model.add("not" if output_inverts else "buf", [node])
        net_node[instances[name]["pins"][pin]] = output

    # comb cells in topological order of their outputs
    pending = {}
    for name, instance in instances.items():
        if instance["kind"] == "comb":
            pending[name] = instance

    fault_sites = []
    pin_node = {}

    def build(tree, pin_nodes):
        kind = tree[0]
        if kind == "const":
            return constant[tree[1]]
        if kind == "pin":
            return pin_nodes[tree[1]]
        children = [build(t, pin_nodes) for t in tree[1:]]
        return model.add(kind, children)

    def net_value(net, owner):
        if net in net_node:
            return net_node[net]
        if net in ("1'b0", "1'b1"):
            return constant[int(net[-1])]
        return None

    function_cache = {}
    order = []
    visiting = set()
    done = set()
    for start in list(pending):
        if start in done:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in done:
                continue
            if expanded:
                visiting.discard(name)
                done.add(name)
                order.append(name)
                continue
            if name in visiting:
                fail(f"combinational loop through {name}")
            visiting.add(name)
            stack.append((name, True))
            instance = pending[name]
            for pin, data in instance["cell"]["pins"].items():
                if data.get("direction") != "input":
                    continue
                driver = drivers.get(instance["pins"][pin])
                if driver and driver[0] == "pin" and driver[1] in pending and driver[1] not in done:
                    stack.append((driver[1], False))

    for name in order:
        instance = pending[name]
        cell_pins = instance["cell"]["pins"]
        pin_nodes = {}
        for pin, data in cell_pins.items():
            if data.get("direction") != "input":
                continue
            net = instance["pins"][pin]
            source = net_value(net, name)
            if source is None:
                if net in clock_nets and clock_node is not None:
                    source = clock_node
                else:
                    fail(f"{name}/{pin}: net {net} has no driver")
            node = model.add("buf", [source], name=f"{name}/{pin}")
            pin_nodes[pin] = node
            pin_node[(name, pin)] = node
        for pin, data in cell_pins.items():
            if data.get("direction") != "output" or pin not in instance["pins"]:
                continue
            key = data["function"]
            if key not in function_cache:
                function_cache[key] = parse_function(key)
            root = build(function_cache[key], pin_nodes)
            node = model.add("buf", [root], name=f"{name}/{pin}")
            pin_node[(name, pin)] = node
            net_node[instance["pins"][pin]] = node

    # clock gates and flip-flop captures
    enable_node = {}
    for name in gates:
        roles = gate_pins[name]
        nodes = []
        for role in ("clock_gate_enable_pin", "clock_gate_test_pin"):
            pin = roles[role]
            source = net_value(instances[name]["pins"][pin], name)
            if source is None:
                fail(f"{name}/{pin}: no driver")
            node = model.add("buf", [source], name=f"{name}/{pin}")
            pin_node[(name, pin)] = node
            nodes.append(node)
        enable_node[name] = model.add("or", nodes)
    pseudo_outputs = []
    for name in flops:
        data = flop_data[name]
        instance = instances[name]
        pin_nodes = {}
        for pin in data["pins_used"]:
            if pin in (data["variables"][0], data["variables"][1]):
                continue
            source = net_value(instance["pins"][pin], name)
            if source is None:
                fail(f"{name}/{pin}: no driver")
            node = model.add("buf", [source], name=f"{name}/{pin}")
            pin_node[(name, pin)] = node
            pin_nodes[pin] = node
        pin_nodes[data["variables"][0]] = state_node[name]
        pin_nodes[data["variables"][1]] = model.add("not", [state_node[name]])
        captured = build(data["next"], pin_nodes)
        gate = gate_of_flop[name]
        if gate is not None:
            enable = enable_node[gate]
            hold = model.add("and", [model.add("not", [enable]), state_node[name]])
            captured = model.add("or", [model.add("and", [enable, captured]), hold])
        node = model.add("buf", [captured], name=f"capture {name}")
        pseudo_outputs.append((name, node))

    # black-box inputs load their nets but are not observed
    box_inputs = []
    for net, net_loads in loads.items():
        for load in net_loads:
            if load[0] == "box":
                source = net_value(net, load[1])
                if source is not None:
                    label = f"{instances[load[1]]['master']} {load[1]}/{load[2]}"
                    box_inputs.append((label, model.add("buf", [source])))

    observed = []
    for bit, net in outputs:
        if bit.startswith("scan_out["):
            continue
        source = net_value(net, bit)
        if source is None:
            fail(f"output {bit} has no driver")
        observed.append((bit, model.add("buf", [source], name=f"port {bit}")))

    # fault sites: every pin of every logic cell and every port, two faults each
    faults = []

    def site(node, label, classes):
        faults.append((node, label, classes[0], classes[1]))

    for bit, node in free_inputs:
        site(node, bit, ("sim", "sim"))
    for bit in inputs:
        if bit == arguments.clock or bit.startswith("scan_in["):
            site(-1, bit, ("di", "di"))
        elif bit == arguments.scan_enable:
            site(net_node[canonical(bit)], bit, ("di", "sim"))
    for bit, node in observed:
        site(node, bit, ("sim", "sim"))
    for bit, _ in outputs:
        if bit.startswith("scan_out["):
            site(-1, bit, ("di", "di"))
    for name, instance in instances.items():
        if instance["kind"] == "box":
            continue
        cell_pins = instance["cell"]["pins"]
        for pin, data in sorted(cell_pins.items()):
            if data.get("direction") not in ("input", "output"):
                continue
            label = f"{name}/{pin}"
            key = (name, pin)
            if key in clock_pins or key in chain_pins:
                site(-1, label, ("di", "di"))
                continue
            if pin not in instance["pins"]:
                site(-2, label, ("unused", "unused"))
                continue
            if key in enable_pins:
                node = pin_node.get(key)
                site(node if node is not None else -1, label, ("di", "sim" if node is not None else "di"))
                continue
            node = pin_node.get(key)
            if node is None:
                fail(f"{label}: pin is not in the model")
            site(node, label, ("sim", "sim"))
    for name, instance in spares.items():
        for pin, data in sorted(instance["cell"]["pins"].items()):
            if data.get("direction") in ("input", "output"):
                site(-2, f"{name}/{pin}", ("spare", "spare"))

    out = arguments.out
    with open(f"{out}/model.txt", "w") as handle:
        for index, (kind, fanins) in enumerate(zip(model.kinds, model.fanins)):
            handle.write(f"n {kind} {' '.join(map(str, fanins))}\n".replace(" \n", "\n"))
        for bit, node in free_inputs:
            handle.write(f"pi {node} {bit}\n")
        for name in flops:
            handle.write(f"ppi {state_node[name]} {name}\n")
        for label, node in unknown_inputs:
            handle.write(f"x {node} {label}\n")
        for label, node in box_inputs:
            handle.write(f"b {node} {label}\n")
        for bit, node in observed:
            handle.write(f"po {node} {bit}\n")
        for name, node in pseudo_outputs:
            handle.write(f"ppo {node} {name}\n")
        for node, label, sa0, sa1 in faults:
            handle.write(f"f {node} {sa0} {sa1} {label}\n")

    with open(f"{out}/chains.json", "w") as handle:
        ports = [{"name": p, "direction": top["directions"][p], "range": top["vectors"].get(p)} for p in top["ports"]]
        json.dump({"module": top_name, "ports": ports, "chains": chains, "inputs": [b for b, _ in free_inputs],
                   "outputs": [b for b, _ in observed]}, handle, indent=1)

    tally = defaultdict(int)
    for instance in instances.values():
        tally[instance["kind"]] += 1
    print(f"model: {len(model.kinds)} nodes, {len(free_inputs)} inputs, {len(flops)} scan flip-flops, "
          f"{len(unknown_inputs)} black-box outputs, {len(observed)} outputs, {len(faults) * 2} faults")
    print(f"instances: {dict(tally)}, clock gates {len(gates)}, chains {len(chains)} of lengths "
          f"{[len(c['flops']) for c in chains]}")


if __name__ == "__main__":
    main()
