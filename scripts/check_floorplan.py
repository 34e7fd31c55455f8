#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import math
import re
import subprocess
import sys

TARGETS = {
    "utilization": 0.62,
    "utilization_band": 0.02,
    "aspect": 2.0,
    "aspect_band": 0.02,
    "pin_edge": "east",
    "pin_layers": {"M4", "M6"},
    "supply_pin_layer": "M6",
    "top_routing_layer": "M6",
    "chains": 4,
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ENDCAP"}
SUPPLY_USES = ("POWER", "GROUND")
READ_ERRORS = (OSError, RuntimeError, AttributeError, KeyError, ValueError, IndexError)


class Checks:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def report(self, ok, text):
        print(f"{self.name}: {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures.append(text)

    def run(self, steps, *options):
        parser = argparse.ArgumentParser()
        for option in options:
            parser.add_argument(f"--{option}", required=True)
        args = parser.parse_args()
        try:
            steps(args)
        except READ_ERRORS as error:
            print(f"{self.name}: FAIL cannot read the design or settings: {error!r}")
            sys.exit(2)
        if self.failures:
            print(f"{self.name}: FAIL, {len(self.failures)} targets missed")
            sys.exit(1)
        print(f"{self.name}: PASS")


checks = Checks("check_floorplan")
report = checks.report


def read_tcl_variables(script, names):
    program = f"source {script}\n" + "".join(f'puts "[list {name} [set {name}]]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=program, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"cannot read {script}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}")
    return values


def read_site_height(path):
    match = re.search(r"^SITE (\S+).*?SIZE (\S+) BY (\S+) ;", open(path).read(), re.M | re.S)
    return float(match.group(3))


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "", "area": 0.0, "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                cells[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return cells


def def_sections(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        sections[name] = match.group(1) if match else ""
    return units, die, rows, sections


def def_statements(section):
    return [statement.strip() for statement in section.split(";") if statement.strip().startswith("-")]


def read_components(section):
    components = {}
    for statement in def_statements(section):
        words = statement.split()
        components[words[1]] = words[2]
    return components


def read_nets(section):
    nets = {}
    for statement in def_statements(section):
        name = statement.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", statement, maxsplit=1)[0])
        nets[name] = connections
    return nets


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(section):
    pins = []
    for statement in def_statements(section):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not shapes or not place:
                pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "layer": None, "box": None})
                continue
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *numbers in shapes:
                corners = [ORIENT[place.group(3)](int(numbers[2 * i]), int(numbers[2 * i + 1])) for i in (0, 1)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "layer": layer,
                             "box": (min(xs), min(ys), max(xs), max(ys))})
    return pins


def on_edge(box, die, edge):
    return {
        "east": box[2] == die[2], "west": box[0] == die[0], "north": box[3] == die[3], "south": box[1] == die[1],
    }[edge]


def split_pins(pins):
    signal_pins = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    supply_pins = [pin for pin in pins if pin["use"] in SUPPLY_USES]
    return signal_pins, supply_pins


def off_edge(pins, die, edge):
    return [pin["name"] for pin in pins if pin["box"] is None or not on_edge(pin["box"], die, edge)]


def check_layer_settings(report, settings, top_layer):
    for name in ("signal_layers", "clock_layers"):
        low, _, high = settings[name].partition("-")
        report(LAYER_ORDER.index(low) <= LAYER_ORDER.index(high) <= LAYER_ORDER.index(top_layer),
               f"{name} setting {settings[name]} (top layer {top_layer})")


def check_wire_layers(report, nets_section, top_layer):
    top = LAYER_ORDER.index(top_layer)
    routed_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", nets_section))
    high = sorted(layer for layer in routed_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top)
    report(not high, f"no signal wire above {top_layer} ({high})")


def check_settings(settings):
    print("check_floorplan: flow settings")
    report(abs(float(settings["core_utilization"]) - TARGETS["utilization"]) < 1e-9,
           f"floorplan utilization setting {settings['core_utilization']} (target {TARGETS['utilization']})")
    report(abs(float(settings["core_aspect"]) - TARGETS["aspect"]) < 1e-9,
           f"aspect ratio setting {settings['core_aspect']} (target {TARGETS['aspect']})")
    report(settings["pin_edge"] == TARGETS["pin_edge"], f"pin edge setting {settings['pin_edge']}")
    report(set(settings["pin_layers"].split()) == TARGETS["pin_layers"], f"pin layer setting {settings['pin_layers']}")
    check_layer_settings(report, settings, TARGETS["top_routing_layer"])
    chains = settings["scan_chains"].split()[0::2]
    report(sorted(int(index) for index in chains) == list(range(TARGETS["chains"])),
           f"scan chain setting {chains} (target {TARGETS['chains']} chains)")


def check_floorplan(path, cells, row_height):
    print(f"check_floorplan: floorplan {path}")
    units, die, rows, sections = def_sections(path)
    components = read_components(sections["COMPONENTS"])
    unknown = sorted({master for master in components.values() if master not in cells})
    report(not unknown, f"every cell has a kit view ({len(unknown)} unknown: {unknown[:5]})")
    site_area = sum(count * step / units * row_height for _, _, count, step in rows)
    logic_area = sum(cells[master]["area"] for master in components.values()
                     if master in cells and cells[master]["class"] not in PHYSICAL_CLASSES)
    utilization = logic_area / site_area if site_area else math.inf
    band = TARGETS["utilization_band"]
    report(abs(utilization - TARGETS["utilization"]) <= band,
           f"utilization at the floorplan {utilization:.1%} with scan flops "
           f"(target {TARGETS['utilization']:.0%} +- {band:.0%})")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    aspect = width / height
    report(abs(aspect / TARGETS["aspect"] - 1) <= TARGETS["aspect_band"],
           f"outline {width:.3f} x {height:.3f} um, {aspect:.3f}:1 (target {TARGETS['aspect']}:1)")


def trace(net, nets, repeaters, wanted):
    found = []
    queue = [net]
    seen = set()
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        for inst, pin in nets.get(name, []):
            if (inst, pin) in wanted:
                found.append((inst, pin))
            elif inst in repeaters and pin == repeaters[inst][0]:
                queue.append(repeaters[inst][1])
    return found


def check_placed(path, cells, settings):
    print(f"check_floorplan: placed design {path}")
    units, die, rows, sections = def_sections(path)
    components = read_components(sections["COMPONENTS"])
    nets = read_nets(sections["NETS"])
    pins = read_pins(sections["PINS"])

    # Look for macros
    blocks = sorted(inst for inst, master in components.items() if cells.get(master, {}).get("class", "BLOCK").startswith("BLOCK"))
    report(not blocks, f"no macro ({len(blocks)} found: {blocks[:5]})")

    # Check signal pins on the named edge and layers, supply pins on the strap layer
    edge = TARGETS["pin_edge"]
    signal_pins, supply_pins = split_pins(pins)
    misplaced = off_edge(signal_pins, die, edge)
    wrong_layer = [pin["name"] for pin in signal_pins if pin["layer"] not in TARGETS["pin_layers"]]
    report(not misplaced, f"{len(signal_pins)} signal pins on the {edge} edge ({len(misplaced)} elsewhere: {misplaced[:5]})")
    report(not wrong_layer, f"signal pins on {sorted(TARGETS['pin_layers'])} ({len(wrong_layer)} others: {wrong_layer[:5]})")
    strap_layer = TARGETS["supply_pin_layer"]
    straps = [pin["box"] for pin in supply_pins if pin["layer"] == strap_layer]
    in_straps = [pin["name"] for pin in signal_pins if pin["layer"] == strap_layer and any(
        pin["box"][1] < strap[3] and strap[1] < pin["box"][3] for strap in straps)]
    report(not in_straps, f"{strap_layer} signal pins between the {strap_layer} straps ({len(in_straps)} in line with one: {in_straps[:5]})")
    supply_layers = {pin["layer"] for pin in supply_pins}
    report(supply_pins and supply_layers == {TARGETS["supply_pin_layer"]},
           f"{len(supply_pins)} supply pin shapes on {sorted(supply_layers, key=str)} (target {TARGETS['supply_pin_layer']})")

    # Look for wires above the top layer
    check_wire_layers(report, sections["NETS"], TARGETS["top_routing_layer"])

    # Find scan flops, buffers and inverters by their kit views
    scan_flops = sorted(inst for inst, master in components.items()
                        if {"SI", "SE", "QN"} <= set(cells.get(master, {}).get("pins", {})))
    repeaters = {}
    for inst, master in components.items():
        directions = cells.get(master, {}).get("pins", {})
        inputs = [pin for pin, direction in directions.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in directions.items() if direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and master.startswith(("BUF", "INV", "HB")):
            repeaters[inst] = (inputs[0], None)
    output_net = {}
    for name, connections in nets.items():
        for inst, pin in connections:
            if inst in repeaters or inst in scan_flops:
                output_net[(inst, pin)] = name
    for inst, (pin_in, _) in list(repeaters.items()):
        master = components[inst]
        pin_out = [pin for pin, direction in cells[master]["pins"].items() if direction == "OUTPUT"][0]
        repeaters[inst] = (pin_in, output_net.get((inst, pin_out)))
    port_net = {inst_pin[1]: name for name, connections in nets.items() for inst_pin in connections if inst_pin[0] == "PIN"}

    # Trace the scan enable to every scan flop
    enable = settings["scan_enable_port"]
    reached = {inst for inst, _ in trace(port_net.get(enable), nets, repeaters, {(flop, "SE") for flop in scan_flops})}
    missing = sorted(set(scan_flops) - reached)
    report(scan_flops and not missing, f"{enable} reaches the SE pin of {len(reached)} of {len(scan_flops)} scan flops {missing[:3]}")

    # Trace each chain from scan_in to scan_out
    count = TARGETS["chains"]
    expected = {len(scan_flops) // count, -(-len(scan_flops) // count)}
    si_pins = {(flop, "SI") for flop in scan_flops}
    chained = []
    for index in range(count):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        while True:
            found = trace(net, nets, repeaters, si_pins | {("PIN", f"scan_out[{index}]")})
            if len(found) != 1:
                report(False, f"chain {index} forks or breaks after {len(chain)} flops ({found[:3]})")
                break
            inst, pin = found[0]
            if inst == "PIN":
                break
            if inst in chain:
                report(False, f"chain {index} loops at {inst}")
                break
            chain.append(inst)
            net = output_net.get((inst, "QN"))
        else:
            continue
        chained += chain
        report(len(chain) in expected, f"chain {index}: scan_in[{index}] to scan_out[{index}] through {len(chain)} flops "
                                       f"(expected {' or '.join(str(length) for length in sorted(expected))})")
    unchained = len(scan_flops) - len(set(chained))
    report(unchained == 0 and len(chained) == len(set(chained)),
           f"every scan flop in exactly one chain ({unchained} outside, {len(chained) - len(set(chained))} twice)")


def check_all(args):
    platform = read_tcl_variables("flow/platform.tcl", ["tech_lef", "cell_lefs"])
    settings = read_tcl_variables(args.settings, [
        "core_utilization", "core_aspect", "pin_edge", "pin_layers", "signal_layers", "clock_layers",
        "scan_chains", "scan_enable_port"])
    cells = read_lef_cells(platform["cell_lefs"].split())
    check_settings(settings)
    check_floorplan(args.floorplan, cells, read_site_height(platform["cell_lefs"].split()[0]))
    check_placed(args.placed, cells, settings)


if __name__ == "__main__":
    checks.run(check_all, "settings", "floorplan", "placed")
