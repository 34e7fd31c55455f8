#!/usr/bin/env python3
# Small layouts for the GDS layer comparison

import os
import sys

import klayout.db as kdb

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)
units = 4000
site = 216
row = 1080

WELL = (1, 0)
FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
LISD = (17, 0)
V0 = (18, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
M2 = (20, 0)
M2_LABEL = (20, 2)
V1 = (21, 0)
V2 = (25, 0)
M3 = (30, 0)
BOUNDARY = (100, 0)


def box(x1, y1, x2, y2):
    return kdb.Box(x1, y1, x2, y2)


def placed(x, y, mirror=False):
    return kdb.Trans(kdb.Trans.M0 if mirror else kdb.Trans.R0, kdb.Vector(x, y))


class Case:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 1 / units
        self.layers = {}

    def layer(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(*key)
        return self.layers[key]

    def shapes(self, cell, key):
        return cell.shapes(self.layer(key))

    def property_id(self, value):
        return self.layout.properties_id([[1, value]])

    def standard_cell(self, name, width, gates):
        cell = self.layout.create_cell(name)
        self.shapes(cell, BOUNDARY).insert(box(0, 0, width, row))
        self.shapes(cell, WELL).insert(box(0, row // 2, width, row))
        for fin in range(4):
            self.shapes(cell, FIN).insert(box(0, 100 + fin * 216, width, 128 + fin * 216))
        self.shapes(cell, ACTIVE).insert(box(40, 150, width - 40, 930))
        for gate in range(gates):
            x = site * (gate + 1)
            self.shapes(cell, GATE).insert(box(x - 32, 0, x + 32, row))
            self.shapes(cell, LISD).insert(box(x + 76, 200, x + 140, 880))
            self.shapes(cell, V0).insert(box(x + 92, 480, x + 124, 512))
        self.shapes(cell, M1).insert(box(0, -36, width, 36))
        self.shapes(cell, M1).insert(box(0, row - 36, width, row + 36))
        self.shapes(cell, M1_PIN).insert(box(site - 36, 300, site + 36, 780))
        return cell

    def via_cell(self, name, bottom, cut, top):
        cell = self.layout.create_cell(name)
        self.shapes(cell, bottom).insert(box(-36, -52, 36, 52))
        self.shapes(cell, cut).insert(box(-36, -36, 36, 36))
        self.shapes(cell, top).insert(box(-52, -36, 52, 36))
        return cell

    def place(self, parent, cell, trans, name=None):
        instance = kdb.CellInstArray(cell.cell_index(), trans)
        if name:
            return parent.insert(instance, self.property_id(name))
        return parent.insert(instance)


def build(variant):
    case = Case()
    inverter = case.standard_cell("INVx1_ASAP7_75t_R", 3 * site, 1)
    nand = case.standard_cell("NAND2xp33_ASAP7_75t_R", 5 * site, 2)
    tap = case.standard_cell("TAPCELL_ASAP7_75t_R", 2 * site, 0)
    via12 = case.via_cell("VIA_VIA12", M1, V1, M2)
    via23 = case.via_cell("VIA_VIA23", M2, V2, M3)

    # Build a small block with its own wiring
    tile = case.layout.create_cell("cdo_tile")
    case.place(tile, tap, placed(0, 0), "tap_0")
    case.place(tile, inverter, placed(2 * site, 0), "u_tile_inv")
    case.place(tile, nand, placed(5 * site, 0), "u_tile_nand")
    case.place(tile, via12, placed(3 * site, 540))
    case.place(tile, via12, placed(6 * site, 540))
    case.shapes(tile, M2).insert(box(3 * site - 52, 504, 6 * site + 52, 576))
    case.shapes(tile, BOUNDARY).insert(box(0, 0, 10 * site, 2 * row))

    # Place the cells and blocks in the top
    top = case.layout.create_cell("cdo_top")
    nand_x = 14 * site + (site if variant == "bad" else 0)
    case.place(top, tap, placed(0, 0), "tap_top_0")
    case.place(top, inverter, placed(4 * site, 0), "u_inv")
    case.place(top, nand, placed(nand_x, 0), "u_nand")
    case.place(top, inverter, placed(4 * site, 2 * row, mirror=True), "u_inv_mirrored")
    case.place(top, tile, placed(0, 4 * row), "tile_0")
    tiles = kdb.CellInstArray(tile.cell_index(), placed(12 * site, 4 * row), kdb.Vector(12 * site, 0),
                              kdb.Vector(0, 3 * row), 2, 1)
    top.insert(tiles)

    # Draw the top wiring
    # The good copy draws one via of the base as plain shapes, which must not count as a change.
    for x in (5 * site, 15 * site):
        case.place(top, via12, placed(x, 540))
    via23_points = [(5 * site, 1620), (15 * site, 1620)]
    if variant == "base":
        for x, y in via23_points:
            case.place(top, via23, placed(x, y))
    else:
        case.place(top, via23, placed(*via23_points[0]))
        x, y = via23_points[1]
        case.shapes(top, M2).insert(box(x - 36, y - 52, x + 36, y + 52))
        case.shapes(top, V2).insert(box(x - 36, y - 36, x + 36, y + 36))
        case.shapes(top, M3).insert(box(x - 52, y - 36, x + 52, y + 36))

    rail_net = "VDD" if variant == "base" else "VDD_TOP"
    rail_y = 2 * row if variant != "bad" else 2 * row + 8
    case.shapes(top, M1).insert(box(0, rail_y - 36, 20 * site, rail_y + 36), case.property_id(rail_net))
    case.shapes(top, M1).insert(box(0, -36, 20 * site, 36), case.property_id("VSS"))

    case.shapes(top, V1).insert(box(5 * site - 36, 1584, 5 * site + 36, 1656))

    # Land a new via on the ground rail
    # Its M1 pad lies inside the rail, so the M1 mask stays although M1 gains a shape.
    if variant != "base":
        pad_x = 8 * site
        case.shapes(top, M1).insert(box(pad_x - 30, -30, pad_x + 30, 30))
        case.shapes(top, V1).insert(box(pad_x - 18, -18, pad_x + 18, 18))
        case.shapes(top, M2).insert(box(pad_x - 36, -36, pad_x + 36, 36))
    if variant != "base":
        case.shapes(top, V1).insert(box(15 * site - 36, 1584, 15 * site + 36, 1656))

    route_end = 15 * site if variant == "base" else 17 * site
    case.shapes(top, M2).insert(kdb.Path([kdb.Point(5 * site, 540), kdb.Point(route_end, 540)], 72),
                                case.property_id("net_a"))
    if variant == "base":
        case.shapes(top, M2).insert(box(5 * site - 52, 1584, 5 * site + 52, 1656))
    else:
        case.shapes(top, M2).insert(kdb.Polygon([kdb.Point(5 * site + 52, 1656), kdb.Point(5 * site + 52, 1584),
                                                 kdb.Point(5 * site - 52, 1584), kdb.Point(5 * site - 52, 1656)]))
    case.shapes(top, M2_LABEL).insert(kdb.Text("net_a", placed(5 * site, 540)))

    m3_x = 5 * site if variant == "base" else 6 * site
    case.shapes(top, M3).insert(box(m3_x - 36, 1584, m3_x + 36, 3 * row))
    case.shapes(top, M3).insert(box(15 * site - 36, 1584, 15 * site + 36, 3 * row))

    path = os.path.join(out_dir, f"{variant}.gds")
    case.layout.write(path)
    print(f"make_case: wrote {path}")


for variant in ("base", "good", "bad"):
    build(variant)
