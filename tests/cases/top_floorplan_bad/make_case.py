#!/usr/bin/env python3
# Small top layouts for the top floorplan check

import os
import sys

sys.path.insert(0, "scripts")
from check_floorplan import read_tcl_variables
from check_top_floorplan import read_lef_sizes

out_dir = sys.argv[1]
units = 1000
margin = 1.08
spine = 30.0
channel = 2.0
strip = 10.0

# Size the die from the tile abstract
settings = read_tcl_variables("flow/cdo_top/settings.tcl", ["block_lefs"])
tile_width, tile_height = read_lef_sizes(settings["block_lefs"].split())["cdo_tile"]
die_width = 2 * margin + 2 * tile_width + spine
stacked_height = 2 * margin + 2 * strip + 8 * tile_height + 7 * channel
right_x = margin + tile_width + spine


def dbu(value):
    return round(value * units)


def write_case(name, right_orient, west_result, die_height):
    # Place two columns of eight tiles and a few cells in the spine and strips
    components = []
    for index in range(16):
        column, row = divmod(index, 8)
        x = margin if column == 0 else right_x
        y = margin + strip + row * (tile_height + channel)
        orient = "N" if column == 0 else right_orient
        components.append(f"    - g_tile\\[{index}\\].u_tile cdo_tile + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    for index in range(8):
        x = margin + tile_width + 2.0 + index * 3.0
        components.append(f"    - spine{index} BUFx2_ASAP7_75t_R + PLACED ( {dbu(x)} {dbu(margin + strip + 40.0)} ) N ;")
        components.append(f"    - strip{index} DFFHQNx1_ASAP7_75t_R + PLACED ( {dbu(x)} {dbu(margin + 1.0)} ) N ;")

    # Put one pin of each interface on its side, on M5 and M7 south and north and M4 west
    south = ["link_data[0]", "link_data[1]", "link_valid", "link_ready"]
    north = ["res_data[0]", "res_data[1]", "res_valid", "res_ready"]
    west = ["clk", "rst_n", "vec_data[0]", "vec_valid", "vec_ready", "reg_clk", "reg_rst_n", "reg_req", "reg_ack",
            "scan_en", "scan_in[0]", "scan_out[0]"]
    if west_result:
        north.remove("res_valid")
        west.append("res_valid")
    pins = []
    centre = die_width / 2
    for position, signal in enumerate(south):
        pins.append((signal, "M5", "( -16 -35 ) ( 16 35 )", dbu(centre + position * 0.5), 35))
    for position, signal in enumerate(north):
        pins.append((signal, "M7", "( -16 -35 ) ( 16 35 )", dbu(centre + position * 0.5), dbu(die_height) - 35))
    for position, signal in enumerate(west):
        pins.append((signal, "M4", "( -35 -16 ) ( 35 16 )", 35, dbu(2.0 + position * 0.5)))
    pin_text = []
    for signal, layer, shape, x, y in pins:
        direction = "OUTPUT" if signal in ("link_ready", "res_data[0]", "res_data[1]", "res_valid", "vec_ready",
                                           "reg_ack", "scan_out[0]") else "INPUT"
        pin_text.append(f"    - {signal} + NET {signal} + DIRECTION {direction} + USE SIGNAL\n"
                        f"      + PORT\n        + LAYER {layer} {shape}\n        + FIXED ( {x} {y} ) N ;")

    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cdo_top ;",
        f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {dbu(die_width)} {dbu(die_height)} ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pin_text)} ;", *pin_text, "END PINS",
        "END DESIGN", ""])
    os.makedirs(os.path.join(out_dir, name), exist_ok=True)
    with open(os.path.join(out_dir, name, "top.def"), "w") as out:
        out.write(text)
    print(f"make_case: wrote {name}/top.def, die {die_width:.3f} x {die_height:.3f} um, right column {right_orient}"
          f"{', res_valid on the west edge' if west_result else ''}")


# Write the good case and the bad one
# The good case's north strip takes the height left to a 1:2 outline. The bad case stops at the north tile row
# and strip, its right column is not mirrored and its res_valid is on the west edge.
write_case("good", "FN", False, 2 * die_width)
write_case("bad", "N", True, stacked_height)
