#!/usr/bin/env python3
# Top outline, tile array and pin check

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (LAYER_ORDER, Checks, check_layer_settings, check_wire_layers, def_sections, def_statements,
                             off_edge, read_lef_cells, read_pins, read_tcl_variables, split_pins)

# The outline is a 1:2 rectangle, held within the rounding of its sides to rows and sites.
TARGETS = {
    "height_per_width": 2.0,
    "outline_band": 0.005,
    "columns": 2,
    "rows": 8,
    "max_channel_um": 10.0,
    "centre_band_um": 1.0,
    "top_routing_layer": "M7",
}
# DEF writes R0 as N and MY as FN
COLUMN_ORIENT = ["N", "FN"]
PIN_SIDES = [("link_", "south"), ("res_", "north"), ("vec_", "west"), ("reg_", "west"), ("scan_", "west"),
             ("clk", "west"), ("rst_n", "west")]
TILE_NAME = re.compile(r"^g_tile\[(\d+)\]\.u_tile$")

checks = Checks("check_top_floorplan")
report = checks.report


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_placements(section, units):
    placements = {}
    for statement in def_statements(section):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place is None:
            raise ValueError(f"component {words[1]} is not placed")
        name = words[1].replace("\\", "")
        placements[name] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
    return placements


def box_of(x, y, orient, size):
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(name):
    for prefix, side in PIN_SIDES:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return side
    return None


def check_outline(die):
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = height / width
    band = TARGETS["outline_band"]
    report(abs(ratio / TARGETS["height_per_width"] - 1) <= band,
           f"die {width:.3f} x {height:.3f} um, 1:{ratio:.3f} (target 1:{TARGETS['height_per_width']:.0f} within {band:.1%})")


def check_tiles(die, placements, block_sizes):
    tiles = {}
    others = []
    for name, (master, x, y, orient) in placements.items():
        if master not in block_sizes:
            continue
        found = TILE_NAME.match(name)
        if found:
            tiles[int(found.group(1))] = (name, box_of(x, y, orient, block_sizes[master]), orient)
        else:
            others.append(name)
    columns, rows = TARGETS["columns"], TARGETS["rows"]
    report(sorted(tiles) == list(range(columns * rows)) and not others,
           f"{len(tiles)} tiles g_tile[0..{columns * rows - 1}] and no other block ({others[:3]})")
    if sorted(tiles) != list(range(columns * rows)):
        return None

    # Check the tiles inside the die and apart
    outside = [name for name, box, _ in tiles.values() if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    report(not outside, f"every tile inside the die ({len(outside)} outside: {outside[:3]})")
    boxes = [(name, box) for name, box, _ in tiles.values()]
    clashes = [(a, b) for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:] if overlap(box_a, box_b)]
    report(not clashes, f"no two tiles overlap ({len(clashes)} pairs: {clashes[:2]})")

    # Check two columns of eight, tile k in column k div 8 and row k mod 8 from the south
    column_boxes = []
    for column in range(columns):
        members = [tiles[column * rows + row] for row in range(rows)]
        lefts = {round(box[0], 3) for _, box, _ in members}
        orients = {orient for _, _, orient in members}
        expected = COLUMN_ORIENT[column]
        label = "left" if column == 0 else "right"
        report(len(lefts) == 1, f"{label} column lined up at x = {sorted(lefts)} um")
        report(orients == {expected}, f"{label} column orientation {sorted(orients)} (target {expected}, "
                                      f"{'R0' if expected == 'N' else 'MY'})")
        bottoms = [box[1] for _, box, _ in members]
        report(bottoms == sorted(bottoms), f"{label} column numbered from the south")
        gaps = [upper[1][1] - lower[1][3] for lower, upper in zip(members, members[1:])]
        report(all(0 <= gap <= TARGETS["max_channel_um"] for gap in gaps),
               f"{label} column channels {min(gaps):.3f} to {max(gaps):.3f} um (at most {TARGETS['max_channel_um']:.0f} um)")
        column_boxes.append((min(box[0] for _, box, _ in members), min(box[1] for _, box, _ in members),
                             max(box[2] for _, box, _ in members), max(box[3] for _, box, _ in members)))
    paired = [row for row in range(rows) if abs(tiles[row][1][1] - tiles[rows + row][1][1]) > 1e-6]
    report(not paired, f"each row's two tiles side by side ({len(paired)} rows apart: {paired[:3]})")

    # Check the spine between the columns and in the middle of the die
    spine = column_boxes[1][0] - column_boxes[0][2]
    centre = (column_boxes[0][2] + column_boxes[1][0]) / 2
    off = centre - (die[0] + die[2]) / 2
    report(spine > 0 and abs(off) <= TARGETS["centre_band_um"],
           f"spine {spine:.3f} um wide, its centre {off:+.3f} um from the die's (within {TARGETS['centre_band_um']:.0f} um)")
    return column_boxes


