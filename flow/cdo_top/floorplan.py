# Top floorplan

import fnmatch
import json
import math
import os
import re
import sys

from openroad import Design, Tech

netlist_path, tcl_path = sys.argv[1:3]
held_only = sys.argv[3:] == ["--held-only"]
level = "cdo_top"

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


def tcl_list(name):
    return tcl(f"set {name}").split()


def tcl_float(name):
    return float(tcl(f"set {name}"))


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


# Load the kit, the tile abstract and the settings
# A level that takes this level's die may hold more units. Its settings come from FLOORPLAN_LEVEL.
tcl("source flow/platform.tcl")
tcl("set block_lefs {}")
tcl(f"source flow/{os.environ.get('FLOORPLAN_LEVEL', level)}/settings.tcl")
tech.readLef(tcl("set tech_lef"))
for lef in tcl_list("cell_lefs") + tcl_list("block_lefs"):
    tech.readLef(lef)
design.readVerilog(netlist_path)
design.link(level)
block = design.getBlock()
db = tech.getDB()
db_tech = db.getTech()
dbu = db_tech.getDbUnitsPerMicron()
print(f"floorplan: {level} from {netlist_path}")

# Find the tiles
tiles = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        found = re.search(r"g_tile\\?\[(\d+)\\?\]", inst.getName())
        if not found:
            sys.exit(f"floorplan: block {inst.getName()} is no g_tile instance")
        tiles[int(found.group(1))] = inst
tile = next(iter(tiles.values())).getMaster()
tile_width = tile.getWidth() / dbu
tile_height = tile.getHeight() / dbu
columns = 2
rows = len(tiles) // columns
if sorted(tiles) != list(range(columns * rows)):
    sys.exit(f"floorplan: tile indices {sorted(tiles)} do not fill two columns")
print(f"floorplan: {len(tiles)} tiles of {tile_width:.3f} x {tile_height:.3f} um in {columns} columns of {rows}")

# Tile pins by bus
tile_buses = {}
for mterm in tile.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    base = mterm.getName().split("[")[0]
    bus = tile_buses.setdefault(base, {"direction": mterm.getIoType(), "width": 0})
    bus["width"] += 1

# Count the signals crossing the spine above the south tile row
# Each tile above that row has its own lane and drain select. The broadcast, beat control, drain slot and scan
# enable are shared, the drain outputs merge into one bus, and each column chain passes every row and returns.
own_buses = ("lane_data", "drain_sel")
own = sum(tile_buses[name]["width"] for name in own_buses)
shared = sum(bus["width"] for name, bus in tile_buses.items()
             if bus["direction"] == "INPUT" and name not in own_buses + ("clk", "scan_in"))
drain = tile_buses["drain_data"]["width"]
chain_passes = 2 * columns * tile_buses["scan_in"]["width"]
spine_signals = (rows - 1) * columns * own + shared + drain + chain_passes
print(f"floorplan: {spine_signals} signals cross the spine above the south row "
      f"({(rows - 1) * columns * own} lane and select, {shared} shared, {drain} drain, {chain_passes} scan)")

# Read the kit's global routing adjustment
kit_fastroute = open(tcl("set platform_dir") + "/fastroute.tcl").read()
adjustment = float(re.search(r"set_global_routing_layer_adjustment\s+\S+\s+([\d.]+)", kit_fastroute).group(1))


def tracks_per_um(name):
    return dbu / db_tech.findLayer(name).getPitch() * (1 - adjustment)


# Size the spine from its usable vertical tracks
site = None
for lib in db.getLibs():
    site = site or lib.findSite(tcl("set site_name"))
row_height = site.getHeight() / dbu
site_width = site.getWidth() / dbu
spine_layers = tcl_list("spine_layers")
spine_density = sum(tracks_per_um(name) * float(share) for name, share in zip(spine_layers[0::2], spine_layers[1::2]))

route_width = spine_signals / spine_density * tcl_float("spine_margin")
print(f"floorplan: {spine_density:.1f} usable tracks per um, {route_width:.2f} um of spine for routes")

# Row halo around the tiles
halo_x, halo_y = (float(value) for value in tcl_list("tap_halo"))

# Size the channels from the turns into the M7 bands
# Routes that spill from the spine into the free M7 band over each column turn on the channel layers
# between tile rows, and the rows of every channel share those turns.
band = tcl_float("free_band")
band_tracks = band * tracks_per_um("M7")
turns = columns * band_tracks / (rows - 1)
channel_density = sum(tracks_per_um(name) for name in tcl_list("channel_layers"))
channel = turns / channel_density

