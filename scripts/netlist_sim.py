#!/usr/bin/env python3
# Netlist scan shift and four-state runs

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
CELL_MODEL_DIR = PLATFORM_DIR / "verilog/stdcell"
CELL_MODEL_GLOB = "asap7sc7p5t_*.v"

# The kit models only the regular threshold cells. The other flavours differ in timing alone, so each is
# simulated through a wrapper around its regular twin.
REFERENCE_VT = "R"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_\w+$")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")

SNAPSHOTS = 8
SHIFT_MARGIN = 24

failures = []
printed = []


def say(text):
    print(text, flush=True)
    printed.append(text)


def fail(prefix, text):
    say(f"{prefix}: FAIL {text}")
    failures.append(text)


# Verilog netlist reading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.drivers = None
        self.aliases = None

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self):
        return [(name, self.directions[name], self.bits(name)) for name in self.port_order]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.raw = {}
        self.pins = {}


def tokenize(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, plain, sized, number, punct = match.groups()
        if escaped is not None:
            yield ("id", escaped, True)
        elif plain is not None:
            yield ("id", plain, False)
        elif sized is not None:
            yield ("const", sized, False)
        elif number is not None:
            yield ("num", number, False)
        else:
            yield ("p", punct, False)


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        digits = format(int(digits), "b")
        width = 1
    bits = ""
    for digit in digits:
        bits += digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b")
    bits = bits.rjust(int(size), "0")[-int(size):]
    return [("1'b" + bit.replace("?", "z"), None) for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("eof", "", False)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise ValueError(f"expected '{expected}' but found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def keyword(self, word):
        kind, text, escaped = self.peek()
        return kind == "id" and not escaped and text == word

    def parse_range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def parse_expression(self):
        if self.peek()[1] == ")":
            return []
        if self.peek()[1] == "{":
            self.take("{")
            items = []
            while True:
                items += self.parse_expression()
                if self.take()[1] == "}":
                    return items
        kind, text, _ = self.take()
        if kind == "const":
            return [("const", text)]
        if kind != "id":
            raise ValueError(f"unexpected '{text}' in a connection at token {self.position}")
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take()[1])
                self.take("]")
                return [("slice", text, first, second)]
            self.take("]")
            return [("bit", text, first)]
        return [("name", text)]

    def parse_module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, text, _ = self.take()
                if kind == "id":
                    module.port_order.append(text)
            self.take(")")
        self.take(";")
        while not self.keyword("endmodule"):
            kind, text, escaped = self.peek()
            if kind == "id" and not escaped and text in DECLARATIONS:
                self.take()
                span = self.parse_range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if text in ("input", "output", "inout"):
                        module.directions[name] = text
                    if span is not None:
                        module.ranges[name] = span
                    if self.take()[1] == ";":
                        break
            elif kind == "id" and not escaped and text == "assign":
                self.take()
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "id":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    depth = 0
                    self.take("#")
                    while True:
                        symbol = self.take()[1]
                        depth += {"(": 1, ")": -1}.get(symbol, 0)
                        if depth == 0:
                            break
                instance = Instance(cell, self.take()[1])
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    instance.raw[pin] = self.parse_expression()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance
            else:
                raise ValueError(f"unexpected '{text}' in module {module.name} at token {self.position}")
        self.take("endmodule")
        return module


def expand(module, items):
    bits = []
    for item in items:
        if item[0] == "const":
            bits += constant_bits(item[1])
        elif item[0] == "bit":
            bits.append((item[1], item[2]))
        elif item[0] == "slice":
            step = -1 if item[2] >= item[3] else 1
            bits += [(item[1], index) for index in range(item[2], item[3] + step, step)]
        else:
            bits += module.bits(item[1])
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(Path(path).read_text())
        while parser.peek()[0] != "eof":
            module = parser.parse_module()
            modules[module.name] = module
    return modules


def read_cell_models():
    cells = {}
    files = sorted(CELL_MODEL_DIR.glob(CELL_MODEL_GLOB))
    if not files:
        raise FileNotFoundError(f"no cell models match {CELL_MODEL_DIR}/{CELL_MODEL_GLOB}")
    for path in files:
        text = COMMENT.sub(" ", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
            name, ports, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"\b(input|output|inout)\s+([^;]+);", body):
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            cells[name] = {"ports": [pin.strip() for pin in ports.split(",") if pin.strip()], "directions": directions}
    return files, cells


def model_for(cell, cells):
    """The kit model that simulates a cell, or None for a cell without function."""
    if cell in cells:
        return cell
    match = CELL_NAME.match(cell)
    reference = f"{match.group(1)}_ASAP7_75t_{REFERENCE_VT}" if match else None
    if reference in cells:
        return reference
    if PHYSICAL_ONLY.match(cell):
        return None
    raise ValueError(f"no cell model for {cell}")


def cell_kind(cell):
    base = CELL_NAME.match(cell).group(1) if CELL_NAME.match(cell) else cell
    if re.match(r"^(BUF|HB)", base):
        return "buffer"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    return "cell"


class Design:
    """A netlist hierarchy with its cell models, traced bit by bit."""

    def __init__(self, netlists, top):
        _, self.cells = read_cell_models()
        self.modules = read_netlists(netlists)
        if top not in self.modules:
            raise ValueError(f"module {top} is in none of {netlists}")
        for module in self.modules.values():
            self.resolve(module)

    def cell_ports(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {name: (direction, bits) for name, direction, bits in module.port_bits()}
        if cell not in self.cells:
            model = model_for(cell, self.cells)
            self.cells[cell] = self.cells[model] if model else {"ports": [], "directions": {}}
        return {pin: (direction, [(pin, None)]) for pin, direction in self.cells[cell]["directions"].items()}

    def resolve(self, module):
        module.drivers = {}
        module.aliases = {}
        for left, right in module.assigns:
            for target, source in zip(expand(module, left), expand(module, right)):
                module.aliases[target] = source
        for name in module.port_order:
            if module.directions.get(name) == "input":
                for bit in module.bits(name):
                    module.drivers[bit] = ("port", bit)
        for instance in module.instances.values():
            ports = self.cell_ports(instance.cell)
            for pin, items in instance.raw.items():
                if pin not in ports:
                    raise ValueError(f"{module.name}: {instance.cell} {instance.name} has no pin {pin}")
                direction, pin_bits = ports[pin]
                nets = expand(module, items)
                if not nets:
                    continue
                if len(nets) != len(pin_bits):
                    raise ValueError(f"{module.name}: {instance.name}.{pin} takes {len(pin_bits)} bits, not {len(nets)}")
                for pin_bit, net in zip(pin_bits, nets):
                    instance.pins[pin_bit] = net
                    if direction == "output":
                        module.drivers[net] = ("pin", instance, pin_bit)

    def is_scan_flop(self, cell):
        directions = self.cells.get(cell, {}).get("directions", {})
        return "SI" in directions and "CLK" in directions

    def trace(self, frames, net):
        """Follow a net back through buffers, inverters, assigns and ports to its source."""
        parity = 0
        for _ in range(100000):
            module = frames[-1][0]
            if net[0].startswith("1'b"):
                return {"kind": "constant", "value": net[0], "parity": parity}
            if net in module.aliases:
                net = module.aliases[net]
                continue
            driver = module.drivers.get(net)
            if driver is None:
                return {"kind": "undriven", "net": net, "path": frames, "parity": parity}
            if driver[0] == "port":
                if len(frames) == 1:
                    return {"kind": "port", "net": net, "parity": parity}
                instance = frames[-1][1]
                frames = frames[:-1]
                net = instance.pins.get(net)
                if net is None:
                    return {"kind": "undriven", "net": driver[1], "path": frames, "parity": parity}
                continue
            _, instance, pin = driver
            if instance.cell in self.modules:
                frames = frames + [(self.modules[instance.cell], instance)]
                net = pin
                continue
            kind = cell_kind(instance.cell)
            if kind in ("buffer", "inverter") and ("A", None) in instance.pins:
                parity ^= kind == "inverter"
                net = instance.pins[("A", None)]
                continue
            passed = self.shift_input(frames, instance)
            if passed is not None:
                net = passed
                continue
            return {"kind": "cell", "instance": instance, "pin": pin[0], "path": frames, "parity": parity}
        raise RuntimeError(f"net {net} loops through buffers")

    def shift_input(self, frames, instance):
        """The input that a scan path select passes while scan_en is high, or None for any other cell."""
        match = CELL_NAME.match(instance.cell)
        if not match or not match.group(1).startswith("AO22x"):
            return None
        # Either input of either AND pair may take scan_en, because the router may swap them
        found = {}
        for pair in "AB":
            for pin, other in ((pair + "2", pair + "1"), (pair + "1", pair + "2")):
                source = self.trace(frames, instance.pins.get((pin, None), ("1'bz", None)))
                if source["kind"] == "port" and source["net"][0] == "scan_en":
                    found[pair] = (source["parity"], other)
                    break
        if sorted(parity for parity, _ in found.values()) != [0, 1]:
            return None
        return next(instance.pins.get((other, None)) for parity, other in found.values() if parity == 0)


def verilog_path(names):
    return "dut." + " .".join("\\" + name for name in names) + " "


# Chain lists

def read_chain_order(path):
    """Each chain's elements from scan_in: a flop as (name, None) and a block's chain as (instance, chain)."""
    if not Path(path).is_file():
        raise ValueError(f"no chain order list {path}; stitching must write a line an element with chain, position and "
                         f"instance, and the block's chain for a block")
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or not words[0].isdigit():
            continue
        if len(words) not in (3, 4) or not words[1].isdigit() or (len(words) == 4 and not words[3].isdigit()):
            raise ValueError(f"{path}: cannot read the line '{line}'")
        chain = int(words[3]) if len(words) == 4 else None
        chains.setdefault(int(words[0]), []).append((int(words[1]), (words[2].replace("\\", ""), chain)))
    order = {}
    for index, entries in chains.items():
        entries.sort()
        if [position for position, _ in entries] != list(range(len(entries))):
            raise ValueError(f"{path}: chain {index} positions are not 0 to {len(entries) - 1}")
        order[index] = [element for _, element in entries]
    if not order:
        raise ValueError(f"{path} lists no flops")
    return order


def read_chain_summary(path):
    """Each chain's flop count and first and last element, from the five or eight columns of a chain report."""
    summary = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or not words[0].isdigit():
            continue
        if len(words) not in (5, 8) or not words[2].isdigit():
            raise ValueError(f"{path}: cannot read the line '{line}'")
        summary[int(words[0])] = (int(words[2]), words[-2].replace("\\", ""), words[-1].replace("\\", ""))
    return summary


def element_name(element):
    name, chain = element
    return name if chain is None else f"{name}/{chain}"


def expected_chains(order_path, tile_order_path):
    """Each chain as a list of (instance path, flop name), from scan_in to scan_out."""
    order = read_chain_order(order_path)
    tile_order = read_chain_order(tile_order_path) if tile_order_path else {}
    chains = {}
    for index, elements in order.items():
        flops = []
        for name, chain in elements:
            if chain is None:
                flops.append(((), name))
            elif chain in tile_order:
                flops += [((name,), flop) for flop, _ in tile_order[chain]]
            else:
                raise ValueError(f"{order_path}: chain {index} threads chain {chain} of {name}, which "
                                 f"{tile_order_path or 'no tile chain list'} does not list")
        chains[index] = flops
    summary_path = Path(order_path).with_name("chains.rpt")
    if summary_path.exists():
        agrees = True
        for index, (count, first, last) in read_chain_summary(summary_path).items():
            elements = order.get(index, [])
            listed = (len(chains.get(index, [])), element_name(elements[0]), element_name(elements[-1])) if elements else None
            if listed != (count, first, last):
                agrees = False
                fail("scan-shift", f"chain {index}: {order_path} disagrees with {summary_path} "
                     f"({len(chains.get(index, []))} flops, the summary has {count})")
        if agrees:
            say(f"scan-shift: the chain order agrees with {summary_path} in length, first and last element")
    threaded = sum(1 for elements in order.values() for _, chain in elements if chain is not None)
    if threaded:
        say(f"scan-shift: {threaded} tile chains threaded, expanded from {tile_order_path}")
    return dict(sorted(chains.items()))


# Simulator runs

def write_cell_variants(variants, cells, path):
    lines = []
    for cell, reference in sorted(variants.items()):
        if reference is None:
            lines += [f"module {cell};", "endmodule", ""]
            continue
        ports = cells[reference]["ports"]
        lines.append(f"module {cell} ({', '.join(ports)});")
        lines += [f"  {cells[reference]['directions'][pin]} {pin};" for pin in ports]
        connections = ", ".join(f".{pin}({pin})" for pin in ports)
        lines += [f"  {reference} model ({connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def cell_variants(netlists):
    """Map each threshold variant that the netlists use onto the kit's reference model."""
    files, cells = read_cell_models()
    variants = {}
    for path in netlists:
        for cell in set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\(", Path(path).read_text())):
            if cell not in cells:
                variants[cell] = model_for(cell, cells)
    return files, cells, variants


def run_simulator(command, top, sources, work, log_name, prefix):
    work = Path(work)
    file_list = work / f"{log_name}.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    words = [word.format(top=top, files=file_list.resolve()) for word in shlex.split(command)]
    log_path = work / f"{log_name}.log"
    say(f"{prefix}: simulating {top} ({len(sources)} files, log {log_path})")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(words, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if prefix + ":" in line:
                say(line[line.index(prefix + ":"):].rstrip())
        process.wait()
    say(f"{prefix}: the simulator ended with code {process.returncode} after {time.time() - start:.0f} s")
    return process.returncode, log_path.read_text()


# Scan shift

def scan_shift(args):
    prefix = "scan-shift"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Read the netlists and the chain lists
    say(f"{prefix}: reading {', '.join(args.netlist)}")
    design = Design(args.netlist, args.level)
    chains = expected_chains(args.chains, args.tile_chains)
    root = design.modules[args.level]
    scan_in_bits = root.bits("scan_in")
    scan_out_bits = root.bits("scan_out")
    width = len(scan_in_bits)
    say(f"{prefix}: {len(chains)} chains listed, {sum(len(flops) for flops in chains.values())} flops, "
        f"{width} scan ports")
    if sorted(chains) != list(range(width)) or len(scan_out_bits) != width:
        fail(prefix, f"the list has chains {sorted(chains)} for {width} scan_in and {len(scan_out_bits)} scan_out ports")
        return finish(prefix, start)

    # Trace each link of each chain in the netlist for its polarity
    say(f"{prefix}: tracing the chains in the netlist")
    parity_of = {}
    out_parity = {}
    missing = 0
    for index, flops in chains.items():
        previous = ("port", ("scan_in", index))
        parity = 0
        parities = []
        broken = 0
        for position, (path, name) in enumerate(flops):
            frames = [(root, None)]
            for instance_name in path:
                instance = frames[-1][0].instances.get(instance_name)
                if instance is None or instance.cell not in design.modules:
                    raise ValueError(f"no block instance {instance_name} in {args.level}")
                frames.append((design.modules[instance.cell], instance))
            flop = frames[-1][0].instances.get(name)
            if flop is None or not design.is_scan_flop(flop.cell):
                missing += 1
                fail(prefix, f"chain {index} position {position}: no scan flop {'.'.join(path + (name,))} in the netlist")
                parities.append(parity)
                previous = None
                continue
            source = design.trace(frames, flop.pins.get(("SI", None), ("1'bz", None)))
            found = describe(source)
            if found != previous and previous is not None:
                broken += 1
                if broken <= 3:
                    fail(prefix, f"chain {index} position {position}: SI of {'.'.join(path + (name,))} comes from "
                         f"{format_source(found)}, the list has {format_source(previous)}")
            parity ^= source["parity"] ^ 1
            parities.append(parity)
            previous = ("flop", "/".join(path + (name,)))
        source = design.trace([(root, None)], ("scan_out", index))
        found = describe(source)
        if previous is not None and found != previous:
            broken += 1
            fail(prefix, f"chain {index}: scan_out[{index}] comes from {format_source(found)}, "
                 f"the list ends at {format_source(previous)}")
        parity_of[index] = parities
        out_parity[index] = parity ^ source["parity"]
        if broken > 3:
            fail(prefix, f"chain {index}: {broken} links differ from the list")
        say(f"{prefix}: chain {index}: {len(flops)} flops, {sum(parities)} hold the complement of their bit, "
            f"scan_out {'inverts' if out_parity[index] else 'keeps'} the bit that enters")

    if missing:
        return finish(prefix, start)

    # Write the patterns and the bench
    # The pattern is twice the longest chain, so that every bit loaded also leaves at scan_out.
    length = max(len(flops) for flops in chains.values())
    cycles = 2 * length + SHIFT_MARGIN
    generator = random.Random(args.seed)
    patterns = {index: [generator.getrandbits(1) for _ in range(cycles)] for index in range(width)}
    with open(work / "pattern.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(patterns[index][cycle]) for index in reversed(range(width))) + "\n")
    order = [(index, position, entry) for index, flops in chains.items() for position, entry in enumerate(flops)]
    write_scan_bench(work / "scan_shift_tb.sv", root, order, cycles)
    files, cells, variants = cell_variants(args.netlist)
    write_cell_variants(variants, cells, work / "cell_variants.v")
    say(f"{prefix}: shifting {cycles} cycles, {length} in the longest chain, seed {args.seed}")

    # Simulate
    for stale in ("scan_out.txt", "states.txt"):
        (work / stale).unlink(missing_ok=True)
    sources = [*files, work / "cell_variants.v", *args.netlist, work / "scan_shift_tb.sv"]
    code, log = run_simulator(args.simulator, "scan_shift_tb", sources, work, "simulation", prefix)
    if code != 0 or f"{prefix}: bench done" not in log:
        fail(prefix, f"the simulation did not finish (code {code}); see {work}/simulation.log")
        return finish(prefix, start)
    outputs = (work / "scan_out.txt").read_text().split()
    states = {}
    for line in (work / "states.txt").read_text().splitlines():
        cycle, _, bits = line.partition(" ")
        states[int(cycle)] = bits
    if len(outputs) != cycles or len(states) != SNAPSHOTS:
        fail(prefix, f"the bench wrote {len(outputs)} scan_out samples and {len(states)} snapshots")
        return finish(prefix, start)

    # Compare scan_out with the pattern delayed by the chain's length
    for index, flops in chains.items():
        count = len(flops)
        seen = [sample[width - 1 - index] for sample in outputs]
        expected = ["x" if cycle < count - 1 else str(patterns[index][cycle - count + 1] ^ out_parity[index])
                    for cycle in range(cycles)]
        known = next((cycle for cycle, bit in enumerate(seen) if bit in "01"), None)
        wrong = sum(1 for cycle in range(count - 1, cycles) if seen[cycle] != expected[cycle])
        early = sum(1 for cycle in range(count - 1) if seen[cycle] != "x")
        if known is None:
            fail(prefix, f"chain {index}: scan_out[{index}] never shows a known bit in {cycles} cycles")
        elif known != count - 1 or wrong or early:
            delay = best_delay(seen, patterns[index], out_parity[index])
            fail(prefix, f"chain {index}: scan_out[{index}] is known from cycle {known + 1} (expected {count}), "
                 f"{wrong} of {cycles - count + 1} bits differ; the pattern fits best delayed by {delay}")
        else:
            say(f"{prefix}: chain {index}: scan_out[{index}] gives the pattern after exactly {count} cycles, "
                f"{cycles - count + 1} bits as expected")

    # Compare each flop with the bit its position holds
    offset = 0
    for index, flops in chains.items():
        wrong = []
        for position, (path, name) in enumerate(flops):
            for cycle, bits in states.items():
                bit = bits[offset + position]
                expected = str(patterns[index][cycle - position] ^ parity_of[index][position])
                if bit != expected:
                    wrong.append(position)
                    break
        offset += len(flops)
        if wrong:
            listed = ", ".join(str(position) for position in wrong[:6]) + (" and more" if len(wrong) > 6 else "")
            fail(prefix, f"chain {index}: {len(wrong)} of {len(flops)} flops hold the wrong bit "
                 f"(positions {listed}; first {'.'.join(flops[wrong[0]][0] + (flops[wrong[0]][1],))})")
        else:
            say(f"{prefix}: chain {index}: every flop holds the bit of its position in {SNAPSHOTS} snapshots")
    return finish(prefix, start)


def describe(source):
    if source["kind"] == "cell" and source["pin"] in ("QN", "Q"):
        return ("flop", "/".join([frame[1].name for frame in source["path"][1:]] + [source["instance"].name]))
    if source["kind"] == "port":
        return ("port", source["net"])
    if source["kind"] == "cell":
        return ("cell", f"{source['instance'].cell} {source['instance'].name}.{source['pin']}")
    return (source["kind"], str(source.get("value", source.get("net"))))


def format_source(found):
    kind, what = found
    if kind == "port":
        return f"port {what[0]}[{what[1]}]"
    if kind == "flop":
        return f"QN of {what.replace('/', '.')}"
    if kind == "constant":
        return "an open pin" if what == "1'bz" else f"constant {what}"
    return f"{kind} {what}"


def best_delay(seen, pattern, polarity):
    """The delay and polarity at which scan_out best matches the pattern, as text."""
    best, best_score = "no delay", 0
    for delay in range(1, len(seen) - 15):
        window = range(delay - 1, min(len(seen), delay + 255))
        total = len(window)
        for flipped in (0, 1):
            score = sum(1 for cycle in window if seen[cycle] == str(pattern[cycle - delay + 1] ^ polarity ^ flipped))
            if score * 10 > total * 9 and score > best_score:
                best = f"{delay} cycles{', inverted' if flipped else ''}"
                best_score = score
    return best


def write_scan_bench(path, root, order, cycles):
    lines = ["// Scan shift bench, written by scripts/netlist_sim.py", "", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", "  reg clock = 1'b0;"]
    connections = []
    for name, direction, _ in root.port_bits():
        span = f"[{root.ranges[name][0]}:{root.ranges[name][1]}] " if name in root.ranges else ""
        if direction == "output":
            lines.append(f"  wire {span}{name};")
            connections.append(f".{name}({name})")
        elif name == "clk" or name.endswith("_clk"):
            connections.append(f".{name}(clock)")
        else:
            value = "'1" if name == "scan_en" or name.endswith("rst_n") else "'0"
            lines.append(f"  reg {span}{name} = {value};")
            connections.append(f".{name}({name})")
    width = len(root.bits("scan_in"))
    lines += [f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", "  integer out_file;",
              "  integer state_file;", "", f"  {root.name} dut ({', '.join(connections)});", "",
              "  // Shift clock", "  always #5 clock = ~clock;", "", "  // Write every chain flop's output",
              "  task write_states(input integer after);", "    begin",
              "      $fwrite(state_file, \"%0d \", after);"]
    group = 64
    for first in range(0, len(order), group):
        items = []
        for _, _, (instances, name) in order[first:first + group]:
            items.append(verilog_path(list(instances) + [name]) + ".QN")
        lines.append(f"      $fwrite(state_file, \"%b\", {{{', '.join(items)}}});")
    lines += ["      $fwrite(state_file, \"\\n\");", "    end", "  endtask", "",
              "  initial begin",
              "    $readmemb(\"pattern.mem\", pattern);",
              "    out_file = $fopen(\"scan_out.txt\", \"w\");",
              "    state_file = $fopen(\"states.txt\", \"w\");",
              "    scan_in = pattern[0];",
              f"    $display(\"scan-shift: bench starts {cycles} shift cycles\");",
              f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clock);",
              "      $fwrite(out_file, \"%b\\n\", scan_out);",
              f"      if (cycle > {cycles - SNAPSHOTS})",
              "        write_states(cycle - 1);",
              f"      if (cycle < {cycles})",
              "        scan_in = pattern[cycle];",
              "      if (cycle % 1000 == 0)",
              f"        $display(\"scan-shift: %0d of {cycles} shift cycles\", cycle);",
              "    end",
              "    $fclose(out_file);",
              "    $fclose(state_file);",
              f"    $display(\"scan-shift: bench done after {cycles} shift cycles\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# Four-state run

def four_state(args):
    prefix = "four-state"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Map the netlists' cells onto the kit's models
    say(f"{prefix}: reading {', '.join(args.netlist)}")
    for path in args.netlist + [args.bench] + args.source:
        if not Path(path).is_file():
            fail(prefix, f"cannot read {path}")
            return finish(prefix, start)
    files, cells, variants = cell_variants(args.netlist)
    write_cell_variants(variants, cells, work / "cell_variants.v")
    say(f"{prefix}: {len(files)} kit model files, {len(variants)} threshold variants mapped onto them")

    # Simulate the bench from an unknown start
    match = re.search(r"^\s*module\s+(\w+)", Path(args.bench).read_text(), re.M)
    sources = [*files, work / "cell_variants.v", *args.netlist, *args.source, args.bench]
    code, log = run_simulator(args.simulator, match.group(1), sources, work, "simulation", prefix)
    if code != 0 or f"{prefix}: PASS" not in log:
        fail(prefix, f"the bench did not pass (code {code}); see {work}/simulation.log")
    return finish(prefix, start)


def expect_failure(prefix, result, path):
    patterns = [line for line in Path(path).read_text().splitlines() if line.strip()]
    missing = [pattern for pattern in patterns if not any(re.fullmatch(pattern, line) for line in printed)]
    if result == 0:
        print(f"{prefix}: the bad case passed, but it must fail", flush=True)
        return 1
    for pattern in missing:
        print(f"{prefix}: the bad case failed without a line matching '{pattern}'", flush=True)
    if missing:
        return 1
    print(f"{prefix}: the bad case failed as expected, with all {len(patterns)} expected lines", flush=True)
    return 0


def finish(prefix, start):
    say(f"{prefix}: {'FAIL' if failures else 'PASS'} after {time.time() - start:.0f} s"
        + (f", {len(failures)} failures" if failures else ""))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("scan-shift", "four-state"):
        command = commands.add_parser(name)
        command.add_argument("--simulator", required=True, help="command with {top} and {files}")
        command.add_argument("--level", required=True, choices=["cdo_tile", "cdo_top"])
        command.add_argument("--netlist", action="append", required=True, help="the level's netlist first")
        command.add_argument("--work", required=True)
        command.add_argument("--expect-failure", help="pass only if the check fails with every line of this file")
        if name == "scan-shift":
            command.add_argument("--chains", required=True, help="the level's chain order list")
            command.add_argument("--tile-chains", help="the tile's chain order list, for the top")
            command.add_argument("--seed", type=int, default=1)
        else:
            command.add_argument("--bench", required=True)
            command.add_argument("--source", action="append", default=[])
    args = parser.parse_args()

    try:
        result = scan_shift(args) if args.command == "scan-shift" else four_state(args)
    except (OSError, ValueError, RuntimeError) as error:
        fail(args.command, str(error))
        result = 1
    if args.expect_failure:
        return expect_failure(args.command, result, args.expect_failure)
    return result


if __name__ == "__main__":
    sys.exit(main())
