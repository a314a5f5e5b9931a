# ============================================================================
# netlist_circuit.py: routed netlist to ATPG circuit file
# ============================================================================
"""Usage: netlist_circuit.py NETLIST LIBERTY PROTOCOL OUT [--chains REPORT]
[--sram-models DIR] [--order FILE]"""

import argparse
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap|Filler|Corner)")
PAD_IN = "sg13g2_IOPadIn"
PAD_OUT = "sg13g2_IOPadOut16mA"
SUPPLY_PAD = re.compile(r"^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$")
SRAM = re.compile(r"^RM_IHPSG13_\w+$")

FLOP_PINS = ("D", "SCD", "SCE", "RESET_B", "CLK")
GATE_PINS = ("CLK", "GATE", "SCE")


class FrontEndError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(path):
    """Return {cell: {"pins": [(name, direction, function)], "gating": bool}}."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')

    cells = {}
    stack = []
    cell = None
    pin = None
    for match in token.finditer(text):
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = {"pins": [], "gating": False}
                cells[name] = cell
            elif group == "pin" and cell is not None and stack[-2] == "cell":
                pin = [name, None, None]
                cell["pins"].append(pin)
        elif match.group(0) == "}":
            group = stack.pop()
            if group == "cell":
                cell = None
            elif group == "pin":
                pin = None
        else:
            attribute, value = match.group(3), match.group(4).strip().strip('"')
            if pin is not None and stack[-1] == "pin":
                if attribute == "direction":
                    pin[1] = value
                elif attribute == "function":
                    pin[2] = value
            elif cell is not None and stack[-1] == "cell" and attribute == "clock_gating_integrated_cell":
                cell["gating"] = True
    return cells


def parse_function(text):
    """Liberty boolean expression to a Python callable over a dict of pins."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        current = peek()
        if current == "!":
            take()
            inner = primary()
            node = lambda values: 1 - inner(values)
        elif current == "(":
            take()
            node = either()
            if take() != ")":
                raise FrontEndError(f"unbalanced function {text!r}")
        elif current in ("0", "1"):
            take()
            constant = int(current)
            node = lambda values: constant
        elif current and re.match(r"[A-Za-z_]", current):
            name = take()
            node = lambda values: values[name]
        else:
            raise FrontEndError(f"cannot parse function {text!r}")
        while peek() == "'":
            take()
            inner_node = node
            node = lambda values, inner_node=inner_node: 1 - inner_node(values)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            left, right = node, primary()
            node = lambda values, left=left, right=right: left(values) ^ right(values)
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            left, right = node, exclusive()
            node = lambda values, left=left, right=right: left(values) & right(values)
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            left, right = node, both()
            node = lambda values, left=left, right=right: left(values) | right(values)
        return node

    tree = either()
    if position != len(tokens):
        raise FrontEndError(f"trailing text in function {text!r}")
    return tree


def truth_table(function, inputs):
    table = 0
    for index in range(1 << len(inputs)):
        values = {pin: (index >> bit) & 1 for bit, pin in enumerate(inputs)}
        if function(values):
            table |= 1 << index
    return table


def cell_model(name, liberty):
    """Kind, output pin, input pins and truth table of one cell type."""
    if name not in liberty:
        raise FrontEndError(f"cell {name} is not in the Liberty")
    entry = liberty[name]
    inputs = [pin for pin, direction, _ in entry["pins"] if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in entry["pins"] if direction == "output"]

    # The flop and the clock gate are abstracted to their capture function:
    # the flop's reset-gated scan mux and the gate's CLK & (GATE | SCE).
    if SCAN_FLOP.match(name):
        if sorted(inputs) != sorted(FLOP_PINS) or [pin for pin, _ in outputs] != ["Q"]:
            raise FrontEndError(f"{name} pins {inputs} {outputs} are not a scan flop's")
        function = lambda v: v["RESET_B"] & (v["SCD"] if v["SCE"] else v["D"])
        return "sff", "Q", list(FLOP_PINS), truth_table(function, FLOP_PINS)
    if entry["gating"]:
        if sorted(inputs) != sorted(GATE_PINS) or [pin for pin, _ in outputs] != ["GCLK"]:
            raise FrontEndError(f"{name} pins {inputs} {outputs} are not a clock gate's")
        function = lambda v: v["CLK"] & (v["GATE"] | v["SCE"])
        return "icg", "GCLK", list(GATE_PINS), truth_table(function, GATE_PINS)

    if len(outputs) != 1 or outputs[0][1] is None:
        raise FrontEndError(f"{name} has outputs {outputs}; one output with a function is needed")
    output, text = outputs[0]
    if len(inputs) > 5:
        raise FrontEndError(f"{name} has {len(inputs)} inputs, more than a 32-bit table holds")
    table = truth_table(parse_function(text), inputs)
    if not inputs:
        return ("tie1" if table else "tie0"), output, [], table
    return "comb", output, inputs, table