# Put the tile origins on the tile pins' track grid
# Tile pins on M4 and M6 must land on the top's tracks, so every tile origin sits on both pitches.
pin_pitches = [db_tech.findLayer(name).getPitch() for name in ("M4", "M6")]
pin_grid = math.lcm(*pin_pitches) / dbu
tile_pitch = snap_up(tile_height + channel, pin_grid)
channel = tile_pitch - tile_height
print(f"floorplan: {turns:.0f} turns a channel, channel {channel:.3f} um")
if channel > 10.0:
    sys.exit(f"floorplan: channels of {channel:.2f} um are wider than 10 um")
if channel > 2 * halo_y:
    sys.exit(f"floorplan: the tap halo of {halo_y} um leaves rows in channels of {channel:.2f} um")

# Name each cell's unit
# Synthesis keeps the unit in the names of registers and a few cells only. A cell without one joins a strip's
# unit when every load that it drives is in that strip, so a unit's input logic goes with its registers.
def unit_of(inst):
    return re.split(r"[./]", inst.getName().lstrip("\\"), maxsplit=1)[0]


def grow_cones(members):
    unnamed = [inst for inst in block.getInsts()
               if not inst.getMaster().isBlock() and re.fullmatch(r"_\d+_", unit_of(inst))]
    changed = True
    while changed:
        changed = False
        for inst in unnamed:
            if inst.getName() in members:
                continue
            strips = set()
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.isOutputSignal() and net is not None:
                    if net.getBTerms():
                        strips.add("port")
                    strips.update(members.get(load.getInst().getName()) for load in net.getITerms()
                                  if load.isInputSignal() and load.getInst() != inst)
            if len(strips) == 1 and None not in strips and "port" not in strips:
                members[inst.getName()] = strips.pop()
                changed = True
    return members


def unit_strips(names):
    patterns = tcl_list(names)
    return {inst.getName(): patterns[index + 1] for inst in block.getInsts() for index in range(0, len(patterns), 2)
            if not inst.getMaster().isBlock() and fnmatch.fnmatch(unit_of(inst), patterns[index])}


strip_of = grow_cones(unit_strips("strip_units"))
held_of = grow_cones(unit_strips("held_units"))


# Write the held cells of each strip for floorplan_post.tcl
# A grade that takes another grade's floorplan script needs only these, from its own netlist.
def write_held_cells():
    with open(os.path.join(os.path.dirname(tcl_path), "held_cells.tcl"), "w") as out:
        out.write("# Held cells of each strip, written by flow/cdo_top/floorplan.py\n")
        for strip in ("south", "north"):
            names = sorted(name for name, value in held_of.items() if value == strip)
            out.write(f"set held_cells({strip}) {{\n" + "".join(f"    {{{name}}}\n" for name in names) + "}\n")


if held_only:
    write_held_cells()
    print("floorplan: held cells: " + ", ".join(
        f"{strip} {sum(1 for value in held_of.values() if value == strip)} cells" for strip in ("south", "north")))
    sys.exit(0)

# Sum the cell area of each region
# Every flop counts at its scan flop's area, since the swap comes after the floorplan.
twin_of = dict(zip(tcl_list("scan_twin")[0::2], tcl_list("scan_twin")[1::2]))
region_area = {"south": 0.0, "north": 0.0, "spine": 0.0}
cell_area = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    kind, _, flavor = master.getName().partition("_")
    if kind in twin_of:
        master = db.findMaster(f"{twin_of[kind]}_{flavor}")
    area = master.getWidth() * master.getHeight() / dbu**2
    region_area[strip_of.get(inst.getName(), "spine")] += area
    cell_area[inst.getName()] = area
print("floorplan: cell area with scan flops: " + ", ".join(f"{name} {area:.0f} um2" for name, area in region_area.items()))

# Widen the spine for the logic that the placer keeps there
# Only the held units stay in their strips. The rest settles along the spine, near the tiles' pins, so its
# area at the placement density is added to the width for routes.
def held_area(strips):
    return sum(cell_area[name] for name, strip in held_of.items() if strip in strips)


print("floorplan: held cells: " + ", ".join(
    f"{strip} {sum(1 for value in held_of.values() if value == strip)} cells, {held_area((strip,)):.0f} um2"
    for strip in ("south", "north")))
free_area = sum(region_area.values()) - held_area(("south", "north"))
logic_width = free_area / (rows * tile_pitch * tcl_float("place_density"))
spine_width = snap_up(route_width + logic_width, 2 * site_width)
print(f"floorplan: {free_area:.0f} um2 of free logic, {logic_width:.2f} um of spine for it, spine {spine_width:.3f} um")

