#!/usr/bin/env python3
# Generated layouts for the spare cell check

import os
import sys

out_dir = sys.argv[1]
units = 1000
row_height = 0.27
site_width = 0.054
note = "# Written by tests/cases/spare_cells_bad/make_case.py for the spare cell check"

# Spare kinds with their cell, width in um and inputs
kinds = [
    ("inv", "INVx1", 0.162, ["A"]),
    ("buf", "BUFx2", 0.27, ["A"]),
    ("nand2", "NAND2x1", 0.324, ["A", "B"]),
    ("nor2", "NOR2x1", 0.324, ["A", "B"]),
    ("aoi22", "AOI22x1", 0.54, ["A1", "A2", "B1", "B2"]),
    ("oai22", "OAI22x1", 0.54, ["A1", "A2", "B1", "B2"]),
    ("xor2", "XOR2x1", 0.648, ["A", "B"]),
    ("mux", "AO22x1", 0.486, ["A1", "A2", "B1", "B2"]),
    ("flop", "DFFHQNx1", 1.08, ["CLK", "D"]),
    ("tielo", "TIELOx1", 0.162, []),
    ("tiehi", "TIEHIx1", 0.162, []),
]
high_kinds = ("nor2", "aoi22", "oai22")


class Layout:
    def __init__(self, design, die):
        self.design = design
        self.die = die
        self.rows = 0
        self.components = {}
        self.nets = {}
        self.ports = []

    def place(self, name, cell, x, y, status="FIXED"):
        row = round(y / row_height)
        self.components[name] = [cell, x, y, "N" if row % 2 == 0 else "FS", status]

    def add_group(self, index, x, y):
        group = f"spare_{index:02d}"
        self.nets[f"{group}_low"] = [(f"{group}_tielo", "L")]
        self.nets[f"{group}_high"] = [(f"{group}_tiehi", "H")]
        for kind, cell, width, inputs in kinds:
            name = f"{group}_{kind}"
            self.place(name, f"{cell}_ASAP7_75t_R", x, y)
            tie = "high" if kind in high_kinds else "low"
            self.nets[f"{group}_{tie}"] += [(name, pin) for pin in inputs]
            x += width

    def move_pin(self, inst, pin, net):
        for connections in self.nets.values():
            if (inst, pin) in connections:
                connections.remove((inst, pin))
        if net:
            self.nets.setdefault(net, []).append((inst, pin))

    def remove(self, inst):
        del self.components[inst]
        for connections in self.nets.values():
            connections[:] = [(name, pin) for name, pin in connections if name != inst]

    def text(self):
        width, height = (round(value * units) for value in self.die)
        rows = [f"ROW row_{index} asap7sc7p5t 0 {round(index * row_height * units)} {'N' if index % 2 == 0 else 'FS'}"
                f" DO {round(self.die[0] / site_width)} BY 1 STEP {round(site_width * units)} 0 ;"
                for index in range(self.rows)]
        components = [f"    - {name} {cell} + {status} ( {round(x * units)} {round(y * units)} ) {orient} ;"
                      for name, (cell, x, y, orient, status) in self.components.items()]
        pin_nets = {pin: net for net, connections in self.nets.items() for inst, pin in connections if inst == "PIN"}
        pins = []
        for index, (pin, direction) in enumerate(self.ports):
            x = 35 if direction == "INPUT" else width - 35
            pins.append(f"    - {pin} + NET {pin_nets[pin]} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n"
                        f"        + LAYER M4 ( -35 -16 ) ( 35 16 )\n        + FIXED ( {x} {300 + 270 * index} ) N ;")
        nets = [f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " + USE SIGNAL ;"
                for net, connections in self.nets.items() if connections]
        return "\n".join([
            note, "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;",
            f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", *rows,
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
            f"PINS {len(pins)} ;", *pins, "END PINS",
            f"NETS {len(nets)} ;", *nets, "END NETS",
            "END DESIGN", ""])


def write(name, file_name, text, summary):
    os.makedirs(os.path.join(out_dir, name), exist_ok=True)
    with open(os.path.join(out_dir, name, file_name), "w") as out:
        out.write(text)
    print(f"make_case: wrote {name}/{file_name}, {summary}")


