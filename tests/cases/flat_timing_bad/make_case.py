#!/usr/bin/env python3
# Small two-level design for the flat timing check

import os
import sys

out_dir = sys.argv[1]
tiles = 2
good_tree = 1
bad_tree = 10
flop = "DFFHQNx1_ASAP7_75t_R"
clock_buffer = "BUFx4_ASAP7_75t_R"


def tile_netlist(tree, carry, missing):
    # Register the lane bit through a full adder, and drive the drain bit from a register, both behind the tile's
    # own clock buffers
    # The adder's carry is either left on no net ("open") or registered by a flop whose own output is left open
    # ("register").
    carry_net = "" if carry == "open" else "lane_carry"
    lines = ["module cdo_tile (clk, lane_data, drain_data);", " input clk;", " input [1:0] lane_data;",
             " output [1:0] drain_data;", " wire lane_buffered;", " wire lane_sum;", " wire lane_q;"]
    if carry_net:
        lines.append(f" wire {carry_net};")
    lines += [f" wire clock{index};" for index in range(tree + 1)]
    lines.append(" assign clock0 = clk;")
    for index in range(tree):
        lines.append(f" {clock_buffer} tree{index} (.A(clock{index}), .Y(clock{index + 1}));")
    lines += [
        " BUFx2_ASAP7_75t_R input0 (.A(lane_data[0]), .Y(lane_buffered));",
        " FAx1_ASAP7_75t_R adder (.A(lane_buffered), .B(lane_buffered), .CI(lane_buffered), .SN(lane_sum), "
        f".CON({carry_net}));",
        f" {flop} lane_p1 (.CLK(clock{tree}), .D(lane_sum), .QN(lane_q));"]
    if carry == "register":
        lines.append(f" {flop} carry_q (.CLK(clock{tree}), .D({carry_net}), .QN());")
    lines += [
        f" {flop} drain_q (.CLK(clock{tree}), .D(lane_q), .QN(drain_data[0]));",
        " TIELOx1_ASAP7_75t_R tie (.L(drain_data[1]));",
        "endmodule", ""]
    nets = {}
    for index in range(tree):
        source = ("P", "clk", "I") if index == 0 else ("I", f"tree{index - 1}:Y", "O")
        nets["clk" if index == 0 else f"clock{index}"] = [source, ("I", f"tree{index}:A", "I")]
    nets[f"clock{tree}"] = [("I", f"tree{tree - 1}:Y", "O"), ("I", "lane_p1:CLK", "I"), ("I", "drain_q:CLK", "I")]
    if carry == "register":
        nets[f"clock{tree}"].append(("I", "carry_q:CLK", "I"))
        nets[carry_net] = [("I", "adder:CON", "O"), ("I", "carry_q:D", "I")]
    nets["lane_data[0]"] = [("P", "lane_data[0]", "I"), ("I", "input0:A", "I")]
    nets["lane_buffered"] = [("I", "input0:Y", "O")] + [("I", f"adder:{pin}", "I") for pin in ("A", "B", "CI")]
    nets["lane_sum"] = [("I", "adder:SN", "O"), ("I", "lane_p1:D", "I")]
    nets["lane_q"] = [("I", "lane_p1:QN", "O"), ("I", "drain_q:D", "I")]
    nets["drain_data[0]"] = [("I", "drain_q:QN", "O"), ("P", "drain_data[0]", "O")]

    # Leave out the nets that the extraction is to have lost
    for net in missing:
        del nets[net]
    return "\n".join(lines), spef("cdo_tile", nets)