# Sort the ports by edge
link_prefix = tcl("set link_prefix")
result_prefix = tcl("set result_prefix")
west_first = tcl_list("west_first_pins")
ports = [bterm.getName() for bterm in block.getBTerms()]
south_ports = [name for name in ports if name.startswith(link_prefix)]
north_ports = [name for name in ports if name.startswith(result_prefix)]
west_ports = [name for name in ports if name not in south_ports and name not in north_ports]


def port_key(name):
    base, _, index = name.partition("[")
    return base, int(index.rstrip("]") or 0)


west_ports = [name for name in west_first if name in west_ports] + sorted(
    (name for name in west_ports if name not in west_first), key=port_key)


def slots_per_um(layer_names):
    step = int(tcl("set pin_track_step"))
    return sum(dbu / (db_tech.findLayer(name).getPitch() * step) for name in layer_names)


# Size the strips
# The south strip holds its units and also spans the west pins, which must stay below the tile columns.
margin = tcl_float("core_margin")
core_width = columns * tile_width + spine_width
utilization = tcl_float("strip_utilization")
clearance = tcl_float("corner_clearance")
west_span = clearance + len(west_ports) / slots_per_um(tcl_list("west_pin_layers"))
south_height = snap_up(max(region_area["south"] / (core_width * utilization), west_span - margin), row_height)
north_height = snap_up(region_area["north"] / (core_width * utilization), row_height)
print(f"floorplan: south strip {south_height:.2f} um (west pins {west_span:.2f} um), north strip at least {north_height:.2f} um")

# Stack the strips and tile rows
first_row = snap_up(margin + south_height + halo_y, pin_grid)
array_top = first_row + (rows - 1) * tile_pitch + tile_height
stacked_height = margin + snap_up(array_top + halo_y + north_height - margin, row_height) + margin

# Make the outline 1:2
# The north strip takes the height that the outline leaves above the tile array. If the stack is taller than
# twice the width, the spine widens instead.
if stacked_height > 2 * (core_width + 2 * margin):
    spine_width = snap_up(stacked_height / 2 - 2 * margin - columns * tile_width, 2 * site_width)
    core_width = columns * tile_width + spine_width
    print(f"floorplan: spine widened to {spine_width:.3f} um for a 1:2 outline")
die_width = core_width + 2 * margin
core_top = margin + math.floor(round((2 * die_width - 2 * margin) / row_height, 6)) * row_height
die_height = core_top + margin
north_height = core_top - array_top - halo_y
print(f"floorplan: north strip {north_height:.2f} um, die {die_width:.3f} x {die_height:.3f} um, "
      f"1:{die_height / die_width:.3f}, {die_width * die_height:.0f} um2")

# Check that every spine row is long enough for taps
spine_row = spine_width - 2 * halo_x
if spine_row < 14.0:
    sys.exit(f"floorplan: spine rows of {spine_row:.2f} um are shorter than 14 um")

# Centre the north hold region on the spine
# Held north units get a region as wide as their area needs at the strip utilization, so that they stay
# near the spine's end and the result pins rather than spreading along the strip.
edge_band = tcl_float("port_buffer_rows") * row_height
north_hold = held_area(("north",)) / ((north_height - edge_band) * utilization)
north_hold = min(core_width, snap_up(north_hold, 2 * site_width))

# Make the rows and tracks here to read the pin tracks
die_box = f"0 0 {die_width:.3f} {die_height:.3f}"
core_box = f"{margin:.3f} {margin:.3f} {die_width - margin:.3f} {core_top:.3f}"
tcl(f"initialize_floorplan -site {site.getName()} -die_area {{{die_box}}} -core_area {{{core_box}}}")
tcl("source $tracks_tcl")


def edge_slots(layer_names, axis):
    step = int(tcl("set pin_track_step"))
    slots = []
    for name in layer_names:
        grid = block.findTrackGrid(db_tech.findLayer(name))
        positions = grid.getGridX() if axis == "x" else grid.getGridY()
        slots += [(position, name) for position in positions[::step]]
    return sorted(slots)


