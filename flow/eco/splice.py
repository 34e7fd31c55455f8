#!/usr/bin/env python3
# Routed nets spliced into the edited layout

import argparse
import re
import sys
from pathlib import Path


def say(text):
    print(f"splice: {text}", flush=True)


def sections(text):
    """Start and end offsets of each top-level section, and its entries by name."""
    found = {}
    for name in ("VIAS", "NETS"):
        match = re.search(rf"^{name}\s+(\d+)\s*;\s*$", text, re.M)
        end = re.search(rf"^END\s+{name}\s*$", text[match.end():], re.M) if match else None
        if match is None or end is None:
            raise ValueError(f"no {name} section")
        body = text[match.end():match.end() + end.start()]
        entries = {}
        order = []
        for entry in re.finditer(r"^\s*-\s+(\S+)(.*?;)\s*$", body, re.M | re.S):
            entries[entry.group(1)] = entry.group(0).strip("\n")
            order.append(entry.group(1))
        found[name] = (match.start(), match.end() + end.end(), entries, order)
    return found


def main():
    parser = argparse.ArgumentParser(description="Splice the routed nets into the edited DEF")
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = Path(args.edited).read_text()
    routed = Path(args.routed).read_text()
    touched = Path(args.touched).read_text().split()
    edited_sections = sections(edited)
    routed_sections = sections(routed)

    # Take the routed wiring of each touched net
    nets = dict(edited_sections["NETS"][2])
    routed_nets = routed_sections["NETS"][2]
    escaped = {name.replace("\\", ""): name for name in nets}
    for name in touched:
        key = escaped.get(name)
        if key is None or key not in routed_nets:
            say(f"FAIL net {name} is missing from a DEF")
            return 1
        if "+ ROUTED" not in routed_nets[key]:
            say(f"FAIL net {name} has no routing")
            return 1
        nets[key] = routed_nets[key]

    # Add the vias that the router made
    vias = dict(edited_sections["VIAS"][2])
    via_order = list(edited_sections["VIAS"][3])
    for name in routed_sections["VIAS"][3]:
        if name not in vias:
            vias[name] = routed_sections["VIAS"][2][name]
            via_order.append(name)
        elif vias[name].split() != routed_sections["VIAS"][2][name].split():
            say(f"FAIL via {name} differs between the DEFs")
            return 1

    # Write the edited DEF with both sections replaced
    net_order = edited_sections["NETS"][3]
    via_start, via_end = edited_sections["VIAS"][:2]
    net_start, net_end = edited_sections["NETS"][:2]
    via_text = f"VIAS {len(via_order)} ;\n" + "\n".join(vias[name] for name in via_order) + "\nEND VIAS"
    net_text = f"NETS {len(net_order)} ;\n" + "\n".join(nets[name] for name in net_order) + "\nEND NETS"
    if via_start > net_start:
        say("FAIL the VIAS section follows NETS")
        return 1
    Path(args.out).write_text(edited[:via_start] + via_text + edited[via_end:net_start] + net_text + edited[net_end:])
    say(f"{len(touched)} routed nets and {len(via_order) - len(edited_sections['VIAS'][3])} new vias written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