# Lay out the good tile
# spare_00 sits in the south-west sixth of the core and spare_01 in the north-east one, each in one row. A scan
# flop, three gates with one cell of each flavour, a tap, a fill and a decap make up the rest.
def tile():
    layout = Layout("cdo_tile", (21.6, 4.32))
    layout.rows = 16
    layout.add_group(0, 1.08, 0.27)
    layout.add_group(1, 15.12, 3.24)
    layout.place("inv0", "INVx1_ASAP7_75t_L", 8.1, 2.16, "PLACED")
    layout.place("nand0", "NAND2xp33_ASAP7_75t_R", 10.8, 1.08, "PLACED")
    layout.place("f0", "SDFHx1_ASAP7_75t_R", 19.44, 0.27, "PLACED")
    layout.place("buf0", "BUFx2_ASAP7_75t_SL", 0.54, 4.05, "PLACED")
    layout.place("tap0", "TAPCELL_ASAP7_75t_R", 0.0, 0.0)
    layout.place("fill0", "FILLER_ASAP7_75t_R", 0.108, 0.0, "PLACED")
    layout.place("decap0", "DECAPx2_ASAP7_75t_R", 0.216, 0.0, "PLACED")
    layout.ports = [("clk", "INPUT"), ("din", "INPUT"), ("scan_in", "INPUT"), ("scan_en", "INPUT"),
                    ("dout", "OUTPUT"), ("scan_out", "OUTPUT")]
    layout.nets.update({
        "clk": [("PIN", "clk"), ("f0", "CLK")],
        "din": [("PIN", "din"), ("inv0", "A"), ("nand0", "B")],
        "inv_out": [("inv0", "Y"), ("nand0", "A")],
        "nand_out": [("nand0", "Y"), ("f0", "D")],
        "scan_in": [("PIN", "scan_in"), ("f0", "SI")],
        "scan_en": [("PIN", "scan_en"), ("f0", "SE")],
        "q0": [("f0", "QN"), ("buf0", "A"), ("PIN", "scan_out")],
        "dout": [("buf0", "Y"), ("PIN", "dout")],
    })
    return layout


# Spoil a copy of the good tile, one fault a case
def missing_kind(layout):
    layout.remove("spare_01_xor2")


def unknown_kind(layout):
    layout.place("spare_00_and2", "AND2x2_ASAP7_75t_R", 6.48, 0.27)
    layout.nets["spare_00_low"] += [("spare_00_and2", "A"), ("spare_00_and2", "B")]


def wrong_master(layout):
    layout.components["spare_01_buf"][0] = "BUFx2_ASAP7_75t_L"


def not_fixed(layout):
    layout.components["spare_00_flop"][4] = "PLACED"


def output_net(layout):
    layout.move_pin("nand0", "Y", None)
    layout.move_pin("spare_00_nand2", "Y", "nand_out")


def foreign_tie(layout):
    layout.move_pin("spare_01_inv", "A", "spare_00_low")


def wrong_polarity(layout):
    layout.move_pin("spare_00_nor2", "B", "spare_00_low")


def tie_output(layout):
    layout.move_pin("spare_01_tiehi", "H", None)


def tie_load(layout):
    layout.move_pin("nand0", "B", "spare_00_high")


def scan_flop(layout):
    layout.move_pin("spare_00_flop", "D", "q0")
    layout.move_pin("PIN", "scan_out", "scan_out")
    layout.move_pin("spare_00_flop", "QN", "scan_out")


def no_spares(layout):
    for name in [name for name in layout.components if name.startswith("spare_")]:
        layout.remove(name)
    for net in [net for net in layout.nets if net.startswith("spare_")]:
        del layout.nets[net]


