#!/usr/bin/env python3
# Tile netlist with a mis-ordered chain and a cut chain

import re
import sys
from pathlib import Path

netlist_path, order_path, out_dir = sys.argv[1:4]
swapped_chain, first, second = 1, 100, 300
cut_chain, cut_position = 2, 400

# Read the chain order
chains = {}
for line in Path(order_path).read_text().splitlines():
    words = line.split()
    if len(words) == 3 and words[0].isdigit():
        chains.setdefault(int(words[0]), {})[int(words[1])] = words[2].replace("\\", "")
text = Path(netlist_path).read_text()


def pin_span(instance, pin):
    start = re.search(r"(?<=\s)\\?" + re.escape(instance) + r"\s+\(", text)
    if start is None:
        sys.exit(f"make_case: no instance {instance} in {netlist_path}")
    end = text.index(";", start.end())
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start.end(), end)
    if match is None:
        sys.exit(f"make_case: {instance} has no pin {pin}")
    return match.span(1)


def scan_input(instance):
    begin, end = pin_span(instance, "SI")
    return text[begin:end]


def connect(edits, instance, net):
    edits.append((pin_span(instance, "SI"), net))


# Swap two flops of one chain by moving four scan inputs
# Each flop takes the other's predecessor, and each successor takes the other flop.
chain = chains[swapped_chain]
if len(chain) <= second + 1:
    sys.exit(f"make_case: chain {swapped_chain} has only {len(chain)} flops")
edits = []
connect(edits, chain[first], scan_input(chain[second]))
connect(edits, chain[second], scan_input(chain[first]))
connect(edits, chain[first + 1], scan_input(chain[second + 1]))
connect(edits, chain[second + 1], scan_input(chain[first + 1]))

# Cut another chain by leaving one scan input open
connect(edits, chains[cut_chain][cut_position], "")

for (begin, end), net in sorted(edits, reverse=True):
    text = text[:begin] + net + text[end:]
Path(out_dir).mkdir(parents=True, exist_ok=True)
Path(out_dir, Path(netlist_path).name).write_text(text)
print(f"make_case: chain {swapped_chain} positions {first} and {second} swapped, "
      f"chain {cut_chain} cut before position {cut_position}, in {out_dir}")
