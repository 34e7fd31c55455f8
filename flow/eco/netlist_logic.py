# Gate netlist logic for functional ECOs

import gzip
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist_sim import expand, read_netlists  # noqa: E402

ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
CONSTANTS = {"1'b0": False, "1'b1": True}


# Liberty reading

def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:position]
    raise ValueError("unbalanced Liberty group")


class LibertyCell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock_gate = "clock_gating_integrated_cell" in body
        self.area = float(re.search(r"\barea\s*:\s*([\d.]+)", body).group(1)) if re.search(r"\barea\s*:", body) else 0.0
        for match in re.finditer(r"\n\s*pin\s*\(\s*(\w+)\s*\)\s*\{", body):
            pin_body = group_body(body, match.start())
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction is None:
                continue
            if direction.group(1) == "input":
                self.inputs.append(match.group(1))
            elif direction.group(1) == "output":
                self.outputs[match.group(1)] = function.group(1) if function else None
        flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body)
        if flop:
            flop_body = group_body(body, flop.start())
            self.state = (flop.group(1), flop.group(2))
            self.next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
            self.clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop_body).group(1)

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = LibertyCell(name, group_body(text, match.start()))
    return cells


# Liberty functions as numpy expressions

FUNCTION_TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def compile_function(text, mask=None):
    tokens = [match.group(1) or match.group(2) for match in FUNCTION_TOKEN.finditer(text) if (match.group(1) or match.group(2))]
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
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()

    def evaluate(node, values):
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            if mask is not None:
                return mask if node[1] else 0
            return values["__ones"] if node[1] else values["__zeros"]
        if kind == "not":
            return mask ^ evaluate(node[1], values) if mask is not None else ~evaluate(node[1], values)
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        return left & right if kind == "and" else (left | right if kind == "or" else left ^ right)

    return lambda values: evaluate(tree, values)


# Netlist as gates, state elements and blocks