def sram_ports(model_dir, name):
    """Pin directions and widths from the kit's SRAM Verilog model."""
    path = Path(model_dir) / f"{name}.v"
    if not path.exists():
        raise FrontEndError(f"no SRAM model {path}")
    text = re.sub(r"//.*", "", path.read_text())
    module = re.search(rf"module\s+{name}\b(.*?)endmodule", text, re.S)
    if not module:
        raise FrontEndError(f"no module {name} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([\w\s,]+?);", module.group(1)):
        for port in re.split(r"[\s,]+", names.strip()):
            if port:
                width = int(msb) - int(lsb) + 1 if msb else 1
                ports[port] = (direction, width)
    return ports


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = []
        self.aliases = []
        self.constants = []


def read_netlist(path):
    tokens = list(verilog_tokens(Path(path).read_text()))
    position = 0
    netlist = Netlist()

    def expect(kind, value=None):
        nonlocal position
        token = tokens[position]
        if token[0] != kind or (value is not None and token[1] != value):
            raise FrontEndError(f"netlist: expected {value or kind}, found {token[1]!r} (token {position})")
        position += 1
        return token[1]

    def expression():
        """A net, a bit of a bus, a constant or a concatenation, as a list of bits (MSB first)."""
        nonlocal position
        kind, value = tokens[position]
        if kind == "symbol" and value == "{":
            position += 1
            bits = []
            while True:
                bits.extend(expression())
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect("symbol", "}")
                return bits
        if kind == "number":
            position += 1
            match = re.match(r"(\d*)'[bB]([01]+)$", value)
            if not match:
                raise FrontEndError(f"netlist: unsupported constant {value}")
            bits = [f"1'b{bit}" for bit in match.group(2)]
            width = int(match.group(1) or len(bits))
            return (["1'b0"] * (width - len(bits)) + bits)[-width:]
        name = expect("name")
        if tokens[position] == ("symbol", "["):
            position += 1
            high = int(expect("number"))
            if tokens[position] == ("symbol", ":"):
                position += 1
                low = int(expect("number"))
                expect("symbol", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            expect("symbol", "]")
            return [f"{name}[{high}]"]
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    buses = {}
    while tokens[position] != ("name", "module"):
        position += 1
    position += 1
    netlist.top = expect("name")
    while tokens[position] != ("symbol", ";"):
        position += 1
    position += 1

    while tokens[position] != ("name", "endmodule"):
        keyword = tokens[position][1]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == ("symbol", "["):
                position += 1
                high = int(expect("number"))
                expect("symbol", ":")
                low = int(expect("number"))
                expect("symbol", "]")
                width = (high, low)
            names = [expect("name")]
            while tokens[position] == ("symbol", ","):
                position += 1
                names.append(expect("name"))
            expect("symbol", ";")
            for name in names:
                if width:
                    buses[name] = width
                if keyword in ("input", "output", "inout"):
                    if keyword == "inout":
                        raise FrontEndError(f"netlist: inout port {name} is not supported")
                    netlist.ports[name] = (keyword, width)
            continue
        if keyword == "assign":
            position += 1
            left = expression()
            expect("symbol", "=")
            right = expression()
            expect("symbol", ";")
            if len(left) != len(right):
                raise FrontEndError(f"netlist: assign width mismatch {left} = {right}")
            netlist.aliases.extend(zip(left, right))
            continue

        celltype = expect("name")
        instance = expect("name")
        expect("symbol", "(")
        pins = {}
        while tokens[position] != ("symbol", ")"):
            expect("symbol", ".")
            pin = expect("name")
            expect("symbol", "(")
            if tokens[position] == ("symbol", ")"):
                pins[pin] = []
            else:
                pins[pin] = expression()
            expect("symbol", ")")
            if tokens[position] == ("symbol", ","):
                position += 1
        expect("symbol", ")")
        expect("symbol", ";")
        netlist.instances.append((celltype, instance, pins))

    return netlist


# ----------------------------------------------------------------------------
# Circuit
# ----------------------------------------------------------------------------

class Circuit:
    def __init__(self):
        self.net_ids = {}
        self.net_names = []
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.cells = []
        self.macros = []
        self.ports = {}
        self.models = {}

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_ids[name]


def unit_of(instance):
    match = re.match(r"u_core\.(u_[A-Za-z0-9_]+)\.", instance)
    if match:
        return match.group(1)
    if instance.startswith("u_core."):
        return "u_core"
    return None


def build_circuit(netlist, liberty, sram_dir):
    circuit = Circuit()
    errors = []

    # Assigned nets become one net, named after the driven side.
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in netlist.aliases:
        parent[find(left)] = find(right)

    def bit_net(bit):
        bit = find(bit)
        if bit.startswith("1'b"):
            netlist.constants.append(bit)
        return circuit.net(bit)

    sram_cache = {}
    for celltype, instance, pins in netlist.instances:
        if PHYSICAL.match(celltype) or SUPPLY_PAD.match(celltype):
            continue

        if celltype in (PAD_IN, PAD_OUT):
            core_pin, direction = ("p2c", "in") if celltype == PAD_IN else ("c2p", "out")
            pad = pins.get("pad", [])
            core = pins.get(core_pin, [])
            if len(pad) != 1 or len(core) != 1:
                errors.append(f"pad {instance} has pad {pad} and {core_pin} {core}")
                continue
            net = bit_net(core[0])
            circuit.ports[pad[0]] = (direction, net, instance)
            if direction == "in":
                circuit.drivers[net].append(("port", pad[0]))
            else:
                circuit.sinks[net].append(("port", pad[0]))
            continue

        if SRAM.match(celltype):
            if celltype not in sram_cache:
                sram_cache[celltype] = sram_ports(sram_dir, celltype)
            declared = sram_cache[celltype]
            connections = {"in": [], "out": []}
            for port, (direction, width) in declared.items():
                bits = pins.get(port, [])
                if bits and len(bits) != width:
                    errors.append(f"SRAM {instance} pin {port} has {len(bits)} bits, the model {width}")
                    continue
                for offset in range(width):
                    pin = f"{port}[{width - 1 - offset}]" if width > 1 else port
                    net = bit_net(bits[offset]) if bits else -1
                    side = "in" if direction == "input" else "out"
                    connections[side].append((pin, net))
                    if net >= 0:
                        if side == "in":
                            circuit.sinks[net].append(("macro", len(circuit.macros), pin))
                        else:
                            circuit.drivers[net].append(("macro", len(circuit.macros), pin))
            unknown = set(pins) - set(declared)
            if unknown:
                errors.append(f"SRAM {instance} connects pins {sorted(unknown)} that the model lacks")
            circuit.macros.append((instance, celltype, connections))
            continue

        if celltype not in circuit.models:
            circuit.models[celltype] = cell_model(celltype, liberty)
        kind, output, inputs, _ = circuit.models[celltype]
        unknown = set(pins) - set(inputs) - {output}
        if unknown:
            errors.append(f"{instance} ({celltype}) connects unknown pins {sorted(unknown)}")
        index = len(circuit.cells)
        connections = {}
        for pin in inputs + [output]:
            bits = pins.get(pin, [])
            if len(bits) > 1:
                errors.append(f"{instance} pin {pin} has {len(bits)} bits")
                bits = []
            connections[pin] = bit_net(bits[0]) if bits else -1
            if connections[pin] >= 0:
                if pin == output:
                    circuit.drivers[connections[pin]].append(("cell", index, pin))
                else:
                    circuit.sinks[connections[pin]].append(("cell", index, pin))
        circuit.cells.append({"instance": instance, "type": celltype, "kind": kind,
                              "pins": connections, "unit": unit_of(instance)})

    if netlist.constants:
        errors.append(f"{len(netlist.constants)} constant pin connections, which the circuit file "
                      f"cannot hold: {sorted(set(netlist.constants))}")
    return circuit, errors


def assign_units(circuit):
    """Cells without hierarchy take the most common unit among the cells they drive."""
    resolved = {}
    sys.setrecursionlimit(100000)

    def resolve(index, visiting):
        cell = circuit.cells[index]
        if cell["unit"]:
            return cell["unit"]
        if index in resolved:
            return resolved[index]
        if index in visiting:
            return None
        visiting.add(index)
        net = cell["pins"][next(reversed(cell["pins"]))]
        votes = Counter()
        for sink in circuit.sinks.get(net, []) if net >= 0 else []:
            if sink[0] == "cell":
                unit = resolve(sink[1], visiting)
            elif sink[0] == "macro":
                unit = unit_of(circuit.macros[sink[1]][0])
            else:
                unit = None
            if unit:
                votes[unit] += 1
        visiting.discard(index)
        unit = min(votes, key=lambda name: (-votes[name], name)) if votes else "layout"
        resolved[index] = unit
        return unit

    for index in range(len(circuit.cells)):
        circuit.cells[index]["unit"] = circuit.cells[index]["unit"] or resolve(index, set())


# ----------------------------------------------------------------------------
# Three-valued evaluation
# ----------------------------------------------------------------------------

X = 2


def levelize(circuit):
    """Combinational cells in evaluation order; flops break the loops."""
    pending = {}
    ready = []
    for index, cell in enumerate(circuit.cells):
        if cell["kind"] == "sff":
            continue
        _, output, inputs, _ = circuit.models[cell["type"]]
        count = 0
        for pin in inputs:
            net = cell["pins"][pin]
            for driver in circuit.drivers.get(net, []) if net >= 0 else []:
                if driver[0] == "cell" and circuit.cells[driver[1]]["kind"] != "sff":
                    count += 1
        pending[index] = count
        if count == 0:
            ready.append(index)

    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        cell = circuit.cells[index]
        _, output, _, _ = circuit.models[cell["type"]]
        net = cell["pins"][output]
        for sink in circuit.sinks.get(net, []) if net >= 0 else []:
            if sink[0] == "cell" and sink[1] in pending:
                pending[sink[1]] -= 1
                if pending[sink[1]] == 0:
                    ready.append(sink[1])
    looped = [circuit.cells[index]["instance"] for index, count in pending.items() if count > 0]
    return order, looped


def evaluate(circuit, order, port_values):
    """Net values 0, 1 or X with the given input ports and every flop and SRAM output unknown."""
    values = [X] * len(circuit.net_names)
    for port, (direction, net, _) in circuit.ports.items():
        if direction == "in":
            values[net] = port_values.get(port, X)
    for index in order:
        cell = circuit.cells[index]
        _, output, inputs, table = circuit.models[cell["type"]]
        if cell["pins"][output] < 0:
            continue
        known = 0
        unknown = []
        for bit, pin in enumerate(inputs):
            net = cell["pins"][pin]
            value = values[net] if net >= 0 else X
            if value == X:
                unknown.append(bit)
            elif value:
                known |= 1 << bit
        results = set()
        for choice in range(1 << len(unknown)):
            row = known
            for position, bit in enumerate(unknown):
                if (choice >> position) & 1:
                    row |= 1 << bit
            results.add((table >> row) & 1)
            if len(results) == 2:
                break
        values[cell["pins"][output]] = results.pop() if len(results) == 1 else X
    return values


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def pass_through(circuit, cell, values):
    """The input that a cell passes on, buffered or inverted, with its other
    inputs at their shift values; (None, False) where there is none."""
    _, output, inputs, table = circuit.models[cell["type"]]
    for free, pin in enumerate(inputs):
        if cell["pins"][pin] < 0 or values[cell["pins"][pin]] != X:
            continue
        row = 0
        fixed = True
        for bit, other in enumerate(inputs):
            if bit == free:
                continue
            value = values[cell["pins"][other]] if cell["pins"][other] >= 0 else X
            if value == X:
                fixed = False
                break
            row |= value << bit
        if fixed and (table >> row) & 1 != (table >> (row | 1 << free)) & 1:
            return pin, bool((table >> row) & 1)
    return None, False


def trace_back(circuit, net, values):
    """Follow a scan path back to its source; return (kind, detail, inverted)."""
    inverted = False
    seen = set()
    while True:
        if net < 0:
            return "open", None, inverted
        if net in seen:
            return "loop", None, inverted
        seen.add(net)
        drivers = circuit.drivers.get(net, [])
        if len(drivers) != 1:
            return "drivers", len(drivers), inverted
        driver = drivers[0]
        if driver[0] == "port":
            return "port", driver[1], inverted
        if driver[0] == "macro":
            return "macro", circuit.macros[driver[1]][0], inverted
        cell = circuit.cells[driver[1]]
        kind = circuit.models[cell["type"]][0]
        if kind == "sff":
            return "flop", driver[1], inverted

        # Buffers, inverter pairs from rebuffering, delay cells and the
        # scan-out gates, whose side input is test_mode, pass the data on.
        pin, inverting = pass_through(circuit, cell, values) if kind == "comb" else (None, False)
        if pin is None:
            return "cell", driver[1], inverted
        inverted ^= inverting
        net = cell["pins"][pin]


def trace_chains(circuit, protocol, values):
    errors = []
    chains = []
    for number, chain in enumerate(protocol["scan"]["chains"]):
        scan_in, scan_out = chain["in"], chain["out"]
        if scan_in not in circuit.ports or scan_out not in circuit.ports:
            errors.append(f"chain {number}: port {scan_in} or {scan_out} has no pad")
            chains.append(None)
            continue
        flops = []
        net = circuit.ports[scan_out][1]
        position = scan_out
        while True:
            kind, detail, inverted = trace_back(circuit, net, values)
            if inverted:
                errors.append(f"chain {number}: the scan path into {position} inverts the data")
            if kind == "port" and detail == scan_in:
                break
            if kind != "flop":
                name = circuit.cells[detail]["instance"] if kind == "cell" else detail
                errors.append(f"chain {number}: the scan path into {position} comes from {kind} {name}, "
                              f"not a flop or {scan_in}")
                flops = None
                break
            if detail in flops:
                errors.append(f"chain {number}: flop {circuit.cells[detail]['instance']} is reached twice")
                flops = None
                break
            flops.append(detail)
            net = circuit.cells[detail]["pins"]["SCD"]
            position = circuit.cells[detail]["instance"] + "/SCD"
        chains.append(list(reversed(flops)) if flops is not None else None)
    return chains, errors


def read_chain_report(path):
    rows = []
    with open(path) as report:
        header = report.readline().split()
        if header[:2] != ["chain", "flops"] or "first" not in header or "last" not in header:
            raise FrontEndError(f"{path}: unexpected header {header}")
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != len(header):
                raise FrontEndError(f"{path}: cannot parse line {line.rstrip()!r}")
            row = dict(zip(header, fields))
            rows.append((int(row["chain"]), int(row["flops"]),
                         row["first"].replace("\\", ""), row["last"].replace("\\", "")))
    return rows


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_nets(circuit):
    undriven = []
    multiple = []
    for net, name in enumerate(circuit.net_names):
        drivers = circuit.drivers.get(net, [])
        if len(drivers) > 1:
            multiple.append(name)
        elif not drivers and circuit.sinks.get(net):
            undriven.append(name)
    return undriven, multiple


def clock_source(circuit, net, held):
    """Follow a flop clock back to its port; return (port, inverted, problem)."""
    inverted = False
    seen = set()
    while True:
        if net < 0 or net in seen:
            return None, inverted, "open or looped clock net"
        seen.add(net)
        drivers = circuit.drivers.get(net, [])
        if len(drivers) != 1:
            return None, inverted, f"{len(drivers)} drivers on {circuit.net_names[net]}"
        driver = drivers[0]
        if driver[0] == "port":
            return driver[1], inverted, None
        if driver[0] != "cell":
            return None, inverted, f"clock from {driver[0]}"
        cell = circuit.cells[driver[1]]
        kind, output, inputs, table = circuit.models[cell["type"]]
        if kind == "icg":
            net = cell["pins"]["CLK"]
        elif kind == "comb" and len(inputs) == 1 and table in (0b10, 0b01):
            inverted ^= table == 0b01
            net = cell["pins"][inputs[0]]
        elif kind == "comb" and sorted(inputs) == ["A0", "A1", "S"]:
            select = held[cell["pins"]["S"]]
            if select == X:
                return None, inverted, f"mux {cell['instance']} has an unknown select in test mode"
            net = cell["pins"]["A1" if select else "A0"]
        else:
            return None, inverted, f"clock through {cell['type']} {cell['instance']}"


def run_checks(circuit, protocol, chains, order):
    errors = []
    held = protocol["held"]
    reset_port = protocol["reset"]["port"]
    clock_port = protocol["clock"]["port"]
    scan_enable = protocol["scan"]["enable"]

    reset_low = evaluate(circuit, order, {**held, reset_port: 0})
    reset_high = evaluate(circuit, order, {**held, reset_port: 1})
    shift = evaluate(circuit, order, {**held, reset_port: 1, scan_enable: 1})
    capture = evaluate(circuit, order, {**held, reset_port: 1, scan_enable: 0})

    counts = Counter()
    for chain in chains:
        for index in chain or []:
            cell = circuit.cells[index]
            name = cell["instance"]
            reset = cell["pins"]["RESET_B"]
            low = reset_low[reset] if reset >= 0 else X
            high = reset_high[reset] if reset >= 0 else X
            if (low, high) == (0, 1):
                counts["reset from rst_n"] += 1
            elif (low, high) == (1, 1):
                counts["reset tied inactive"] += 1
            else:
                errors.append(f"{name}: RESET_B is {'01X'[low]} with {reset_port} low and {'01X'[high]} "
                              f"with it high in test mode")

            port, inverted, problem = clock_source(circuit, cell["pins"]["CLK"], reset_high)
            if problem or port != clock_port or inverted:
                errors.append(f"{name}: clock {'inverted from ' + port if inverted else problem or 'from ' + port}")

            enable = cell["pins"]["SCE"]
            if enable < 0 or shift[enable] != 1 or capture[enable] != 0:
                errors.append(f"{name}: SCE does not follow {scan_enable}")
    return errors, counts


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_circuit(circuit, chains, netlist_path, top, path):
    used = sorted({cell["type"] for cell in circuit.cells})
    lines = [f"# Circuit file written by dft/netlist_circuit.py from {netlist_path}",
             "# sff and icg tables give the capture function: RESET_B & (SCE ? SCD : D) and CLK & (GATE | SCE)",
             f"circuit {top} {netlist_path}"]
    for celltype in used:
        kind, output, inputs, table = circuit.models[celltype]
        width = max(1, (1 << len(inputs)) // 4)
        lines.append(f"lib {celltype} {kind} out={output} in={','.join(inputs)} tt={table:0{width}x}")
    for net, name in enumerate(circuit.net_names):
        lines.append(f"net {net} {name}")
    for port in sorted(circuit.ports):
        direction, net, _ = circuit.ports[port]
        lines.append(f"port {port} {direction} {net}")
    for index, cell in enumerate(circuit.cells):
        pins = " ".join(f"{pin}={net}" for pin, net in cell["pins"].items())
        lines.append(f"cell {index} {cell['instance']} {cell['type']} {cell['unit']} {pins}")
    for instance, celltype, connections in circuit.macros:
        inputs = ",".join(f"{pin}={net}" for pin, net in connections["in"])
        outputs = ",".join(f"{pin}={net}" for pin, net in connections["out"])
        lines.append(f"macro {instance} {celltype} in {inputs} out {outputs}")
    for number, chain in enumerate(chains):
        lines.append(f"chain {number} {chain['in']} {chain['out']} {' '.join(map(str, chain['cells']))}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("protocol")
    parser.add_argument("output")
    parser.add_argument("--chains", required=True, help="layout's chain report; lengths and ends must match")
    parser.add_argument("--sram-models", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                              "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"))
    parser.add_argument("--order", help="write every chain's flops, scan_in first, to this file")
    options = parser.parse_args()
    start = time.time()

    protocol = json.loads(Path(options.protocol).read_text())
    liberty = read_liberty(options.liberty)
    netlist = read_netlist(options.netlist)
    circuit, errors = build_circuit(netlist, liberty, options.sram_models)
    assign_units(circuit)

    # Ports
    for port in protocol["inputs"] + protocol["outputs"]:
        if port not in circuit.ports:
            errors.append(f"port {port} has no pad in the netlist")
    for port, (direction, _, instance) in circuit.ports.items():
        wanted = "in" if port in protocol["inputs"] else "out" if port in protocol["outputs"] else None
        if wanted != direction:
            errors.append(f"pad {instance} drives port {port} as {direction}, the protocol has {wanted}")

    undriven, multiple = check_nets(circuit)
    for name in undriven:
        errors.append(f"undriven net {name}")
    for name in multiple:
        errors.append(f"multi-driven net {name}")

    order, looped = levelize(circuit)
    if looped:
        errors.append(f"{len(looped)} cells on combinational loops, for example {looped[:5]}")

    shift = evaluate(circuit, order, {**protocol["held"], protocol["reset"]["port"]: 1,
                                      protocol["scan"]["enable"]: 1})
    traced, chain_errors = trace_chains(circuit, protocol, shift)
    errors.extend(chain_errors)
    chains = []
    for number, flops in enumerate(traced):
        spec = protocol["scan"]["chains"][number]
        chains.append({"in": spec["in"], "out": spec["out"], "cells": flops or []})

    if not looped:
        check_errors, reset_counts = run_checks(circuit, protocol, [chain["cells"] for chain in chains], order)
        errors.extend(check_errors)
    else:
        reset_counts = Counter()

    # Flops outside the chains
    in_chain = {index for chain in chains for index in chain["cells"]}
    flops = [index for index, cell in enumerate(circuit.cells) if cell["kind"] == "sff"]
    outside = [index for index in flops if index not in in_chain]
    used_outside = [circuit.cells[index]["instance"] for index in outside
                    if circuit.cells[index]["pins"]["Q"] >= 0 and circuit.sinks.get(circuit.cells[index]["pins"]["Q"])]

    # Layout's chain report
    report = read_chain_report(options.chains)
    if len(report) != len(chains):
        errors.append(f"the chain report lists {len(report)} chains, the netlist has {len(chains)}")
    for number, length, first, last in report:
        if number >= len(chains):
            continue
        cells = chains[number]["cells"]
        if len(cells) != length:
            errors.append(f"chain {number}: {len(cells)} flops traced, the report lists {length}")
        elif cells:
            ends = (circuit.cells[cells[0]]["instance"], circuit.cells[cells[-1]]["instance"])
            if ends != (first, last):
                errors.append(f"chain {number}: ends {ends[0]} .. {ends[1]}, the report lists {first} .. {last}")

    # Summary
    kinds = Counter(cell["kind"] for cell in circuit.cells)
    print(f"netlist  {options.netlist} ({netlist.top})")
    print(f"cells    {len(circuit.cells)} logic ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}), "
          f"{len(circuit.macros)} SRAMs, {len(circuit.ports)} ports, {len(circuit.net_names)} nets")
    print(f"flops    {len(in_chain)} in chains, {len(outside)} outside ({len(used_outside)} of those drive logic)")
    for name, count in sorted(reset_counts.items()):
        print(f"reset    {count} chain flops with {name}")
    print(f"{'chain':<6} {'in':<11} {'out':<12} {'flops':>6}  first / last")
    for number, chain in enumerate(chains):
        cells = chain["cells"]
        ends = f"{circuit.cells[cells[0]]['instance']} / {circuit.cells[cells[-1]]['instance']}" if cells else "-"
        print(f"{number:<6} {chain['in']:<11} {chain['out']:<12} {len(cells):>6}  {ends}")
    units = Counter(cell["unit"] for cell in circuit.cells)
    print("units    " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))

    if options.order:
        with open(options.order, "w") as order_file:
            for number, chain in enumerate(chains):
                for position, index in enumerate(chain["cells"]):
                    order_file.write(f"{number} {position} {circuit.cells[index]['instance']}\n")

    # Such a flop is an unknown source in capture, which the generator handles.
    if used_outside:
        print(f"WARNING {len(used_outside)} flops outside the chains drive logic, for example {used_outside[:5]}")

    if errors:
        for line in errors[:200]:
            print(f"ERROR {line}")
        if len(errors) > 200:
            print(f"ERROR ... {len(errors) - 200} more")
        print(f"CIRCUIT FAIL: {len(errors)} errors, no circuit file written ({time.time() - start:.1f} s)")
        if os.path.exists(options.output):
            os.remove(options.output)
        sys.exit(1)

    write_circuit(circuit, chains, options.netlist, netlist.top, options.output)
    print(f"CIRCUIT PASS: {options.output} ({time.time() - start:.1f} s)")


if __name__ == "__main__":
    try:
        main()
    except (FrontEndError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"CIRCUIT FAIL: {error}")
        sys.exit(1)
