#!/usr/bin/env python3
# Spare cells for a functional patch

import argparse
import itertools
import json
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^(spare_\d+)_(\w+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DEFAULT_TIE = {"nor2": "high", "aoi22": "high", "oai22": "high"}


def say(text):
    print(f"bind: {text}", flush=True)


def fail(text):
    print(f"bind: FAIL {text}", flush=True)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    places = {}
    connections = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    places[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "NETS":
                start = NET_START.match(line)
                if start and line.lstrip().startswith("- "):
                    current = unescape(start.group(1))
                    connections[current] = []
                    line = line.lstrip()[2:].split(None, 1)[1] if len(line.split()) > 2 else ""
                if current is not None:
                    for instance, pin in CONNECTION.findall(line.split("+")[0]):
                        connections[current].append((unescape(instance), pin))
                    if "+" in line:
                        current = None
    return places, connections


def main():
    parser = argparse.ArgumentParser(description="Bind a derived patch to free spare cells")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--used", required=True, help="used spares, one a line with what each does now")
    parser.add_argument("--reach", type=float, default=25.0, help="um of wire that a signal drives to a spare unbuffered")
    args = parser.parse_args()

    patch = json.loads(Path(args.patch).read_text())
    places, connections = read_def(args.def_file)
    say(f"{len(places)} placed instances and {len(connections)} nets in {args.def_file}")

    # Find the free spares
    # A spare is free while every input lies on its own group's tie nets.
    groups = {}
    for name, (cell, x, y) in places.items():
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = (name, cell, x, y)
    nets_of = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            nets_of.setdefault(instance, {})[pin] = net
    free = {}
    for group, cells in sorted(groups.items()):
        ties = {f"{group}_low", f"{group}_high"}
        for kind, (name, cell, x, y) in cells.items():
            if kind in ("tielo", "tiehi"):
                continue
            inputs = [net for pin, net in nets_of.get(name, {}).items() if pin not in ("Y", "QN")]
            if inputs and all(net in ties for net in inputs):
                free.setdefault(kind, []).append((group, name, x, y))
    say(f"{len(groups)} spare groups, free cells: " + ", ".join(f"{len(cells)} {kind}" for kind, cells in sorted(free.items())))

    distances = {}

    def near(net, x, y):
        """Distance from a point to the nearest placed pin of a net, and that pin's place."""
        if (net, x, y) in distances:
            return distances[(net, x, y)]
        spots = [places[instance][1:] for instance, pin in connections.get(net, []) if instance in places]
        if not spots:
            fail(f"net {net} has no placed pin")
        spot = min(spots, key=lambda spot: abs(x - spot[0]) + abs(y - spot[1]))
        distances[(net, x, y)] = (abs(x - spot[0]) + abs(y - spot[1]), spot)
        return distances[(net, x, y)]

    def nearest_copy(net, equivalents, x, y):
        """The net or one of its buffered copies, whichever has a pin nearest the point."""
        return min([net] + [other for other in equivalents.get(net, []) if other in connections],
                   key=lambda name: near(name, x, y)[0])

    bound = []
    edits = []
    used = set()
    for patch_number, item in enumerate(patch["patches"]):
        gates = item["gates"]
        equivalents = item.get("equivalents", {})
        target = places[item["instance"]][1:]
        options = []
        for gate in gates:
            if gate["kind"] not in free:
                fail(f"no free {gate['kind']} spare")
            options.append([spare for spare in free[gate["kind"]] if spare[1] not in used])

        # Choose the spares with the least wire, every choice tried
        # A net to an existing signal is counted from the nearest pin of the net or of a buffered copy.
        best = None
        for choice in itertools.product(*options):
            if len({spare[1] for spare in choice}) < len(choice):
                continue
            length = 0
            for gate, spare in zip(gates, choice):
                for pin, value in gate["inputs"].items():
                    if "gate" in value:
                        other = choice[value["gate"]]
                        length += abs(spare[2] - other[2]) + abs(spare[3] - other[3])
                    elif value["net"] not in ("1'b0", "1'b1"):
                        copy = nearest_copy(value["net"], equivalents, spare[2], spare[3])
                        length += near(copy, spare[2], spare[3])[0]
            last = choice[item["result"]["gate"]]
            length += abs(last[2] - target[0]) + abs(last[3] - target[1])
            if best is None or length < best[0]:
                best = (length, choice)
        length, choice = best
        used.update(spare[1] for spare in choice)
        say(f"{item['point']}: {len(gates)} spares with about {length / 1000.0:.1f} um of wire, "
            f"into {item['instance']}/{item['pin']}")

        # Drive each far signal through a spare buffer beside its nearest pin
        # The buffer keeps the long wire off the signal's own driver, which may be on a critical path.
        buffered = {}
        reach = args.reach * 1000
        for gate, spare in zip(gates, choice):
            for pin, value in gate["inputs"].items():
                if "net" not in value or value["net"] in ("1'b0", "1'b1"):
                    continue
                copy = nearest_copy(value["net"], equivalents, spare[2], spare[3])
                distance, spot = near(copy, spare[2], spare[3])
                if distance <= reach or copy in buffered:
                    continue
                buffers = [buffer for buffer in free.get("buf", []) if buffer[1] not in used]
                if not buffers:
                    fail(f"no free buffer for {copy}")
                buffer = min(buffers, key=lambda buffer: abs(buffer[2] - spot[0]) + abs(buffer[3] - spot[1]))
                used.add(buffer[1])
                buffered[copy] = buffer
                say(f"{copy} lies {distance / 1000.0:.1f} um from {spare[1]}, so {buffer[1]} drives it from "
                    f"({buffer[2] / 1000.0:.2f}, {buffer[3] / 1000.0:.2f}) um")

        # List the edits
        for copy, buffer in sorted(buffered.items()):
            group, name, x, y = buffer
            output_net = f"eco_{patch_number}_{copy}"
            edits.append(("connect", name, "A", copy))
            edits.append(("output", name, "Y", output_net))
            bound.append({"patch": patch_number, "gate": None, "kind": "buf", "instance": name, "group": group,
                          "location_um": [x / 1000.0, y / 1000.0], "inputs": {"A": copy}, "output": output_net,
                          "role": f"drives {copy} to the patch"})
        for gate_number, (gate, spare) in enumerate(zip(gates, choice)):
            group, name, x, y = spare
            output_net = f"eco_{patch_number}_{gate_number}"
            inputs = {}
            for pin, value in gate["inputs"].items():
                if "gate" in value:
                    net = f"eco_{patch_number}_{value['gate']}"
                elif value["net"] == "1'b0":
                    net = f"{group}_low"
                elif value["net"] == "1'b1":
                    net = f"{group}_high"
                else:
                    net = nearest_copy(value["net"], equivalents, x, y)
                    if net in buffered:
                        net = f"eco_{patch_number}_{net}"
                inputs[pin] = net
                edits.append(("connect", name, pin, net))
            edits.append(("output", name, "Y", output_net))
            bound.append({"patch": patch_number, "gate": gate_number, "kind": gate["kind"], "instance": name,
                          "group": group, "location_um": [x / 1000.0, y / 1000.0], "inputs": inputs,
                          "output": output_net, "role": f"gate {gate_number} of the patch"})
            say(f"gate {gate_number} {gate['kind']}: {name} at ({x / 1000.0:.2f}, {y / 1000.0:.2f}) um, "
                f"inputs {', '.join(f'{pin}={net}' for pin, net in inputs.items())}, output {output_net}")
        result_net = f"eco_{patch_number}_{item['result']['gate']}"
        edits.append(("connect", item["instance"], item["pin"], result_net))

    for move in patch["tie_moves"]:
        edits.append(("connect", move["instance"], move["pin"], move["to"]))

    # Write the edits for the layout script
    lines = ["# Spare cell edits", "# Generated by flow/eco/bind.py from the derived patch; do not edit.", "set eco_edits {"]
    for edit in edits:
        lines.append("    {" + " ".join("{" + word + "}" for word in edit) + "}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.out).write_text(json.dumps({"spares": bound, "edits": edits}, indent=1) + "\n")
    uses = []
    for spare in bound:
        if spare["gate"] is None:
            uses.append(f"{spare['instance']}\tbuffers {spare['inputs']['A']} for the patch of {patch['patches'][spare['patch']]['point']}")
        else:
            pins = ", ".join(f"{pin} {net}" for pin, net in spare["inputs"].items())
            uses.append(f"{spare['instance']}\tgate {spare['gate']} of the patch of "
                        f"{patch['patches'][spare['patch']]['point']}, {pins}, drives {spare['output']}")
    Path(args.used).write_text("\n".join(sorted(uses)) + "\n")
    say(f"PASS {len(bound)} spares bound, {len(edits)} edits written to {args.tcl}")


if __name__ == "__main__":
    main()
