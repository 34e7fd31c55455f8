#!/usr/bin/env python3
# Functional patch from spare cells

import argparse
import fnmatch
import itertools
import json
import re
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_logic import ONES, Logic, compile_function  # noqa: E402

SPARE_NAME = re.compile(r"^(spare_\d+)_(\w+)$")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
GENERATED_NAME = re.compile(r"^_\d+_$")
LOGIC_KINDS = ("inv", "buf", "nand2", "nor2", "xor2", "aoi22", "oai22", "mux")


def say(text):
    print(f"derive: {text}", flush=True)


def fail(text):
    print(f"derive: FAIL {text}", flush=True)
    sys.exit(1)


class Patterns:
    def __init__(self, seed, words):
        self.generator = np.random.default_rng(seed)
        self.words = words
        self.values = {}

    def __call__(self, key):
        if key not in self.values:
            low = self.generator.integers(0, 2**32, size=self.words, dtype=np.uint64)
            high = self.generator.integers(0, 2**32, size=self.words, dtype=np.uint64)
            self.values[key] = (high << np.uint64(32)) | low
        return self.values[key]


def changed_points(base, new, ignored, seed, words):
    patterns = Patterns(seed, words)
    base_values = base.simulate(patterns, words)
    new_values = new.simulate(patterns, words)
    base_points = base.end_points(base_values)
    new_points = new.end_points(new_values)
    missing = sorted(point for point in new_points if point not in base_points
                     and not any(fnmatch.fnmatchcase(point, pattern) for pattern in ignored))
    if missing:
        fail(f"{len(missing)} end points of the new netlist are not in the base one, first {missing[:5]}")
    changed = []
    for point in sorted(new_points):
        if any(fnmatch.fnmatchcase(point, pattern) for pattern in ignored):
            continue
        if not np.array_equal(base_points[point], new_points[point]):
            changed.append(point)
    return changed, base_values, new_values, new_points


# Kept cells whose inputs moved between ties

def tie_moves(base, new, base_values, new_values):
    zeros = base_values["1'b0"]
    ones = base_values["1'b1"]

    def constant(values, net):
        value = values.get(net)
        if value is None:
            return None
        if np.array_equal(value, zeros):
            return 0
        if np.array_equal(value, ones):
            return 1
        return None

    # Only cells that the RTL names and keeps are matched by name; synthesis numbers the others afresh.
    base_gates = {name: (cell, inputs) for name, cell, inputs, outputs in base.gates}
    moves = []
    for name, cell, inputs, outputs in new.gates:
        if name not in base_gates or TIE_CELL.match(cell.name) or GENERATED_NAME.match(name):
            continue
        base_cell, base_inputs = base_gates[name]
        if base_cell.name != cell.name:
            continue
        for pin, net in inputs.items():
            if pin not in base_inputs:
                continue
            wanted = constant(new_values, net)
            present = constant(base_values, base_inputs[pin])
            if wanted is None or present is None or wanted == present:
                continue
            prefix = name.rsplit(".", 1)[0] + "." if "." in name else ""
            kind = "HI" if wanted else "LO"
            ties = sorted(tie for tie, tie_cell, tie_inputs, tie_outputs in base.gates
                          if tie.startswith(prefix) and "." not in tie[len(prefix):]
                          and TIE_CELL.match(tie_cell.name) and TIE_CELL.match(tie_cell.name).group(1) == kind)
            if not ties:
                fail(f"{name}/{pin} must move to a {kind.lower()} tie, but none stands beside it")
            tie_net = list(base.pins[ties[0]].values())[0]
            moves.append({"instance": name, "pin": pin, "from": base_inputs[pin], "to": tie_net, "tie": ties[0],
                          "value": wanted})
    return moves


def apply_moves(base, moves):
    for move in moves:
        for index, (name, cell, inputs, outputs) in enumerate(base.gates):
            if name == move["instance"]:
                inputs = dict(inputs)
                inputs[move["pin"]] = move["to"]
                base.gates[index] = (name, cell, inputs, outputs)


# Nets of the new cone that the base already has

def signature_index(values):
    index = {}
    for net, value in values.items():
        if net in ("1'b0", "1'b1"):
            continue
        index.setdefault(value.tobytes(), (net, False))
        index.setdefault((~value).tobytes(), (net, True))
    return index