def check_cells(placements, cell_sizes, block_sizes, column_boxes):
    stray = []
    for name, (master, x, y, orient) in placements.items():
        if master in block_sizes:
            continue
        if master not in cell_sizes:
            raise ValueError(f"{name} is a {master}, which no LEF defines")
        box = box_of(x, y, orient, cell_sizes[master])
        if any(overlap(box, column) for column in column_boxes):
            stray.append(name)
    report(not stray, f"no cell over a tile column or in a channel ({len(stray)} found: {stray[:3]})")


def check_pins(die, pins, top_layer):
    signal_pins, _ = split_pins(pins)
    sides = {}
    for pin in signal_pins:
        sides.setdefault(side_of(pin["name"]), []).append(pin)
    report(None not in sides, f"every signal pin has a side ({[pin['name'] for pin in sides.get(None, [])][:3]})")
    for prefix, side in PIN_SIDES:
        group = [pin for pin in signal_pins if side_of(pin["name"]) == side and
                 (pin["name"] == prefix or (prefix.endswith("_") and pin["name"].startswith(prefix)))]
        astray = off_edge(group, die, side)
        report(group and not astray, f"{len(group)} {prefix}{'*' if prefix.endswith('_') else ''} pins on the {side} edge "
                                     f"({len(astray)} elsewhere: {astray[:3]})")
    high = sorted({pin["layer"] for pin in signal_pins if pin["layer"] not in LAYER_ORDER[:LAYER_ORDER.index(top_layer) + 1]}, key=str)
    report(not high, f"signal pins on {top_layer} or below ({high})")


def check_all(args):
    platform = read_tcl_variables("flow/platform.tcl", ["cell_lefs"])
    settings = read_tcl_variables(args.settings, ["signal_layers", "clock_layers", "block_lefs"])
    cell_lefs = platform["cell_lefs"].split()
    block_lefs = settings["block_lefs"].split()
    cell_sizes = read_lef_sizes(cell_lefs)
    block_classes = read_lef_cells(block_lefs)
    block_sizes = {name: size for name, size in read_lef_sizes(block_lefs).items()
                   if block_classes[name]["class"].startswith("BLOCK")}
    if not block_sizes:
        raise ValueError(f"no block in {block_lefs}")
    print(f"check_top_floorplan: placed design {args.placed}")
    units, die_dbu, _, sections = def_sections(args.placed)
    die = [value / units for value in die_dbu]
    placements = read_placements(sections["COMPONENTS"], units)
    pins = read_pins(sections["PINS"])
    pins = [dict(pin, box=tuple(value / units for value in pin["box"]) if pin["box"] else None) for pin in pins]
    check_outline(die)
    column_boxes = check_tiles(die, placements, block_sizes)
    if column_boxes:
        check_cells(placements, cell_sizes, block_sizes, column_boxes)
    check_pins(die, pins, TARGETS["top_routing_layer"])
    check_layer_settings(report, settings, TARGETS["top_routing_layer"])
    check_wire_layers(report, sections["NETS"], TARGETS["top_routing_layer"])


if __name__ == "__main__":
    checks.run(check_all, "settings", "placed")
