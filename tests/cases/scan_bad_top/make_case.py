#!/usr/bin/env python3
# Top netlist with two tile chains crossed and a tile chain cut off

import re
import sys
from pathlib import Path

netlist_path, order_path, out_dir = sys.argv[1:4]
crossed_chains, cut_chain = (0, 1), 9

# Read the tile chains that each top chain threads
threaded = {}
for line in Path(order_path).read_text().splitlines():
    words = line.split()
    if len(words) == 4 and words[0].isdigit():
        threaded.setdefault(int(words[0]), []).append((words[2].replace("\\", ""), int(words[3])))
text = Path(netlist_path).read_text()


def scan_inputs(instance):
    """The span and the nets of an instance's scan_in bus, most significant bit first."""
    start = re.search(r"(?<=\s)\\" + re.escape(instance) + r"\s+\(", text)
    if start is None:
        sys.exit(f"make_case: no instance {instance} in {netlist_path}")
    end = text.index(";", start.end())
    match = re.compile(r"\.scan_in\(\{([^{}]*)\}\)").search(text, start.end(), end)
    if match is None:
        sys.exit(f"make_case: {instance} has no scan_in bus")
    return match.span(1), [net.strip() + (" " if net.strip().startswith("\\") else "") for net in match.group(1).split(",")]


# Cross two top chains in the first tile that both thread
first, second = crossed_chains
shared = [(tile, chain) for tile, chain in threaded.get(first, []) if tile in dict(threaded.get(second, []))]
if not shared:
    sys.exit(f"make_case: chains {first} and {second} thread no tile in common")
tile, first_chain = shared[0]
second_chain = dict(threaded[second])[tile]
span, nets = scan_inputs(tile)
width = len(nets)
nets[width - 1 - first_chain], nets[width - 1 - second_chain] = nets[width - 1 - second_chain], nets[width - 1 - first_chain]
edits = [(span, ",\n    ".join(nets))]

# Leave the scan input of another chain's first tile chain open
if not threaded.get(cut_chain):
    sys.exit(f"make_case: chain {cut_chain} threads no tile chain")
cut_tile, cut_tile_chain = threaded[cut_chain][0]
if cut_tile == tile:
    sys.exit(f"make_case: chain {cut_chain} starts in {tile}, which the crossed chains also use")
span, nets = scan_inputs(cut_tile)
nets[len(nets) - 1 - cut_tile_chain] = "1'bz"
edits.append((span, ",\n    ".join(nets)))

for (begin, end), replacement in sorted(edits, reverse=True):
    text = text[:begin] + replacement + text[end:]
Path(out_dir).mkdir(parents=True, exist_ok=True)
Path(out_dir, Path(netlist_path).name).write_text(text)
print(f"make_case: chains {first} and {second} crossed at {tile} (tile chains {first_chain} and {second_chain}), "
      f"chain {cut_chain} cut at tile chain {cut_tile_chain} of {cut_tile}, in {out_dir}")