def centred(slots, count, centre):
    nearest = min(range(len(slots)), key=lambda index: abs(slots[index][0] / dbu - centre))
    start = max(0, nearest - count // 2)
    chosen = slots[start:start + count]
    if len(chosen) < count:
        sys.exit(f"floorplan: {count} pins need more slots than the edge has")
    return chosen


# Order the link lanes so that none cross
# The lanes of the south rows leave the spine first, so they lie outermost and the handshake sits in the middle.
spine_centre = margin + tile_width + spine_width / 2
lane_width = tile_buses["lane_data"]["width"]


def lane(index, reverse=False):
    bits = [f"{link_prefix}data[{index * lane_width + bit}]" for bit in range(lane_width)]
    return bits[::-1] if reverse else bits


handshake = sorted(name for name in south_ports if not name.startswith(f"{link_prefix}data"))
south_order = [bit for index in range(rows) for bit in lane(index)] + handshake
south_order += [bit for index in reversed(range(rows, 2 * rows)) for bit in lane(index, reverse=True)]
if sorted(south_order) != sorted(south_ports):
    sys.exit("floorplan: the link lanes do not match the netlist's link ports")
north_order = sorted(north_ports, key=port_key)

# Place the pins on their slots
edge_layers = tcl_list("edge_pin_layers")
south = zip(south_order, centred(edge_slots(edge_layers, "x"), len(south_order), spine_centre))
north = zip(north_order, centred(edge_slots(edge_layers, "x"), len(north_order), spine_centre))
west_slots = [slot for slot in edge_slots(tcl_list("west_pin_layers"), "y") if slot[0] / dbu >= clearance]
west = zip(west_ports, west_slots)
pins = [(name, layer, f"{x / dbu:.3f} 0") for name, (x, layer) in south]
pins += [(name, layer, f"{x / dbu:.3f} {die_height:.3f}") for name, (x, layer) in north]
pins += [(name, layer, f"0 {y / dbu:.3f}") for name, (y, layer) in west]
highest_west = max(float(location.split()[1]) for name, _, location in pins if name in west_ports)
if highest_west > first_row - halo_y:
    sys.exit(f"floorplan: west pins reach {highest_west:.2f} um, beside the tile columns")

# Place the tiles
# The left column is unmirrored and the right column mirrored, so every tile's pin edge faces the spine.
left_x = margin
right_x = margin + tile_width + spine_width
places = []
for index, inst in sorted(tiles.items()):
    column, row = divmod(index, rows)
    x = left_x if column == 0 else right_x
    places.append((inst.getName(), x, first_row + row * tile_pitch, "R0" if column == 0 else "MY"))

# Write the floorplan script
column_bottom = first_row - halo_y
column_top = array_top + halo_y
lines = [
    "# Top floorplan, written by flow/cdo_top/floorplan.py",
    "",
    "# Die, core and rows",
    f"initialize_floorplan -site {site.getName()} -die_area {{{die_box}}} -core_area {{{core_box}}}",
    "",
    "# Routing tracks",
    "source $tracks_tcl",
    "",
    "# Tiles",
]
for name, x, y, orient in places:
    lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
lines += [
    "",
    "# Placement blockages over the tile columns and their channels",
    f"create_blockage -region {{{left_x:.3f} {column_bottom:.3f} {left_x + tile_width + halo_x:.3f} {column_top:.3f}}}",
    f"create_blockage -region {{{right_x - halo_x:.3f} {column_bottom:.3f} {right_x + tile_width:.3f} {column_top:.3f}}}",
    "",
    "# Strip areas, for the unit regions that floorplan_post.tcl makes after the scan swap",
    f"set south_strip {{{margin:.3f} {margin:.3f} {die_width - margin:.3f} {first_row - halo_y:.3f}}}",
    f"set north_strip {{{spine_centre - north_hold / 2:.3f} {array_top + halo_y:.3f} "
    f"{spine_centre + north_hold / 2:.3f} {core_top:.3f}}}",
    "",
    "# Link lanes south, results north, the rest west at the south strip",
]
for name, layer, location in pins:
    lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location}}} -force_to_die_boundary")
with open(tcl_path, "w") as out:
    out.write("\n".join(lines) + "\n")

write_held_cells()

# Record the regions for the checks and the documents
summary = {
    "die_um": [round(die_width, 3), round(die_height, 3)],
    "spine_signals": spine_signals,
    "spine_route_um": round(route_width, 3),
    "spine_logic_um": round(logic_width, 3),
    "north_hold_um": round(north_hold, 3),
    "spine_x_um": [round(left_x + tile_width, 3), round(right_x, 3)],
    "channel_um": round(channel, 3),
    "south_strip_y_um": [margin, round(first_row - halo_y, 3)],
    "north_strip_y_um": [round(array_top + halo_y, 3), round(core_top, 3)],
    "tile_columns_y_um": [round(first_row, 3), round(array_top, 3)],
    "cell_area_um2": {name: round(area, 1) for name, area in region_area.items()},
}
with open(tcl_path.replace(".tcl", ".json"), "w") as out:
    json.dump(summary, out, indent=2)
print(f"floorplan: wrote {tcl_path}")