def new_cone(new, new_values, start, index):
    drivers = {}
    for name, cell, inputs, outputs in new.gates:
        for pin, net in outputs.items():
            drivers[net] = (name, cell.name, inputs)
    region = []
    frontier = {}
    stack = [start]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        match = index.get(new_values[net].tobytes())
        if net != start and match is not None:
            frontier[net] = match
            continue
        if net not in drivers:
            fail(f"the new cone reaches {net}, which the base netlist lacks")
        name, cell, inputs = drivers[net]
        region.append({"instance": name, "cell": cell, "inputs": dict(inputs), "output": net})
        stack.extend(inputs.values())
    return region, frontier


# Gates that feed only the changed flop

def fanout_free_cone(base, point, pin, depth):
    drivers = {}
    for position, (name, cell, inputs, outputs) in enumerate(base.gates):
        for output_pin, net in outputs.items():
            drivers[net] = position
    inside = set()
    nets = {base.pins[point][pin]}
    for _ in range(depth):
        added = set()
        for net in nets:
            position = drivers.get(net)
            if position is None or position in inside:
                continue
            loads = base.loads.get(net, [])
            members = {base.gates[other][0] for other in inside | added}
            if all(load == (point, pin) or load[0] in members for load in loads) and len(base.gates[position][3]) == 1:
                added.add(position)
        if not added:
            break
        inside |= added
        nets = {net for position in added for net in base.gates[position][2].values()}
    return sorted(inside)


def cone_output(base, values, cone, point, pin, forced=None):
    """The flop's data with one cone input pin forced, from the gates of the cone in order."""
    local = {}
    for position in cone:
        name, cell, inputs, outputs = base.gates[position]
        bound = {"__zeros": values["1'b0"], "__ones": values["1'b1"]}
        for input_pin, net in inputs.items():
            if forced is not None and forced[0] == (name, input_pin):
                bound[input_pin] = forced[1]
            else:
                bound[input_pin] = local.get(net, values.get(net))
        for output_pin, net in outputs.items():
            local[net] = base.functions[cell.name][output_pin](bound)
    if forced is not None and forced[0] == (point, pin):
        return forced[1]
    net = base.pins[point][pin]
    return local.get(net, values.get(net))


# Smallest support

def equivalent_nets(values, net):
    """Nets of the base that carry the same signal, such as buffered copies."""
    return sorted(other for other, value in values.items()
                  if other != net and other not in ("1'b0", "1'b1") and np.array_equal(value, values[net]))


def row_ids(signals, count):
    ids = np.zeros(count, dtype=np.int64)
    for position, signal in enumerate(signals):
        ids |= signal.astype(np.int64) << position
    return ids


def unpack(value):
    return np.unpackbits(value.view(np.uint8), bitorder="little").astype(np.uint8)


def sufficient(support_bits, target_bits):
    ids = row_ids(support_bits, len(target_bits))
    table = {}
    for row, bit in zip(ids.tolist(), target_bits.tolist()):
        if table.setdefault(row, bit) != bit:
            return None
    return table


# Exact search over spare gates
# A candidate circuit is a chain: each gate takes the leaves (support nets and ties) and at most the output of the
# gate before it. The search deepens one gate at a time, so the first circuit found has the fewest gates of that
# shape.

