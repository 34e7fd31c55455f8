#!/usr/bin/env python3
# Netlist with one control flop that keeps its start state

import re
import sys
from pathlib import Path

level, netlist_path, out_dir = sys.argv[1:4]
held_flops = {
    "cdo_tile": "drain_data[0]$_DFF_P_",
    "cdo_top": "u_sequencer.ready_q$_DFF_P_",
}
flop = held_flops[level]
hold_net = "four_state_hold"
text = Path(netlist_path).read_text()

# Find the flop and its output
start = re.search(r"(?<=\s)\\?" + re.escape(flop) + r"\s+\(", text)
if start is None:
    sys.exit(f"make_case: no instance {flop} in {netlist_path}")
end = text.index(";", start.end())
output = re.compile(r"\.QN\(([^()]+)\)").search(text, start.end(), end)
data = re.compile(r"\.D\(([^()]*)\)").search(text, start.end(), end)
if output is None or data is None:
    sys.exit(f"make_case: {flop} has no QN or D pin")

# Feed the flop its own state through an inverter, so that neither reset nor logic reaches it
inverter = f" INVx1_ASAP7_75t_R {hold_net}_inverter (.A({output.group(1).strip()}), .Y({hold_net}));\n"
text = text[:data.start(1)] + hold_net + text[data.end(1):]
last = text.rindex("endmodule")
text = text[:last] + inverter + text[last:]
header = text.index(");", text.index("module")) + 2
text = text[:header] + f"\n wire {hold_net};" + text[header:]

Path(out_dir).mkdir(parents=True, exist_ok=True)
Path(out_dir, Path(netlist_path).name).write_text(text)
print(f"make_case: {flop} keeps its start state, in {out_dir}")