class Logic:
    """One flat netlist: combinational gates in order, and the points where values start and end."""

    def __init__(self, path, top, liberty_paths, constants=None, block_cells=()):
        modules = read_netlists([path])
        self.module = modules[top]
        module = self.module
        cell_names = {instance.cell for instance in module.instances.values()}
        self.cells = read_liberty(liberty_paths, cell_names)
        self.constants = dict(constants or {})
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(expand(module, left), expand(module, right)):
                self.alias[self.key(target)] = self.key(source)
        self.gates = []
        self.sequential = {}
        self.blocks = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for instance in module.instances.values():
            pins = {}
            for pin, items in instance.raw.items():
                bits = expand(module, items)
                if len(bits) == 1:
                    pins[pin] = self.net(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = self.net(bit)
            self.pins[instance.name] = pins
            cell = self.cells.get(instance.cell)
            if cell is None:
                if instance.cell in block_cells:
                    self.blocks[instance.name] = instance.cell
                elif not re.match(r"^(TAPCELL|FILLER|DECAP)", instance.cell):
                    raise ValueError(f"{instance.name} is a {instance.cell}, which no Liberty file or block names")
                continue
            if cell.sequential:
                self.sequential[instance.name] = cell
                for pin, net in pins.items():
                    if pin in cell.outputs:
                        self.drivers[net] = (instance.name, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin))
                continue
            outputs = {pin: net for pin, net in pins.items() if pin in cell.outputs}
            inputs = {pin: net for pin, net in pins.items() if pin in cell.inputs}
            for pin, net in outputs.items():
                self.drivers[net] = (instance.name, pin)
            for pin, net in inputs.items():
                self.loads.setdefault(net, []).append((instance.name, pin))
            self.gates.append((instance.name, cell, inputs, outputs))
        for name, cell in self.blocks.items():
            for pin, net in self.pins[name].items():
                self.loads.setdefault(net, []).append((name, pin))
        self.next_states = {}
        self.inputs = set()
        for port, direction, bits in module.port_bits():
            if direction == "input":
                self.inputs.update(self.net(bit) for bit in bits)
        self.order_gates()

    def key(self, bit):
        name, index = bit
        if name in CONSTANTS:
            return name
        return name if index is None else f"{name}[{index}]"

    def net(self, bit):
        key = self.key(bit)
        seen = set()
        while key in self.alias and key not in seen:
            seen.add(key)
            key = self.alias[key]
        return key

    def order_gates(self):
        produced = {}
        for position, (name, cell, inputs, outputs) in enumerate(self.gates):
            for net in outputs.values():
                produced[net] = position
        waiting = [0] * len(self.gates)
        users = {}
        for position, (name, cell, inputs, outputs) in enumerate(self.gates):
            for net in set(inputs.values()):
                if net in produced:
                    waiting[position] += 1
                    users.setdefault(net, []).append(position)
        ready = [position for position, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            position = ready.pop()
            order.append(position)
            for net in self.gates[position][3].values():
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(self.gates):
            raise ValueError(f"combinational loop: {len(self.gates) - len(order)} gates not ordered")
        self.gates = [self.gates[position] for position in order]
        self.functions = {}
        for name, cell, inputs, outputs in self.gates:
            if cell.name not in self.functions:
                self.functions[cell.name] = {pin: compile_function(text) for pin, text in cell.outputs.items() if text}

    def simulate(self, variables, width):
        """Signatures of every net. variables maps start keys to arrays; unknown start values are drawn at random."""
        zeros = np.zeros(width, dtype=np.uint64)
        ones = np.full(width, ONES, dtype=np.uint64)
        values = {"1'b0": zeros, "1'b1": ones}
        for net, value in self.constants.items():
            values[net] = ones if value else zeros

        # Start values
        for port, direction, bits in self.module.port_bits():
            if direction == "input":
                for bit in bits:
                    key = self.key(bit)
                    net = self.net(bit)
                    if net not in values:
                        values[net] = variables(("port", key))
        for name, cell in self.sequential.items():
            pins = self.pins[name]
            if cell.clock_gate:
                for pin, net in pins.items():
                    if pin in cell.outputs:
                        values[net] = variables(("gate", name))
                continue
            state = variables(("state", name))
            for pin in cell.outputs:
                if pin in pins:
                    values[pins[pin]] = ~state if pin.endswith("N") else state
        for name in self.blocks:
            for pin, net in self.pins[name].items():
                if net not in values and net not in self.drivers:
                    values[net] = variables(("block", f"{name}/{pin}"))

        # Gates in order
        for name, cell, inputs, outputs in self.gates:
            bound = {"__zeros": zeros, "__ones": ones}
            for pin, net in inputs.items():
                if net not in values:
                    values[net] = variables(("floating", net))
                bound[pin] = values[net]
            for pin, net in outputs.items():
                function = self.functions[cell.name].get(pin)
                if function is not None:
                    values[net] = function(bound)
        return values

    # Points where values end, with the normalized next state of each flop
    def next_state(self, cell):
        """A flop cell's next state as a function, and whether it gives the output's complement."""
        if cell.name not in self.next_states:
            first, second = cell.state
            zeros = np.zeros(1, dtype=np.uint64)
            ones = np.full(1, ONES, dtype=np.uint64)
            probe = {first: zeros, second: ones, "__zeros": zeros, "__ones": ones}
            pin, text = [(pin, text) for pin, text in cell.outputs.items() if text][0]
            flipped = bool(compile_function(text)(probe)[0] & np.uint64(1))
            self.next_states[cell.name] = (compile_function(cell.next_state), flipped != pin.endswith("N"))
        return self.next_states[cell.name]

    def end_points(self, values):
        zeros = values["1'b0"]
        ones = values["1'b1"]
        points = {}
        for name, cell in self.sequential.items():
            pins = self.pins[name]
            bound = {"__zeros": zeros, "__ones": ones}
            for pin in cell.inputs:
                if pin in pins:
                    bound[pin] = values.get(pins[pin], zeros)
            if cell.clock_gate:
                for pin in cell.inputs:
                    if pin != "CLK" and pin in pins:
                        points[f"{name}/{pin}"] = bound[pin]
                continue
            function, inverted = self.next_state(cell)
            next_value = function(bound)
            points[name] = ~next_value if inverted else next_value
        for name in self.blocks:
            for pin, net in self.pins[name].items():
                if net in self.drivers or net in self.inputs or net in CONSTANTS:
                    points[f"{name}/{pin}"] = values.get(net, zeros)
        for port, direction, bits in self.module.port_bits():
            if direction == "output":
                for bit in bits:
                    points[self.key(bit)] = values.get(self.net(bit), zeros)
        return points