class GateSearch:
    def __init__(self, kinds, leaves, mask, deadline):
        self.kinds = kinds
        self.leaves = leaves
        self.mask = mask
        self.deadline = deadline
        self.memo = {}
        self.singles = []
        for kind, (cell, pins, function) in kinds.items():
            for choice in self.choices(pins, len(leaves)):
                values = {pin: leaves[index][1] for pin, index in zip(pins, choice)}
                self.singles.append((function(values) & mask, kind, choice))
        self.single_values = np.array([value for value, kind, choice in self.singles], dtype=np.uint64)

    def choices(self, pins, count):
        seen = set()
        for choice in itertools.product(range(count), repeat=len(pins)):
            key = self.canonical(pins, choice)
            if key in seen:
                continue
            seen.add(key)
            yield choice

    @staticmethod
    def canonical(pins, choice):
        if len(pins) == 4:
            first = tuple(sorted(choice[:2]))
            second = tuple(sorted(choice[2:]))
            return tuple(sorted((first, second)))
        if len(pins) == 2:
            return tuple(sorted(choice))
        return choice

    def leaf(self, target, care):
        for index, (name, value) in enumerate(self.leaves):
            if (value ^ target) & care == 0:
                return [("leaf", index)]
        return None

    def single(self, target, care):
        hits = np.nonzero(((self.single_values ^ np.uint64(target)) & np.uint64(care)) == 0)[0]
        if len(hits) == 0:
            return None
        value, kind, choice = self.singles[hits[0]]
        return [("gate", kind, choice, None)]

    def solve(self, target, care, budget):
        target &= care
        key = (target, care, budget)
        if key in self.memo:
            return self.memo[key]
        if time.monotonic() > self.deadline:
            raise TimeoutError
        result = self.leaf(target, care)
        if result is None and budget >= 1:
            result = self.single(target, care)
        if result is None and budget >= 2:
            result = self.chain(target, care, budget)
        self.memo[key] = result
        return result

    def chain(self, target, care, budget):
        count = len(self.leaves)
        for kind, (cell, pins, function) in self.kinds.items():
            # The spare kinds are symmetric within each input pair and between the pairs, so the hole takes
            # the first pin only.
            hole = 0
            others = pins[1:]
            if len(pins) == 4:
                choices = ((partner,) + pair for partner in range(count)
                           for pair in itertools.combinations_with_replacement(range(count), 2))
            else:
                choices = itertools.product(range(count), repeat=len(others))
            for choice in choices:
                values = {pin: self.leaves[index][1] for pin, index in zip(others, choice)}
                values[pins[hole]] = 0
                low = function(values) & self.mask
                values[pins[hole]] = self.mask
                high = function(values) & self.mask
                works_low = ~(low ^ target) & care
                works_high = ~(high ^ target) & care
                if (works_low | works_high) & care != care:
                    continue
                need_care = (works_low ^ works_high) & care
                if need_care == 0:
                    continue
                below = self.solve(works_high & need_care, need_care, budget - 1)
                if below is not None:
                    return [("gate", kind, (None,) + tuple(choice), below)]
        return None


def describe(gates):
    parts = []
    for number, gate in enumerate(gates):
        pins = ", ".join(f"{pin}={value['net'] if 'net' in value else 'gate ' + str(value['gate'])}"
                         for pin, value in gate["inputs"].items())
        parts.append(f"gate {number} {gate['kind']}({pins})")
    return "; ".join(parts)


def circuit_size(circuit):
    if circuit is None:
        return None
    node = circuit[0]
    if node[0] == "leaf":
        return 0
    return 1 + (circuit_size(node[3]) if node[3] else 0)


