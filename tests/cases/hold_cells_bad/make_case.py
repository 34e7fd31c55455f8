#!/usr/bin/env python3
# Small layouts for the hold cell report

import os
import sys

out_dir = sys.argv[1]
units = 1000
row_height = 0.27

# Place four scan flops, a clock gate, a clock buffer, a port buffer, two gates and eight hold cells
# f0 and f1 are ungated, f2 and f3 sit under the clock gate g0.
cells = [("f0", "SDFHx1"), ("f1", "SDFHx1"), ("f2", "SDFHx1"), ("f3", "SDFHx1"), ("g0", "ICGx1"),
         ("clock_buffer", "BUFx2"), ("port_buffer", "BUFx2"), ("nand0", "NAND2xp33"), ("nand1", "NAND2xp33")]
cells += [(f"hold{index}", "BUFx2") for index in range(1, 9)]
cells += [("tap0", "TAPCELL"), ("fill0", "FILLER"), ("decap0", "DECAPx2")]
ports = [("clk", "INPUT"), ("scan_en", "INPUT"), ("gate_en", "INPUT"), ("scan_in", "INPUT"), ("din", "INPUT"),
         ("scan_out", "OUTPUT"), ("dout", "OUTPUT")]


def nets_of(floating_hold):
    # Wire the clocks, the scan chain, the data paths and the hold cells
    # hold1 sits on a link inside a group, hold2 and hold3 on a link across groups, hold4 and hold6 on
    # functional paths, hold5 behind the port buffer, hold7 before an output port, and hold8 on a path from
    # both a port and a register.
    nets = {
        "clk": [("PIN", "clk"), ("clock_buffer", "A"), ("g0", "CLK")],
        "clock_leaf": [("clock_buffer", "Y"), ("f0", "CLK"), ("f1", "CLK")],
        "clock_gated": [("g0", "GCLK"), ("f2", "CLK"), ("f3", "CLK")],
        "scan_en": [("PIN", "scan_en"), ("g0", "SE")] + [(f"f{index}", "SE") for index in range(4)],
        "gate_en": [("PIN", "gate_en"), ("g0", "ENA")],
        "scan_in": [("PIN", "scan_in"), ("f0", "SI")],
        "din": [("PIN", "din"), ("port_buffer", "A")],
        "din_buffered": [("port_buffer", "Y"), ("hold5", "A"), ("nand1", "A")],
        "q0": [("f0", "QN"), ("hold1", "A"), ("hold4", "A")],
        "q1": [("f1", "QN"), ("hold2", "A"), ("nand0", "A")],
        "q2": [("f2", "QN"), ("f3", "SI"), ("nand1", "B")],
        "q3": [("f3", "QN"), ("PIN", "scan_out"), ("nand0", "B"), ("hold7", "A")],
        "hold1_out": [("hold1", "Y"), ("f1", "SI")],
        "hold2_out": [("hold2", "Y"), ("hold3", "A")],
        "hold3_out": [("hold3", "Y"), ("f2", "SI")],
        "hold4_out": [("hold4", "Y"), ("f3", "D")],
        "hold5_out": [("hold5", "Y"), ("f0", "D")],
        "nand0_out": [("nand0", "Y"), ("hold6", "A")],
        "hold6_out": [("hold6", "Y"), ("f2", "D")],
        "hold7_out": [("hold7", "Y"), ("PIN", "dout")],
        "nand1_out": [("nand1", "Y"), ("hold8", "A")],
        "hold8_out": [("hold8", "Y"), ("f1", "D")],
    }

    # Leave hold7 without a sink in the bad case, with the output port on the flop
    if floating_hold:
        nets["hold7_out"] = [("hold7", "Y")]
        nets["q3"].append(("PIN", "dout"))
    return nets


def write_case(name, floating_hold):
    components = []
    for index, (inst, cell) in enumerate(cells):
        row = index % 6
        orient = "N" if row % 2 == 0 else "FS"
        x = 2.0 + 3.0 * (index // 6)
        components.append(f"    - {inst} {cell}_ASAP7_75t_R + PLACED ( {round(x * units)} {round((row + 1) * row_height * units)} ) {orient} ;")
    nets = nets_of(floating_hold)
    pin_nets = {pin: net for net, connections in nets.items() for inst, pin in connections if inst == "PIN"}
    pin_text = []
    for index, (pin, direction) in enumerate(ports):
        y = 300 + 270 * index
        x = 35 if direction == "INPUT" else 19965
        pin_text.append(f"    - {pin} + NET {pin_nets[pin]} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n"
                        f"        + LAYER M4 ( -35 -16 ) ( 35 16 )\n        + FIXED ( {x} {y} ) N ;")
    net_text = [f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " + USE SIGNAL ;"
                for net, connections in nets.items()]
    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cdo_tile ;",
        f"UNITS DISTANCE MICRONS {units} ;", "DIEAREA ( 0 0 ) ( 20000 3000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pin_text)} ;", *pin_text, "END PINS",
        f"NETS {len(net_text)} ;", *net_text, "END NETS",
        "END DESIGN", ""])
    os.makedirs(os.path.join(out_dir, name), exist_ok=True)
    with open(os.path.join(out_dir, name, "tile.def"), "w") as out:
        out.write(text)
    print(f"make_case: wrote {name}/tile.def, {len(cells)} cells{', hold7 without a sink' if floating_hold else ''}")
    return text


# Write the good case, the bad one and a copy of the good one cut off inside its nets
good = write_case("good", False)
write_case("bad", True)
os.makedirs(os.path.join(out_dir, "truncated"), exist_ok=True)
with open(os.path.join(out_dir, "truncated", "tile.def"), "w") as out:
    out.write(good[:good.index("- hold4_out")])
print("make_case: wrote truncated/tile.def, cut off inside NETS")