def top_netlist():
    # Launch the lane into every tile from one register behind a full adder whose carry has no load, and merge
    # the drains into one register
    lines = ["module cdo_top (clk, link_data, res_data);", " input clk;", " input [1:0] link_data;",
             " output [1:0] res_data;", " wire link_sum;", " wire link_carry;", " wire lane;", " wire merged;",
             " wire [1:0] unused;"]
    lines += [f" wire [1:0] drain{index};" for index in range(tiles)]
    lines.append(" FAx1_ASAP7_75t_R link_adder (.A(link_data[0]), .B(link_data[0]), .CI(link_data[0]), "
                 ".SN(link_sum), .CON(link_carry));")
    lines.append(f" {flop} \\u_lane_register.lane_q  (.CLK(clk), .D(link_sum), .QN(lane));")
    for index in range(tiles):
        lines.append(f" cdo_tile \\g_tile[{index}].u_tile  (.clk(clk), .lane_data({{unused[{index}], lane}}), "
                     f".drain_data(drain{index}));")
    lines += [
        " OR2x2_ASAP7_75t_R merge (.A(drain0[0]), .B(drain1[0]), .Y(merged));",
        f" {flop} \\u_drain_merge.merged_q  (.CLK(clk), .D(merged), .QN(res_data[0]));",
        " TIELOx1_ASAP7_75t_R tie (.L(res_data[1]));",
        "endmodule", ""]
    lane_loads = [("I", f"g_tile\\[{index}\\].u_tile:lane_data[0]", "I") for index in range(tiles)]
    nets = {
        "clk": [("P", "clk", "I"), ("I", "u_lane_register.lane_q:CLK", "I"), ("I", "u_drain_merge.merged_q:CLK", "I")]
               + [("I", f"g_tile\\[{index}\\].u_tile:clk", "I") for index in range(tiles)],
        "link_data[0]": [("P", "link_data[0]", "I")] + [("I", f"link_adder:{pin}", "I") for pin in ("A", "B", "CI")],
        "link_sum": [("I", "link_adder:SN", "O"), ("I", "u_lane_register.lane_q:D", "I")],
        "lane": [("I", "u_lane_register.lane_q:QN", "O")] + lane_loads,
        "merged": [("I", "merge:Y", "O"), ("I", "u_drain_merge.merged_q:D", "I")],
        "res_data[0]": [("I", "u_drain_merge.merged_q:QN", "O"), ("P", "res_data[0]", "O")],
    }
    for index, pin in enumerate("AB"):
        nets[f"drain{index}[0]"] = [("I", f"g_tile\\[{index}\\].u_tile:drain_data[0]", "O"), ("I", f"merge:{pin}", "I")]
    return "\n".join(lines), spef("cdo_top", nets)


def spef(design, nets):
    # Give every net 1 fF at each pin and 10 ohm from its driver to each load
    lines = [f'*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
             '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, connections in nets.items():
        lines += [f"*D_NET {net} {0.001 * len(connections):.4f}", "*CONN"]
        lines += [f"*{kind} {name} {direction}" for kind, name, direction in connections]
        lines.append("*CAP")
        lines += [f"{index + 1} {name} 0.001" for index, (_, name, _) in enumerate(connections)]
        driver = next(name for kind, name, direction in connections if (kind == "P") == (direction == "I"))
        lines.append("*RES")
        loads = [name for _, name, _ in connections if name != driver]
        lines += [f"{index + 1} {driver} {name} 10" for index, name in enumerate(loads)]
        lines += ["*END", ""]
    return "\n".join(lines)


def write_case(name, tree, carry, missing):
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    tile_verilog, tile_spef = tile_netlist(tree, carry, missing)
    top_verilog, top_spef = top_netlist()
    for file, text in (("cdo_tile.v", tile_verilog), ("cdo_tile.spef", tile_spef), ("cdo_top.v", top_verilog),
                       ("cdo_top.spef", top_spef)):
        with open(os.path.join(folder, file), "w") as out:
            out.write(text)
    with open(os.path.join(folder, "func.sdc"), "w") as out:
        out.write("create_clock -name clk -period 1000 [get_ports clk]\n"
                  "set_clock_uncertainty -hold 8 [get_clocks clk]\n"
                  "set_input_delay 100 -clock clk [get_ports {link_data[*]}]\n"
                  "set_output_delay 100 -clock clk [get_ports {res_data[*]}]\n")
    lost = f", tile parasitics without {', '.join(missing)}" if missing else ""
    print(f"make_case: wrote {name}/, {tiles} tiles with {tree} clock buffers before their registers, adder carry "
          f"{'left open' if carry == 'open' else 'registered'}{lost}")


# Write the good case and the bad one
# The good tiles leave the adder carry on no net, as synthesis does when nothing reads it, so that pin must only
# be noted. The bad tiles clock their input registers late behind a deep tree. Their parasitics lack the net from
# the input register to the drain register, the registered carry and one net of the clock tree, and a timed path
# crosses each of them.
write_case("good", good_tree, "open", [])
write_case("bad", bad_tree, "register", ["lane_q", "lane_carry", "clock5"])