def main():
    parser = argparse.ArgumentParser(description="Derive a functional patch of spare gates")
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="a hardened block's cell, taken as a black box")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the base netlist")
    parser.add_argument("--ignore", action="append", default=[], help="end points that the change need not match")
    parser.add_argument("--words", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--support", type=int, default=6)
    parser.add_argument("--max-gates", type=int, default=4)
    parser.add_argument("--seconds", type=float, default=600.0)
    parser.add_argument("--depth", type=int, default=4, help="gate levels of the cone that are tried")
    parser.add_argument("--slack", help="setup slack of each pin of the base layout")
    parser.add_argument("--slack-floor", type=float, default=200.0, help="ps of setup slack that a patched pin keeps free")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.monotonic()

    # Read both netlists
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = value == "1"
    try:
        base = Logic(args.base, args.top, args.liberty, held, args.block)
        new = Logic(args.new, args.top, args.liberty, block_cells=args.block)
    except ValueError as error:
        fail(str(error))
    say(f"base {args.base}: {len(base.gates)} gates, {len(base.sequential)} flops and clock gates, {len(base.blocks)} blocks")
    say(f"new {args.new}: {len(new.gates)} gates, {len(new.sequential)} flops and clock gates, {len(new.blocks)} blocks")

    # Compare every end point
    changed, base_values, new_values, new_points = changed_points(base, new, args.ignore, args.seed, args.words)
    say(f"{len(changed)} end points differ before tie moves: {', '.join(changed)}")
    moves = tie_moves(base, new, base_values, new_values)
    for move in moves:
        say(f"move {move['instance']}/{move['pin']} from {move['from']} to {move['to']} ({move['tie']})")
    apply_moves(base, moves)
    changed, base_values, new_values, new_points = changed_points(base, new, args.ignore, args.seed, args.words)
    say(f"{len(changed)} end points differ after tie moves: {', '.join(changed)}")

    # Find the spare kinds and their functions
    spare_cells = {}
    for name, cell, inputs, outputs in base.gates:
        match = SPARE_NAME.match(name)
        if match and match.group(2) in LOGIC_KINDS:
            spare_cells.setdefault(match.group(2), cell)
    if not spare_cells:
        fail("the base netlist has no spare cells")

    # Read the slack of every pin of the base layout
    slack = {}
    if args.slack:
        for line in Path(args.slack).read_text().splitlines():
            words = line.split()
            if len(words) == 3:
                slack[words[0]] = float(words[1]) if words[1] != "INF" else float("inf")
        say(f"slack of {len(slack)} pins read from {args.slack}")

    # Derive each patch
    index = signature_index(base_values)
    kinds = {}
    for kind, spare_cell in sorted(spare_cells.items(), key=lambda item: (len(item[1].inputs), LOGIC_KINDS.index(item[0]))):
        kinds[kind] = (spare_cell.name, list(spare_cell.inputs), spare_cell)
    patches = []
    for point in changed:
        if point not in base.sequential:
            fail(f"{point} is not a flop; only flop inputs are patched")
        data_pin = "D"
        new_net = new.pins[point][data_pin]
        region, frontier = new_cone(new, new_values, new_net, index)
        say(f"{point}: the new cone has {len(region)} gates that the base lacks, on {len(frontier)} nets that it has")
        target = new_points[point]
        zeros = base_values["1'b0"]
        ones = base_values["1'b1"]

        # Try the data pin and each input pin of the gates that feed only this flop
        cone = fanout_free_cone(base, point, data_pin, args.depth)
        points = [(point, data_pin, base.pins[point][data_pin])]
        for position in reversed(cone):
            name, cell, inputs, outputs = base.gates[position]
            points += [(name, pin, net) for pin, net in sorted(inputs.items())]
        say(f"{point}: {len(cone)} gates feed only its data pin, {len(points)} pins to try")
        solutions = []
        for instance, pin, current in points:
            low = cone_output(base, base_values, cone, point, data_pin, ((instance, pin), zeros))
            high = cone_output(base, base_values, cone, point, data_pin, ((instance, pin), ones))
            works_low = ~(low ^ target)
            works_high = ~(high ^ target)
            if not np.all((works_low | works_high) == ONES):
                continue
            care = works_low ^ works_high
            need = works_high & care
            care_bits = unpack(care).astype(bool)
            need_bits = unpack(need)[care_bits]
            candidates = sorted({net for net, inverted in frontier.values()} | {current})
            candidate_bits = {net: unpack(base_values[net])[care_bits] for net in candidates}
            supports = []
            for size in range(1, min(args.support, len(candidates)) + 1):
                for subset in itertools.combinations(candidates, size):
                    if any(set(found) <= set(subset) for found, table in supports):
                        continue
                    table = sufficient([candidate_bits[net] for net in subset], need_bits)
                    if table is not None:
                        supports.append((subset, table))
                if supports:
                    break
            best = None
            for subset, table in supports:
                rows = sorted(table)
                mask = (1 << len(rows)) - 1
                leaves = [("1'b0", 0), ("1'b1", mask)]
                for position, net in enumerate(subset):
                    value = 0
                    for bit, row in enumerate(rows):
                        if (row >> position) & 1:
                            value |= 1 << bit
                    leaves.append((net, value))
                goal = 0
                for bit, row in enumerate(rows):
                    if table[row]:
                        goal |= 1 << bit
                search_kinds = {kind: (cell_name, pins, compile_function(cell.outputs[next(iter(cell.outputs))], mask))
                                for kind, (cell_name, pins, cell) in kinds.items()}
                search = GateSearch(search_kinds, leaves, mask, started + args.seconds)
                circuit = None
                try:
                    for budget in range(1, args.max_gates + 1):
                        circuit = search.solve(goal, mask, budget)
                        if circuit is not None:
                            break
                except TimeoutError:
                    fail(f"{point}: the gate search ran past {args.seconds:.0f} s, undecided")
                if circuit is not None and circuit[0][0] == "gate" and (best is None or circuit_size(circuit) < best[0]):
                    best = (circuit_size(circuit), subset, leaves, circuit)
            if best is None:
                continue
            pin_slack = slack.get(f"{instance}/{pin}", float("nan"))
            solutions.append({"instance": instance, "pin": pin, "net": current, "size": best[0], "slack": pin_slack,
                              "subset": best[1], "leaves": best[2], "circuit": best[3]})
            say(f"{point}: at {instance}/{pin} ({current}, setup slack {pin_slack:.1f} ps): {best[0]} gates on "
                f"{', '.join(best[1])}")
        if not solutions:
            fail(f"{point}: no circuit of up to {args.max_gates} spare gates at any of {len(points)} pins")

        # Take the fewest gates among the pins with slack to spare, else the pin with the most slack
        roomy = [item for item in solutions if item["slack"] >= args.slack_floor]
        if roomy:
            chosen = min(roomy, key=lambda item: (item["size"], -item["slack"]))
        else:
            chosen = max(solutions, key=lambda item: (item["slack"], -item["size"]))
        say(f"{point}: patch at {chosen['instance']}/{chosen['pin']}, {chosen['size']} gates, "
            f"{chosen['slack']:.1f} ps of setup slack there before the change")

        # Flatten the chain into gates, the last one driving the chosen pin
        leaves = chosen["leaves"]
        gates = []

        def flatten(node_list):
            node = node_list[0]
            if node[0] == "leaf":
                return {"net": leaves[node[1]][0]}
            kind, choice, below = node[1], node[2], node[3]
            pins = kinds[kind][1]
            connections = {}
            for pin, position in zip(pins, choice):
                connections[pin] = flatten(below) if position is None else {"net": leaves[position][0]}
            gates.append({"kind": kind, "cell": kinds[kind][0], "inputs": connections})
            return {"gate": len(gates) - 1}

        result = flatten(chosen["circuit"])
        patches.append({"point": point, "instance": chosen["instance"], "pin": chosen["pin"], "old_net": chosen["net"],
                        "slack_ps": chosen["slack"], "result": result, "gates": gates, "support": list(chosen["subset"]),
                        "equivalents": {net: equivalent_nets(base_values, net) for net in chosen["subset"]},
                        "new_cone": region,
                        "frontier": {net: {"base": match[0], "inverted": match[1]} for net, match in frontier.items()},
                        "tried": [{key: item[key] for key in ("instance", "pin", "net", "size", "slack")} for item in solutions]})
        say(f"{point}: {len(gates)} gates: {describe(gates)}")

    # Check the patched base against the new netlist on fresh patterns
    for patch_number, patch in enumerate(patches):
        nets = []
        for gate_number, gate in enumerate(patch["gates"]):
            net = f"eco_{patch_number}_{gate_number}"
            nets.append(net)
            inputs = {pin: (value["net"] if "net" in value else nets[value["gate"]]) for pin, value in gate["inputs"].items()}
            cell = spare_cells[gate["kind"]]
            output_pin = next(iter(cell.outputs))
            base.gates.append((f"eco_{patch_number}_{gate_number}", cell, inputs, {output_pin: net}))
        driving = nets[patch["result"]["gate"]]
        if patch["instance"] == patch["point"]:
            base.pins[patch["point"]] = dict(base.pins[patch["point"]])
            base.pins[patch["point"]][patch["pin"]] = driving
        else:
            for position, (name, cell, inputs, outputs) in enumerate(base.gates):
                if name == patch["instance"]:
                    inputs = dict(inputs)
                    inputs[patch["pin"]] = driving
                    base.gates[position] = (name, cell, inputs, outputs)
    base.order_gates()
    remaining, *unused = changed_points(base, new, args.ignore, args.seed + 1, args.words)
    if remaining:
        fail(f"after the patch {len(remaining)} end points still differ: {', '.join(remaining)}")
    say(f"the patched base matches the new netlist at every end point on {args.words * 64} fresh patterns")

    Path(args.out).write_text(json.dumps({"changed": changed, "tie_moves": moves, "patches": patches}, indent=1) + "\n")
    say(f"PASS {sum(len(patch['gates']) for patch in patches)} spare gates and {len(moves)} tie moves, "
        f"in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
