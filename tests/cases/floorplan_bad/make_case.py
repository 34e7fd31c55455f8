#!/usr/bin/env python3
# Small tile for the floorplan check

import math
import os
import sys

sys.path.insert(0, "scripts")
from check_floorplan import read_lef_cells, read_site_height, read_tcl_variables

out_dir = sys.argv[1]
units = 1000
chains = 4
flop = "SDFHx1_ASAP7_75t_R"
filler = "INVx1_ASAP7_75t_R"
tap = "TAPCELL_ASAP7_75t_R"

# Size a 2:1 die of six rows with a margin of one row and four sites
platform = read_tcl_variables("flow/platform.tcl", ["cell_lefs"])
cells = read_lef_cells(platform["cell_lefs"].split())
row_height = read_site_height(platform["cell_lefs"].split()[0])
site_width = 0.054
rows = 6
die_height = (rows + 2) * row_height
die_width = 2 * die_height
core_x = 4 * site_width
core_sites = round((die_width - 2 * core_x) / site_width)
core_area = rows * row_height * core_sites * site_width
flop_count = 2 * chains
filler_count = math.floor((0.62 * core_area - flop_count * cells[flop]["area"]) / cells[filler]["area"] + 0.5)


def dbu(value):
    return round(value * units)


def write_case(name, moved_pin):
    components = [f"    - ff{index} {flop} + PLACED ( {dbu(core_x + index * 1.35)} {dbu(row_height)} ) N ;"
                  for index in range(flop_count)]
    components += [f"    - inv{index} {filler} + PLACED ( {dbu(core_x + index * 0.162)} {dbu(2 * row_height)} ) FS ;"
                   for index in range(filler_count)]
    components += [f"    - tap{row} {tap} + FIXED ( {dbu(core_x)} {dbu((row + 1) * row_height)} ) N ;" for row in range(rows)]

    # Put the signal pins on the east edge on M4, and supply pins on M6
    signals = ["clk", "scan_en"] + [f"scan_in[{i}]" for i in range(chains)] + [f"scan_out[{i}]" for i in range(chains)]
    pins = []
    for position, signal in enumerate(signals):
        direction = "OUTPUT" if signal.startswith("scan_out") else "INPUT"
        if signal == moved_pin:
            place = f"( {dbu(die_width / 2)} {dbu(die_height) - 42} ) N"
        else:
            place = f"( {dbu(die_width) - 42} {dbu(0.3 + position * 0.144)} ) N"
        pins.append(f"    - {signal} + NET {signal} + DIRECTION {direction} + USE SIGNAL\n"
                    f"      + PORT\n        + LAYER M4 ( -42 -12 ) ( 42 12 )\n        + FIXED {place} ;")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pins.append(f"    - {supply} + NET {supply} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                    f"      + PORT\n        + LAYER M6 ( -1000 -144 ) ( 1000 144 )\n"
                    f"        + FIXED ( {dbu(die_width / 2)} {dbu(die_height / 2)} ) N ;")

    # Chain two flops each, and take the scan enable to every flop
    nets = [f"    - clk ( PIN clk ) " + " ".join(f"( ff{i} CLK )" for i in range(flop_count)) + " + USE SIGNAL ;",
            f"    - scan_en ( PIN scan_en ) " + " ".join(f"( ff{i} SE )" for i in range(flop_count)) + " + USE SIGNAL ;"]
    for chain in range(chains):
        first, second = 2 * chain, 2 * chain + 1
        nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( ff{first} SI ) + USE SIGNAL ;")
        nets.append(f"    - link{chain} ( ff{first} QN ) ( ff{second} SI ) + USE SIGNAL ;")
        nets.append(f"    - scan_out[{chain}] ( ff{second} QN ) ( PIN scan_out[{chain}] ) + USE SIGNAL ;")

    rows_text = [f"ROW ROW_{row} asap7sc7p5t {dbu(core_x)} {dbu((row + 1) * row_height)} {'N' if row % 2 == 0 else 'FS'} "
                 f"DO {core_sites} BY 1 STEP {dbu(site_width)} 0 ;" for row in range(rows)]
    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cdo_tile ;",
        f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {dbu(die_width)} {dbu(die_height)} ) ;",
        *rows_text,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        f"NETS {len(nets)} ;", *nets, "END NETS",
        "END DESIGN", ""])
    os.makedirs(os.path.join(out_dir, name), exist_ok=True)
    with open(os.path.join(out_dir, name, "tile.def"), "w") as out:
        out.write(text)
    print(f"make_case: wrote {name}/tile.def, {len(components)} cells{', ' + moved_pin + ' on the north edge' if moved_pin else ''}")


# Write the good case and the bad one, whose scan_out[3] pin is moved to the north edge
write_case("good", None)
write_case("bad", "scan_out[3]")
