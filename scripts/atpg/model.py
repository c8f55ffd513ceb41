#!/usr/bin/env python3
# ============================================================================
# model.py : test view and collapsed fault list of a flat netlist
# ============================================================================
import argparse
import itertools
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
import trace_chains  # noqa: E402

OPS = {"and": 0, "or": 1, "xor": 2, "not": 3, "zero": 4, "one": 5, "buf": 6}

# Ports held during capture. SCAN_EN is given per view by the simulator.
HELD = {"TEST_MODE": "one", "RSTN": "one", "SCAN_EN": "scan_enable", "PCLK": "zero", "SCK": "zero"}
CLOCK_PORT = "CLK"

PULSE_PASS = re.compile(r"sg13g2_(buf|dlygate|inv)")
PADS = re.compile(r"sg13g2_IOPad")


class ModelError(Exception):
    pass


# ---- Liberty -----------------------------------------------------------------

def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ModelError("unbalanced Liberty group")


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";\n]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_liberty(path, names):
    text = Path(path).read_text()
    cells = {}
    for name in names:
        match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*{{", text)
        if not match:
            raise ModelError(f"cell {name} is not in {path}")
        body = group_body(text, match.end() - 1)
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
            pin_body = group_body(body, pin.end() - 1)
            pins.setdefault(pin.group(1), {
                "direction": attribute(pin_body, "direction"),
                "function": attribute(pin_body, "function"),
                "enable_pin": "clock_gate_enable_pin" in pin_body,
                "test_pin": "clock_gate_test_pin" in pin_body,
                "clock_pin": "clock_gate_clock_pin" in pin_body,
            })
        cell = {"pins": pins}
        for kind in ("ff", "latch"):
            group = re.search(rf"\b{kind}\s*\([^)]*\)\s*{{", body)
            if group:
                cell[kind] = {key: attribute(group_body(body, group.end() - 1), key)
                              for key in ("next_state", "clocked_on", "clear", "preset", "data_in", "enable")}
        cell["clock_gate"] = attribute(body, "clock_gating_integrated_cell")
        cells[name] = cell
    return cells


# ---- Boolean expressions -------------------------------------------------------

def tokens(expression):
    return re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)


def parse(expression):
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ModelError(f"unbalanced expression {expression}")
        elif token in ("0", "1"):
            node = ("one",) if token == "1" else ("zero",)
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ModelError(f"unexpected {token} in {expression}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "(!01" or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(items):
        raise ModelError(f"trailing tokens in {expression}")
    return tree


def compile_tree(tree, pins):
    program = []

    def emit(node):
        kind = node[0]
        if kind == "pin":
            if node[1] not in pins:
                raise ModelError(f"pin {node[1]} is not an input")
            return pins.index(node[1])
        if kind in ("zero", "one"):
            program.append((OPS[kind], 0, 0))
        elif kind == "not":
            program.append((OPS["not"], emit(node[1]), 0))
        else:
            left = emit(node[1])
            right = emit(node[2])
            program.append((OPS[kind], left, right))
        return len(pins) + len(program) - 1

    emit(tree)
    return program


def evaluate(program, values):
    registers = list(values)
    for op, a, b in program:
        if op == OPS["and"]:
            registers.append(registers[a] & registers[b])
        elif op == OPS["or"]:
            registers.append(registers[a] | registers[b])
        elif op == OPS["xor"]:
            registers.append(registers[a] ^ registers[b])
        elif op == OPS["not"]:
            registers.append(1 - registers[a])
        elif op == OPS["zero"]:
            registers.append(0)
        elif op == OPS["one"]:
            registers.append(1)
        else:
            registers.append(registers[a])
    return registers[-1]


# ---- Cell types of the test view ------------------------------------------------

def cell_types(liberty):
    types = {}
    for name, cell in liberty.items():
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        if "ff" in cell:
            state = cell["ff"]
            clear = f"!({state['clear']})" if state["clear"] else "1"
            clock = state["clocked_on"]
            expression = f"{clear} * (({clock} * ({state['next_state']})) + (!{clock} * IQ))"
            types[name] = {"kind": "flop", "inputs": inputs + ["IQ"], "output": outputs[0],
                           "program": compile_tree(parse(expression), inputs + ["IQ"]), "clocks": [clock]}
        elif "latch" in cell:
            state = cell["latch"]
            clear = f"!({state['clear']})" if state["clear"] else "1"
            # The enable pin carries a clock pulse, so its polarity drops out,
            # whether written as GATE_N' (cells 0.1.3) or !GATE_N (0.1.4).
            enable = next(token for token in tokens(state["enable"]) if re.match(r"[A-Za-z_]", token))
            expression = f"{clear} * (({enable} * ({state['data_in']})) + (!{enable} * IQ))"
            types[name] = {"kind": "latch", "inputs": inputs + ["IQ"], "output": outputs[0],
                           "program": compile_tree(parse(expression), inputs + ["IQ"]), "clocks": [enable]}
        elif cell["clock_gate"]:
            pins = cell["pins"]
            clock = next(pin for pin in inputs if pins[pin]["clock_pin"])
            enable = next(pin for pin in inputs if pins[pin]["enable_pin"])
            test = [pin for pin in inputs if pins[pin]["test_pin"]]
            opened = f"({enable} + {test[0]})" if test else enable
            types[name] = {"kind": "clock_gate", "inputs": inputs, "output": outputs[0],
                           "program": compile_tree(parse(f"{clock} * {opened}"), inputs), "clocks": [clock]}
        elif outputs and cell["pins"][outputs[0]]["function"]:
            output = outputs[0]
            types[name] = {"kind": "logic", "inputs": inputs, "output": output,
                           "program": compile_tree(parse(cell["pins"][output]["function"]), inputs)}
        else:
            types[name] = {"kind": "load", "inputs": inputs, "output": None, "program": []}
    return types


# ---- Test view -------------------------------------------------------------------

class View:
    def __init__(self):
        self.nets = {}
        self.net_names = []
        self.gates = []
        self.inputs = []
        self.outputs = []

    def net(self, key, name=None):
        if key not in self.nets:
            self.nets[key] = len(self.net_names)
            self.net_names.append(name or str(key))
        return self.nets[key]

    def virtual(self, name):
        return self.net(("virtual", name), name)


def bit_names(module):
    names = {}
    for name, data in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        for index, bit in enumerate(data["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(data["bits"]) == 1 else f"{name}[{index}]"
    return names


def build(module, types):
    names = bit_names(module)
    alias = {}

    def resolve(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    # Pads are buffers to the chip ports
    pads = {name: cell for name, cell in module["cells"].items() if PADS.match(cell["type"])}
    for name, cell in pads.items():
        connections = cell["connections"]
        if "p2c" in connections:
            alias[connections["p2c"][0]] = connections["pad"][0]
        elif "c2p" in connections:
            alias[connections["pad"][0]] = connections["c2p"][0]
        else:
            raise ModelError(f"pad {name} ({cell['type']}) has neither p2c nor c2p")

    view = View()

    def net_of(bit):
        bit = resolve(bit)
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                raise ModelError(f"undriven constant {bit} in the netlist")
            return view.net(("constant", bit), f"constant {bit}")
        return view.net(bit, names.get(bit, f"bit {bit}"))

    ports = module["ports"]
    port_nets = {}
    for name, port in ports.items():
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            port_nets[label] = (net_of(bit), port["direction"], name)

    # Cells
    macros = []
    instances = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind.startswith("$") or kind == "bondpad_70x70" or PADS.match(kind):
            continue
        # Antenna diodes have no output and carry no fault
        if kind in types and types[kind]["output"] is None:
            continue
        if kind.startswith("RM_"):
            macros.append((name, cell))
            continue
        if kind not in types:
            raise ModelError(f"cell {name} has type {kind}, which has no Liberty view")
        instances.append((name, cell))

    return view, port_nets, macros, instances, net_of


def pulse_nets(instances, types, port_nets, net_of, macros):
    drivers = {}
    for name, cell in instances:
        output = types[cell["type"]]["output"]
        if output and output in cell["connections"]:
            drivers[net_of(cell["connections"][output][0])] = (name, cell)

    pending = []
    for name, cell in instances:
        for pin in types[cell["type"]].get("clocks", []):
            pending.append(net_of(cell["connections"][pin][0]))
    for name, cell in macros:
        for pin, bits in cell["connections"].items():
            if pin.endswith("CLK"):
                pending.append(net_of(bits[0]))

    sources = {net: label for label, (net, direction, _) in port_nets.items() if direction == "input"}
    pulse = set()
    while pending:
        net = pending.pop()
        if net in pulse:
            continue
        pulse.add(net)
        if net in sources:
            continue
        if net not in drivers:
            raise ModelError(f"clock net {net} has no driver")
        name, cell = drivers[net]
        kind = cell["type"]
        data = types[kind]
        if PULSE_PASS.match(kind):
            pending.append(net_of(cell["connections"]["A"][0]))
        elif re.match(r"sg13g2_mux2", kind):
            pending += [net_of(cell["connections"][pin][0]) for pin in ("A0", "A1")]
        elif data["kind"] == "clock_gate":
            pending += [net_of(cell["connections"][pin][0]) for pin in data["clocks"]]
        else:
            raise ModelError(f"clock tree passes {name} ({kind}), which the test view cannot carry a pulse through")
    return pulse


# ---- Fault list ------------------------------------------------------------------

class Faults:
    def __init__(self):
        self.sites = []
        self.index = {}
        self.parent = []

    def add(self, key, record):
        self.index[key] = len(self.sites)
        self.sites.append(record)
        self.parent.append(len(self.parent))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        first, second = self.find(self.index[first]), self.find(self.index[second])
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened Yosys JSON netlist")
    parser.add_argument("top")
    parser.add_argument("liberty")
    parser.add_argument("work")
    arguments = parser.parse_args()
    work = Path(arguments.work)

    try:
        with open(arguments.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][arguments.top]
        used = sorted({cell["type"] for cell in module["cells"].values()
                       if cell["type"].startswith("sg13g2_") and not PADS.match(cell["type"])})
        types = cell_types(read_liberty(arguments.liberty, used))
        view, port_nets, macros, instances, net_of = build(module, types)
        pulse = pulse_nets(instances, types, port_nets, net_of, macros)
        write_model(view, module, port_nets, macros, instances, net_of, types, pulse, work)
    except (ModelError, trace_chains.TraceError, KeyError) as error:
        print(f"FAIL atpg: {error}")
        return 1
    return 0


def write_model(view, module, port_nets, macros, instances, net_of, types, pulse, work):
    type_names = sorted(types)
    type_index = {name: index for index, name in enumerate(type_names)}
    gate_of = {}
    flops = []
    latches = []
    loads = []
    faults = Faults()
    sinks = defaultdict(list)
    gate_pin_roles = []
    unconnected = itertools.count()

    # Inputs
    for label, (net, direction, port) in port_nets.items():
        if direction != "input":
            continue
        if port == CLOCK_PORT:
            kind = "one"
        else:
            kind = HELD.get(port, "free")
        view.inputs.append((net, kind, label))
    for value in ("0", "1"):
        key = ("constant", value)
        if key in view.nets:
            view.inputs.append((view.nets[key], "one" if value == "1" else "zero", f"constant {value}"))
    for name, cell in macros:
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for index, bit in enumerate(bits):
                    view.inputs.append((net_of(bit), "x", f"{name}/{pin}[{index}]"))

    # A flip-flop behind an odd number of inverters captures on the falling
    # edge after the capture edge, from the new state, which the single-frame
    # view does not hold. Its captured value is left unobserved.
    drivers = {}
    for name, cell in instances:
        output = types[cell["type"]]["output"]
        if output and output in cell["connections"]:
            drivers[net_of(cell["connections"][output][0])] = cell

    def clock_inverted(bit):
        net = net_of(bit)
        inverted = False
        while net in drivers and net in pulse:
            cell = drivers[net]
            if not PULSE_PASS.match(cell["type"]):
                break
            inverted ^= cell["type"].startswith("sg13g2_inv")
            net = net_of(cell["connections"]["A"][0])
        return inverted

    # Gates
    for name, cell in instances:
        kind = cell["type"]
        data = types[kind]
        is_load = data["kind"] == "load" or (data["output"] and data["output"] not in cell["connections"])
        if is_load:
            output = view.virtual(f"{name}/unconnected{next(unconnected)}")
            loads.append(name)
        else:
            output = net_of(cell["connections"][data["output"]][0])
        inputs = []
        for pin in data["inputs"]:
            if pin == "IQ":
                state = view.virtual(f"{name}/IQ")
                view.inputs.append((state, "state", name))
                inputs.append(state)
            else:
                inputs.append(net_of(cell["connections"][pin][0]))
        program = data["program"]
        if output in pulse and PULSE_PASS.match(kind):
            program = [(OPS["buf"], 0, 0)]
        if data["kind"] == "logic" and output not in pulse and not is_load:
            for pin, net in zip(data["inputs"], inputs):
                if net in pulse:
                    raise ModelError(f"clock net {view.net_names[net]} reaches the logic pin {name}/{pin}")
        pin_roles = []
        for pin in data["inputs"]:
            if pin == "IQ":
                pin_roles.append("state")
            elif data["kind"] == "flop":
                pin_roles.append("reset" if pin == "RESET_B" else "observed")
            elif data["kind"] == "latch":
                pin_roles.append("lockup")
            elif data["kind"] == "clock_gate":
                pin_roles.append("pass" if pin in data["clocks"] else "gate")
            elif is_load:
                pin_roles.append("load")
            else:
                pin_roles.append("pass")
        if data["kind"] == "flop":
            # The captured state is a pseudo-output. Q drives the logic from the
            # same scan-loaded state through a buffer that holds no fault.
            captured = view.virtual(f"{name}/next")
            q_net = output
            state = inputs[-1]
            view.gates.append((type_index[kind], captured, inputs, program, name))
            view.gates.append((-1, q_net, [state], [(OPS["buf"], 0, 0)], name))
            gate_pin_roles += [pin_roles, ["state"]]
            view.outputs.append((captured, name, clock_inverted(cell["connections"]["CLK"][0])))
            flops.append((name, len(view.gates) - 2))
            gate_of[name] = len(view.gates) - 2
        else:
            view.gates.append((type_index.get(kind, -1), output, inputs, program, name))
            gate_pin_roles.append(pin_roles)
            gate_of[name] = len(view.gates) - 1
            if data["kind"] == "latch":
                latches.append(name)
        for pin, net in zip(data["inputs"], inputs):
            if pin != "IQ":
                sinks[net].append((name, pin))

    for name, cell in macros:
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                for bit in bits:
                    sinks[net_of(bit)].append((name, pin))

    primary_outputs = []
    for label, (net, direction, port) in port_nets.items():
        if direction == "output":
            view.outputs.append((net, label, False))
            primary_outputs.append(label)
            sinks[net].append(("port", label))

    # ---- Fault sites and equivalence collapsing -------------------------------
    driver_pin = {}
    for name, cell in instances:
        data = types[cell["type"]]
        gate = gate_of[name]
        output = view.gates[gate][1] if data["kind"] != "flop" else view.gates[gate + 1][1]
        if data["output"]:
            driver_pin[output] = (name, data["output"])
        for value in (0, 1):
            if data["output"]:
                faults.add((name, data["output"], value), (name, data["output"], value, output, -1, -1))
            for index, pin in enumerate(data["inputs"]):
                if pin != "IQ":
                    net = view.gates[gate][2][index]
                    faults.add((name, pin, value), (name, pin, value, net, gate, index))

    # A pulse stops for a stuck clock of either value
    for key, item in list(faults.index.items()):
        name, pin, value = key
        if value == 0 and faults.sites[item][3] in pulse:
            faults.join(key, (name, pin, 1))

    # Stem and branch of a net with one reader
    for net, readers in sinks.items():
        if net in driver_pin and len(readers) == 1 and readers[0][0] in gate_of:
            for value in (0, 1):
                faults.join((*driver_pin[net], value), (*readers[0], value))

    # Input faults that fix the output of a gate
    for name, cell in instances:
        data = types[cell["type"]]
        if data["kind"] not in ("logic", "clock_gate") or not data["output"]:
            continue
        program = view.gates[gate_of[name]][3]
        width = len(data["inputs"])
        rows = list(itertools.product((0, 1), repeat=width))
        for index, pin in enumerate(data["inputs"]):
            for value in (0, 1):
                results = {evaluate(program, row) for row in rows if row[index] == value}
                if len(results) == 1:
                    faults.join((name, pin, value), (name, data["output"], results.pop()))

    classes = defaultdict(list)
    for item in range(len(faults.sites)):
        classes[faults.find(item)].append(item)

    # ---- Net roles for the untestable classes --------------------------------
    # A net takes the roles of the pins that read it, through logic gates and
    # the clock pin of a clock gate.
    roles = defaultdict(set)
    for net, readers in sinks.items():
        for name, pin in readers:
            if name == "port":
                roles[net].add("observed")
            elif name not in gate_of:
                roles[net].add("macro")
    for index in reversed(levelize(view)):
        output, inputs, pin_roles = view.gates[index][1], view.gates[index][2], gate_pin_roles[index]
        for net, role in zip(inputs, pin_roles):
            roles[net] |= roles[output] if role == "pass" else {role}

    write_files(view, work, faults, classes, pulse, roles, flops, latches, loads, macros,
                primary_outputs, module, sinks)


def levelize(view):
    driver = {}
    for index, gate in enumerate(view.gates):
        if gate[1] in driver:
            raise ModelError(f"net {view.net_names[gate[1]]} has two drivers")
        driver[gate[1]] = index
    level = {}
    order = []
    for start in range(len(view.gates)):
        if start in level:
            continue
        stack = [(start, 0)]
        visiting = set()
        while stack:
            index, state = stack.pop()
            if index in level:
                continue
            if state == 0:
                visiting.add(index)
                stack.append((index, 1))
                for net in view.gates[index][2]:
                    source = driver.get(net)
                    if source is not None and source not in level:
                        if source in visiting:
                            raise ModelError(f"combinational loop through {view.gates[source][4]}")
                        stack.append((source, 0))
            else:
                visiting.discard(index)
                level[index] = 1 + max((level[driver[net]] for net in view.gates[index][2] if net in driver),
                                       default=0)
                order.append(index)
    return order


def chain_order(module):
    ports = {role: trace_chains.find_port(module["ports"], role) for role in trace_chains.ROLES}
    drivers = trace_chains.drivers_of(module)
    clocks = [name for name in module["ports"]
              if module["ports"][name]["direction"] == "input" and re.search(r"clk|sck", name, re.IGNORECASE)]
    quiet = trace_chains.quiet_nets_of(module, [ports["test_mode"], ports["scan_enable"], *clocks])
    chains = []
    for chain, bit in enumerate(module["ports"][ports["scan_out"]]["bits"]):
        order = []
        inversions = 0
        while True:
            driver = drivers.get(bit)
            if driver is None or isinstance(bit, str):
                raise ModelError(f"chain {chain} is broken after {len(order)} flip-flops")
            if driver[0] == "port":
                if driver[1] != ports["scan_in"] or driver[2] != chain:
                    raise ModelError(f"chain {chain} starts at {driver[1]}[{driver[2]}]")
                break
            cell = module["cells"][driver[1]]
            directions = cell.get("port_directions", {})
            inputs = {pin: bits[0] for pin, bits in cell["connections"].items()
                      if directions.get(pin) == "input" and len(bits) == 1}
            if "SCD" in inputs:
                order.append((driver[1], inversions))
                bit = inputs["SCD"]
                continue
            candidates = [pin for pin in inputs if pin in trace_chains.PASS_THROUGH or len(inputs) > 1]
            candidates = [pin for pin in candidates if not isinstance(inputs[pin], str) and inputs[pin] not in quiet]
            if "D" in candidates and any(pin.startswith("GATE") for pin in inputs):
                candidates = ["D"]
            if len(candidates) != 1:
                raise ModelError(f"chain {chain} cannot be followed through {driver[1]}")
            if trace_chains.INVERTING.match(cell["type"]):
                inversions += 1
            bit = inputs[candidates[0]]
        # Listed from scan-in, each flip-flop with the inversions between it
        # and the scan-out port
        chains.append(list(reversed(order)))
    return chains


def write_files(view, work, faults, classes, pulse, roles, flops, latches, loads, macros, primary_outputs, module,
                sinks):
    macro_names = {name for name, _ in macros}
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "model.txt", "w") as handle:
        handle.write("# generated by scripts/atpg/model.py, do not edit\n")
        handle.write(f"nets {len(view.net_names)}\n")
        handle.write(f"gates {len(view.gates)}\n")
        for kind, output, inputs, program, name in view.gates:
            ops = " ".join(f"{op} {a} {b}" for op, a, b in program)
            handle.write(f"g {output} {len(inputs)} {' '.join(map(str, inputs))} {len(program)} {ops}\n")
        handle.write(f"inputs {len(view.inputs)}\n")
        for net, kind, label in view.inputs:
            handle.write(f"i {net} {kind}\n")
        handle.write(f"outputs {len(view.outputs)}\n")
        for net, label, unobserved in view.outputs:
            handle.write(f"o {net} {0 if unobserved else 1}\n")
        representatives = sorted(classes)
        handle.write(f"faults {len(representatives)}\n")
        for item in representatives:
            name, pin, value, net, gate, index = faults.sites[item]
            inject = 0 if net in pulse else value
            handle.write(f"f {net} {gate} {index} {value} {inject} {len(classes[item])}\n")

    fault_table = []
    for item in sorted(classes):
        name, pin, value, net, gate, index = faults.sites[item]
        kinds = sorted(roles.get(net, set()))
        fault_table.append({"cell": name, "pin": pin, "value": value, "members": len(classes[item]),
                            "roles": kinds, "pulse": net in pulse,
                            "cell_type": module["cells"][name]["type"],
                            "equivalent": [f"{faults.sites[m][0]}/{faults.sites[m][1]}/{faults.sites[m][2]}"
                                           for m in classes[item][:4]]})
    chains = chain_order(module)
    flop_index = {name: index for index, (name, _) in enumerate(flops)}
    with open(work / "faults.json", "w") as handle:
        json.dump(fault_table, handle)
    with open(work / "view.json", "w") as handle:
        json.dump({
            "inputs": [{"net": net, "kind": kind, "label": label} for net, kind, label in view.inputs],
            "outputs": [label for net, label, _ in view.outputs],
            "falling_edge": [label for net, label, unobserved in view.outputs if unobserved],
            "primary_outputs": primary_outputs,
            "flops": [name for name, _ in flops],
            "chains": [[{"flop": flop_index[name], "name": name, "inversions": count} for name, count in chain]
                       for chain in chains],
            "latches": latches,
            "loads": loads,
            "macros": [name for name, _ in macros],
            "macro_inputs": sorted({net for net, readers in sinks.items()
                                    if any(name in macro_names for name, _ in readers)}),
            "uncollapsed": len(faults.sites),
            "collapsed": len(classes),
        }, handle)
    print(f"model: {len(view.gates)} gates, {len(view.net_names)} nets, {len(flops)} scan flip-flops, "
          f"{len(latches)} latches, {len(macros)} macros, {len(pulse)} clock nets")
    for net, label, unobserved in view.outputs:
        if unobserved:
            print(f"model: {label} captures on the falling edge and is not observed")
    print(f"model: {len(faults.sites)} stuck-at faults, {len(classes)} after equivalence collapsing")
    print(f"model: chains of {', '.join(str(len(chain)) for chain in chains)} flip-flops")


if __name__ == "__main__":
    sys.exit(main())
