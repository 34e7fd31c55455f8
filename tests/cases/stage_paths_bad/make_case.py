#!/usr/bin/env python3
# Small tiles for the stage path report

import os
import sys

out_dir = sys.argv[1]
units = 1000
row_height = 0.27

# Name one register for each group of the tile's stage table
# Each register takes its D input from the one before it in its list, through an inverter, and the first of
# each list from the lane port. The drain register is a scan flop whose scan input, like scan_out, comes from
# the hold register.
chains = [
    ["lane_p1[0]", "g_rhs[0].u_multiplier.re_sum_p2[0]", "g_rhs[0].u_multiplier.contribution_re[0]"],
    ["bcast_p1[0]", "g_rhs[0].u_multiplier.re_carry_p2[0]", "g_rhs[0].u_multiplier.contribution_im[0]"],
    ["valid_p1", "valid_p2", "acc_write_p3[0]"],
    ["slot_p1[0]", "slot_p2[0]", "hold_write_p3[0]"],
    ["first_p1", "first_p2", "read_select_p3[0]"],
    ["last_p1", "last_p2"],
    ["drain_slot_p1[0]", "g_rhs[0].u_multiplier.im_sum_p2[0]"],
    ["drain_sel_p1", "g_rhs[0].u_multiplier.im_carry_p2[0]"],
]
registers = [name for chain in chains for name in chain]
links = sum(len(chain) - 1 for chain in chains)
ports = [("clk", "INPUT"), ("scan_en", "INPUT"), ("lane_data[0]", "INPUT"), ("drain_data[0]", "OUTPUT"),
         ("scan_out[0]", "OUTPUT")]


def escape(inst):
    # Escape the brackets of an instance name, as the router writes them
    return inst.replace("[", "\\[").replace("]", "\\]")


def write_case(name, drain_register):
    # Place the registers, their inverters, the accumulator, the clock gates and the drain register
    cells = [(f"{register}$_DFF_P_", "DFFHQNx1") for register in registers]
    cells += [(f"inv{index}", "INVx1") for index in range(links)]
    cells += [("u_accumulator.g_slot[0].acc_value[0]$_DFF_P_", "DFFHQNx1"),
              ("u_accumulator.g_slot[0].hold_value[0]$_DFF_P_", "DFFHQNx1"),
              ("u_accumulator.g_slot[0].u_acc_gate.u_icg", "ICGx1"),
              ("u_accumulator.g_slot[0].u_hold_gate.u_icg", "ICGx1"),
              ("sum", "NAND2xp33"), ("select", "NAND2xp33"), (drain_register, "SDFHx1")]

    # Wire the chains, the accumulator loop, the clock gates and the drain
    clocked = [(cell, "CLK") for cell, master in cells if master in ("DFFHQNx1", "ICGx1", "SDFHx1")]
    nets = {"clk": [("PIN", "clk")] + clocked,
            "scan_en": [("PIN", "scan_en"), ("u_accumulator.g_slot[0].u_acc_gate.u_icg", "SE"),
                        ("u_accumulator.g_slot[0].u_hold_gate.u_icg", "SE"), (drain_register, "SE")],
            "lane": [("PIN", "lane_data[0]")]}
    index = 0
    for chain in chains:
        nets["lane"].append((f"{chain[0]}$_DFF_P_", "D"))
        for register, following in zip(chain, chain[1:]):
            nets[f"q{index}"] = [(f"{register}$_DFF_P_", "QN"), (f"inv{index}", "A")]
            nets[f"d{index}"] = [(f"inv{index}", "Y"), (f"{following}$_DFF_P_", "D")]
            index += 1
    nets["contribution"] = [("g_rhs[0].u_multiplier.contribution_re[0]$_DFF_P_", "QN"), ("sum", "A")]
    nets["read_select"] = [("read_select_p3[0]$_DFF_P_", "QN"), ("sum", "B")]
    nets["total"] = [("sum", "Y"), ("u_accumulator.g_slot[0].acc_value[0]$_DFF_P_", "D"),
                     ("u_accumulator.g_slot[0].hold_value[0]$_DFF_P_", "D")]
    nets["acc_write"] = [("acc_write_p3[0]$_DFF_P_", "QN"), ("u_accumulator.g_slot[0].u_acc_gate.u_icg", "ENA")]
    nets["hold_write"] = [("hold_write_p3[0]$_DFF_P_", "QN"), ("u_accumulator.g_slot[0].u_hold_gate.u_icg", "ENA")]
    nets["hold"] = [("u_accumulator.g_slot[0].hold_value[0]$_DFF_P_", "QN"), ("select", "A"), (drain_register, "SI"),
                    ("PIN", "scan_out[0]")]
    nets["drain_sel"] = [("drain_sel_p1$_DFF_P_", "QN"), ("select", "B")]
    nets["selected"] = [("select", "Y"), (drain_register, "D")]
    nets["drain"] = [(drain_register, "QN"), ("PIN", "drain_data[0]")]

    # Write the DEF
    components = []
    for position, (inst, master) in enumerate(cells):
        row = position % 8
        orient = "N" if row % 2 == 0 else "FS"
        x = 2.0 + 3.0 * (position // 8)
        components.append(f"    - {escape(inst)} {master}_ASAP7_75t_R + PLACED ( {round(x * units)} "
                          f"{round((row + 1) * row_height * units)} ) {orient} ;")
    pin_nets = {pin: net for net, connections in nets.items() for inst, pin in connections if inst == "PIN"}
    pin_text = []
    for position, (pin, direction) in enumerate(ports):
        x = 35 if direction == "INPUT" else 39965
        pin_text.append(f"    - {pin} + NET {pin_nets[pin]} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n"
                        f"        + LAYER M4 ( -35 -16 ) ( 35 16 )\n        + FIXED ( {x} {300 + 270 * position} ) N ;")
    net_text = [f"    - {net} " + " ".join(f"( {escape(inst)} {pin} )" for inst, pin in connections) + " + USE SIGNAL ;"
                for net, connections in nets.items()]
    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cdo_tile ;",
        f"UNITS DISTANCE MICRONS {units} ;", "DIEAREA ( 0 0 ) ( 40000 3000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pin_text)} ;", *pin_text, "END PINS",
        f"NETS {len(net_text)} ;", *net_text, "END NETS",
        "END DESIGN", ""])
    os.makedirs(os.path.join(out_dir, name), exist_ok=True)
    with open(os.path.join(out_dir, name, "tile.def"), "w") as out:
        out.write(text)
    print(f"make_case: wrote {name}/tile.def, {len(cells)} cells, drain register {drain_register}")


# Write the good tile and the bad one, whose drain register has a name that no pattern takes
write_case("good", "drain_data[0]$_DFF_P_")
write_case("bad", "drain_q[0]$_DFF_P_")

# Write the constraints, and a set whose only clock is virtual, so that no path is timed
with open(os.path.join(out_dir, "tile.sdc"), "w") as out:
    out.write("create_clock -name clk -period 1000 [get_ports clk]\n"
              "set_case_analysis 0 [get_ports scan_en]\n"
              "set_input_delay -clock clk 700 [get_ports {lane_data[0]}]\n"
              "set_output_delay -clock clk 700 [get_ports {drain_data[0] scan_out[0]}]\n")
with open(os.path.join(out_dir, "untimed.sdc"), "w") as out:
    out.write("create_clock -name clk -period 1000\n")
print("make_case: wrote tile.sdc and untimed.sdc, whose clock is virtual")
