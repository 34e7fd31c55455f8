#!/usr/bin/env python3
# Small clock trees for the port register clock check

import os
import sys

out_dir = sys.argv[1]
units = 1000
row_height = 0.27
flops = 7
delay_buffers = 6


def write_case(name, late_flop):
    # Place a root buffer, two leaf buffers and seven flops in rows
    components = [("root", "BUFx4_ASAP7_75t_R", 0), ("leaf_a", "BUFx4_ASAP7_75t_R", 1), ("leaf_b", "BUFx4_ASAP7_75t_R", 1)]
    components += [(f"flop{index}", "DFFHQNx1_ASAP7_75t_R", 2 + index % 2) for index in range(flops)]
    nets = {
        "clk": [("PIN", "clk"), ("root", "A")],
        "clock_root": [("root", "Y"), ("leaf_a", "A"), ("leaf_b", "A")],
        "clock_a": [("leaf_a", "Y")],
        "in0": [("PIN", "in0"), (f"flop{flops - 1}", "D")],
        "in1": [("PIN", "in1")] + [(f"flop{index}", "D") for index in range(flops - 1)],
        "out0": [("PIN", "out0"), ("flop0", "QN")],
    }
    nets["clock_a"] += [(f"flop{index}", "CLK") for index in range(flops - 1)]

    # Clock the input register of in0 through a chain of buffers in the bad case
    if late_flop:
        source = ("leaf_b", "Y")
        for index in range(delay_buffers):
            components.append((f"delay{index}", "BUFx2_ASAP7_75t_R", 4))
            nets[f"clock_delay{index}"] = [source, (f"delay{index}", "A")]
            source = (f"delay{index}", "Y")
        nets["clock_late"] = [source, (f"flop{flops - 1}", "CLK")]
    else:
        nets["clock_a"].append((f"flop{flops - 1}", "CLK"))
        nets["clock_b"] = [("leaf_b", "Y")]

    columns = {}
    component_text = []
    for inst, cell, row in components:
        x = columns.get(row, 2.0)
        columns[row] = x + 1.5
        orient = "N" if row % 2 == 0 else "FS"
        component_text.append(f"    - {inst} {cell} + PLACED ( {round(x * units)} {round((row + 1) * row_height * units)} ) {orient} ;")
    pins = [("clk", "INPUT", 0, 300), ("in0", "INPUT", 0, 900), ("in1", "INPUT", 0, 1500), ("out0", "OUTPUT", 20000, 900)]
    pin_text = [f"    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n"
                f"        + LAYER M4 ( -35 -16 ) ( 35 16 )\n        + FIXED ( {x + (35 if x == 0 else -35)} {y} ) N ;"
                for pin, direction, x, y in pins]
    net_text = [f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " + USE SIGNAL ;"
                for net, connections in nets.items()]
    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cdo_tile ;",
        f"UNITS DISTANCE MICRONS {units} ;", "DIEAREA ( 0 0 ) ( 20000 3000 ) ;",
        f"COMPONENTS {len(component_text)} ;", *component_text, "END COMPONENTS",
        f"PINS {len(pin_text)} ;", *pin_text, "END PINS",
        f"NETS {len(net_text)} ;", *net_text, "END NETS",
        "END DESIGN", ""])
    os.makedirs(os.path.join(out_dir, name), exist_ok=True)
    with open(os.path.join(out_dir, name, "tile.def"), "w") as out:
        out.write(text)
    with open(os.path.join(out_dir, name, "func.sdc"), "w") as out:
        out.write("create_clock -name clk -period 1000 [get_ports clk]\n"
                  "set_input_delay 100 -clock clk [get_ports {in0 in1}]\n"
                  "set_output_delay 100 -clock clk [get_ports out0]\n")
    print(f"make_case: wrote {name}/tile.def and func.sdc, {flops} flops"
          f"{f', flop{flops - 1} behind {delay_buffers} more buffers' if late_flop else ''}")


# Write the good case and the bad one, whose input register of in0 is clocked late
write_case("good", False)
write_case("bad", True)