faults = {
    "missing_kind": (missing_kind, "spare_01 without its xor2"),
    "unknown_kind": (unknown_kind, "an AND2 named spare_00_and2"),
    "wrong_master": (wrong_master, "spare_01_buf in LVT"),
    "not_fixed": (not_fixed, "spare_00_flop only PLACED"),
    "output_net": (output_net, "spare_00_nand2 driving nand_out in place of nand0"),
    "foreign_tie": (foreign_tie, "spare_01_inv tied to spare_00_low"),
    "wrong_polarity": (wrong_polarity, "spare_00_nor2/B tied low"),
    "tie_output": (tie_output, "spare_01_tiehi with its output open"),
    "tie_load": (tie_load, "nand0/B on spare_00_high"),
    "scan_flop": (scan_flop, "spare_00_flop stitched between f0 and scan_out"),
    "no_spares": (no_spares, "no spare cells"),
}


# Lay out the good top
# Four tile macros stand in two columns about a spine, and spare_00, spare_01 and spare_02 sit in the south
# strip, the spine and the north strip.
def top():
    layout = Layout("cdo_top", (25.92, 18.36))
    for index, (x, y, orient) in enumerate([(1.08, 4.32, "N"), (16.2, 4.32, "FN"), (1.08, 9.72, "N"), (16.2, 9.72, "FN")]):
        layout.components[f"u_tile_{index}"] = ["cdo_tile", x, y, orient, "FIXED"]
    layout.add_group(0, 2.16, 1.08)
    layout.add_group(1, 10.8, 6.48)
    layout.add_group(2, 2.16, 15.12)
    layout.place("f0", "DFFHQNx1_ASAP7_75t_R", 20.52, 1.08, "PLACED")
    layout.place("inv0", "INVx1_ASAP7_75t_R", 12.96, 12.96, "PLACED")
    layout.place("buf0", "BUFx2_ASAP7_75t_R", 21.6, 16.2, "PLACED")
    layout.ports = [("clk", "INPUT"), ("din", "INPUT"), ("dout", "OUTPUT")]
    layout.nets.update({
        "clk": [("PIN", "clk"), ("f0", "CLK")] + [(f"u_tile_{index}", "clk") for index in range(4)],
        "din": [("PIN", "din"), ("f0", "D")],
        "q0": [("f0", "QN"), ("inv0", "A")],
        "inv_out": [("inv0", "Y"), ("buf0", "A")],
        "dout": [("buf0", "Y"), ("PIN", "dout")],
    })
    return layout


# Write a tile abstract and a typical view without leakage, as the top's views of the tile are
tile_lef = "\n".join([
    note, "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
    "MACRO cdo_tile", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  SIZE 8.64 BY 4.32 ;", "  SYMMETRY X Y ;",
    "  PIN clk", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER M4 ;",
    "        RECT 8.5 2.14 8.64 2.18 ;", "    END", "  END clk", "END cdo_tile", "END LIBRARY", ""])
tile_liberty = "\n".join([
    "/* Written by tests/cases/spare_cells_bad/make_case.py for the spare cell check */",
    "library (cdo_tile_TT) {", "  delay_model : table_lookup ;", '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;',
    '  current_unit : "1mA" ;', "  capacitive_load_unit (1, ff) ;", '  leakage_power_unit : "1pW" ;',
    "  nom_process : 1 ;", "  nom_voltage : 0.7 ;", "  nom_temperature : 25 ;",
    "  cell (cdo_tile) {", "    area : 37.3248 ;", "    pin (clk) {", "      direction : input ;",
    "      capacitance : 1.0 ;", "    }", "  }", "}", ""])

# Write the good layouts, each fault, a cut-off copy of the good tile and the top's tile views
good = tile().text()
write("good_tile", "tile.def", good, "two groups in the south-west and north-east")
for name, (fault, summary) in faults.items():
    layout = tile()
    fault(layout)
    write(name, "tile.def", layout.text(), summary)
write("truncated", "tile.def", good[:good.index("- spare_00_low (")], "cut off inside NETS")
write("good_top", "top.def", top().text(), "three groups in the south strip, the spine and the north strip")
write("build/cdo_tile/views", "cdo_tile.lef", tile_lef, "the tile abstract")
write("build/cdo_tile/views", "cdo_tile_TT.lib", tile_liberty, "the tile's typical view")
